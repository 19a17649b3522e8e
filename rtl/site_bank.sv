module site_bank #(
  parameter int COLUMNS = 128
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            raw_reset_n,
  input  logic            scan_en,
  input  logic            clear_request,
  input  logic            stream_running,

  input  logic            head_valid,
  input  logic [7:0]      head_row,
  input  logic [4:0]      head_nibble,
  input  logic [3:0]      head_vector,
  input  logic            head_in_range,
  output logic            head_ready,

  input  logic [3:0]      stream_read,
  input  logic [7:0]      stream_row,
  output logic [31:0]     stream_word,

  output logic [3:0]      bank_clock,
  output logic [3:0]      bank_enable,
  output logic [3:0]      bank_write,
  output logic [3:0]      bank_read,
  output logic [3:0][7:0] bank_address,
  output logic [31:0]     bank_write_data,
  input  logic [3:0][31:0] bank_read_data,

  output logic            sweep_start,
  output logic            sweep_active,
  output logic [7:0]      sweep_row,
  output logic            m_valid,
  output logic [7:0]      m_row,
  output logic            m_count_from_r,
  output logic            m_count_from_d,
  output logic            d_valid,
  output logic [7:0]      d_row,
  output logic [4:0]      d_column_group,
  output logic [3:0]      d_new_bits,
  output logic            d_count_from_r,
  output logic            d_count_from_d,
  output logic            range_error,
  output logic            busy,
  output logic            pipeline_busy
);

  localparam int BANKS = COLUMNS / 32;

  // m stage
  logic [1:0]  m_bank;
  logic [3:0]  m_bank_select;
  logic [2:0]  m_nibble;
  logic [3:0]  m_vector;
  logic        m_word_from_r;
  logic        m_word_from_d;
  logic        m_forward;
  logic        m_conflict;
  logic        m_advance;
  logic        m_load;
  logic [3:0]  vector_read;
  logic        head_word_match_m;
  logic        head_word_match_r;
  logic        head_row_match_m;
  logic        head_row_match_r;

  // r stage
  logic        r_valid;
  logic [7:0]  r_row;
  logic [1:0]  r_bank;
  logic [3:0]  r_bank_select;
  logic [2:0]  r_nibble;
  logic [3:0]  r_vector;
  logic [5:0]  r_source;
  logic        r_count_from_r;
  logic        r_count_from_d;

  // d stage
  logic [1:0]  d_bank;
  logic [2:0]  d_nibble;
  logic [3:0]  d_vector;
  logic [5:0]  d_source;
  logic [3:0]  d_write;
  logic [31:0] d_read_word [4];
  logic [31:0] d_old_word;
  logic [31:0] d_vector_word;
  logic [31:0] d_merged_word;
  logic [3:0]  d_old_nibble;

  // merged words of the last two vectors to leave d
  logic [31:0] merged_first;
  logic [31:0] merged_second;

  logic [7:0]  read_row;

  assign busy = sweep_active | stream_running;
  assign pipeline_busy = m_valid | r_valid | d_valid;

  // issue from m
  assign m_forward = m_word_from_r | m_word_from_d;
  assign m_conflict = !m_forward & (|(m_bank_select & d_write));
  assign m_advance = m_valid & !busy & !m_conflict;
  assign vector_read = {4{m_valid & !busy & !m_forward}} & m_bank_select & ~d_write;

  assign head_ready = !busy & (!m_valid | m_advance);
  assign m_load = head_ready & head_valid & head_in_range;

  // compare the next vector with the words that will be in r and d
  assign head_word_match_m = m_advance & ({head_row, head_nibble[4:3]} == {m_row, m_bank});
  assign head_word_match_r = r_valid & ({head_row, head_nibble[4:3]} == {r_row, r_bank});
  assign head_row_match_m = m_advance & (head_row == m_row);
  assign head_row_match_r = r_valid & (head_row == r_row);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      m_valid <= 1'b0;
    end else if (head_ready) begin
      m_valid <= head_valid & head_in_range;
    end
  end

  // a vector that waits in m sees r empty and the old r vector move to d
  always_ff @(posedge clock) begin
    if (head_ready) begin
      m_row <= head_row;
      m_bank <= head_nibble[4:3];
      m_bank_select <= 4'b0001 << head_nibble[4:3];
      m_nibble <= head_nibble[2:0];
      m_vector <= head_vector;
      m_word_from_r <= head_word_match_m;
      m_word_from_d <= head_word_match_r;
      m_count_from_r <= head_row_match_m;
      m_count_from_d <= head_row_match_r;
    end else begin
      m_word_from_r <= 1'b0;
      m_word_from_d <= m_word_from_r & !sweep_active;
      m_count_from_r <= 1'b0;
      m_count_from_d <= m_count_from_r & !sweep_active;
    end
  end

  // r stage
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= m_advance;
    end
  end

  always_ff @(posedge clock) begin
    r_row <= m_row;
    r_bank <= m_bank;
    r_bank_select <= m_bank_select;
    r_nibble <= m_nibble;
    r_vector <= m_vector;
    r_count_from_r <= m_count_from_r;
    r_count_from_d <= m_count_from_d;
    if (m_advance) begin
      r_source <= {m_word_from_d & !m_word_from_r, m_word_from_r, m_forward ? 4'b0000 : m_bank_select};
    end else begin
      r_source <= {2'b00, stream_read};
    end
  end

  // d stage
  // the write of the vector entering d is dropped when the vector entering r has the same word
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      d_valid <= 1'b0;
      d_write <= 4'b0000;
    end else begin
      d_valid <= r_valid & !sweep_active;
      d_write <= {4{r_valid & !sweep_active & !(m_advance & m_word_from_r)}} & r_bank_select;
    end
  end

  always_ff @(posedge clock) begin
    d_row <= r_row;
    d_bank <= r_bank;
    d_nibble <= r_nibble;
    d_vector <= r_vector;
    d_source <= r_source;
    d_count_from_r <= r_count_from_r;
    d_count_from_d <= r_count_from_d;
  end

  // bank read data, registered straight from the pins
  // each bank's word is a register of its own, as the banks are clocked apart
  for (genvar bank = 0; bank < 4; bank++) begin : g_read_word
    if (bank < BANKS) begin : g_used
      logic [31:0] read_word;

      always_ff @(posedge bank_clock[bank]) begin
        read_word <= bank_read_data[bank];
      end

      assign d_read_word[bank] = read_word;
    end else begin : g_unused
      logic [31:0] unused_read_data;

      assign unused_read_data = bank_read_data[bank];
      assign d_read_word[bank] = 32'h0000_0000;
    end
  end

  // old word from its bank or from a merged word in flight
  assign d_old_word = ({32{d_source[0]}} & d_read_word[0])
                    | ({32{d_source[1]}} & d_read_word[1])
                    | ({32{d_source[2]}} & d_read_word[2])
                    | ({32{d_source[3]}} & d_read_word[3])
                    | ({32{d_source[4]}} & merged_first)
                    | ({32{d_source[5]}} & merged_second);

  assign d_old_nibble = d_old_word[4 * d_nibble +: 4];
  assign d_new_bits = d_vector & ~d_old_nibble;

  for (genvar nibble = 0; nibble < 8; nibble++) begin : g_place
    assign d_vector_word[4 * nibble +: 4] = (d_nibble == 3'(nibble)) ? d_vector : 4'b0000;
  end

  assign d_merged_word = d_old_word | d_vector_word;
  assign d_column_group = {d_bank, d_nibble};
  assign stream_word = d_old_word;

  always_ff @(posedge clock) begin
    merged_first <= d_merged_word;
    merged_second <= merged_first;
  end

  // bank ports
  assign read_row = stream_running ? stream_row : m_row;
  assign bank_write_data = sweep_active ? 32'h0000_0000 : d_merged_word;

  // one clock gate for each bank and its read-word registers: it opens for an access of the bank and for the edge
  // after a read, when the read word is taken, and the two share it so that the SRAM's lead over them holds
  for (genvar bank = 0; bank < 4; bank++) begin : g_port
    if (bank < BANKS) begin : g_used
      assign bank_read[bank] = vector_read[bank] | stream_read[bank];
      assign bank_write[bank] = d_write[bank] | sweep_active;
      assign bank_enable[bank] = bank_read[bank] | bank_write[bank];
      assign bank_address[bank] = sweep_active ? sweep_row : (d_write[bank] ? d_row : read_row);

      clock_gate u_gate (
        .clock       (clock),
        .enable      (bank_enable[bank] | r_source[bank]),
        .test_enable (scan_en),
        .gated_clock (bank_clock[bank])
      );
    end else begin : g_unused
      assign bank_clock[bank] = 1'b0;
      assign bank_read[bank] = 1'b0;
      assign bank_write[bank] = 1'b0;
      assign bank_enable[bank] = 1'b0;
      assign bank_address[bank] = 8'h00;
    end
  end

  // zero sweep
  // the row counter wraps to 0 at the end of every sweep, so a new sweep starts from row 0
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_start <= 1'b1;
      sweep_active <= 1'b1;
      sweep_row <= 8'h00;
    end else begin
      sweep_start <= clear_request & !busy;
      sweep_active <= (clear_request & !busy) | (sweep_active & (sweep_row != 8'hff));
      if (sweep_active) begin
        sweep_row <= sweep_row + 8'h01;
      end
    end
  end

  // range error
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      range_error <= 1'b0;
    end else if (sweep_start) begin
      range_error <= 1'b0;
    end else if (head_ready & head_valid & !head_in_range) begin
      range_error <= 1'b1;
    end
  end

  // pipeline rules
  // the unsynchronized reset also gates the checks, because the first edge of a reset can still see the start state
  always @(posedge clock iff (reset_n && raw_reset_n)) begin
    assert (!(|(vector_read & d_write)));
    if (|d_write) begin
      assert ($past(m_advance, 2) && ($past(m_load, 3) || $past(m_load, 4) || $past(m_load, 5)));
    end
  end

endmodule
