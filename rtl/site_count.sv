module site_count #(
  parameter int COLUMNS = 128
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        sweep_start,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_row,
  input  logic        m_valid,
  input  logic [7:0]  m_row,
  input  logic        m_count_from_r,
  input  logic        m_count_from_d,
  input  logic        d_valid,
  input  logic [7:0]  d_row,
  input  logic [4:0]  d_column_group,
  input  logic [3:0]  d_new_bits,
  input  logic        d_count_from_r,
  input  logic        d_count_from_d,
  input  logic [7:0]  spare_rows,
  input  logic [7:0]  spare_columns,

  input  logic        stream_running,
  input  logic        stream_count_read,
  input  logic [7:0]  stream_row,
  input  logic [7:0]  stream_next_row,
  input  logic [6:0]  stream_column,
  output logic [8:0]  row_word,
  output logic [9:0]  column_word,

  output logic        count_read,
  output logic [7:0]  count_read_address,
  input  logic [8:0]  count_read_data,
  output logic        count_write,
  output logic [7:0]  count_write_address,
  output logic [15:0] count_write_data,

  output logic [8:0]  must_repair_rows,
  output logic [7:0]  must_repair_columns,
  output logic        unrepairable,
  output logic        step_pending
);

  localparam int GROUPS = COLUMNS / 4;

  // row count word with the flag in bit 8 and the count in bits 7:0
  logic [8:0] read_word;
  logic [8:0] count_first;
  logic [8:0] count_second;
  logic [8:0] old_word;
  logic [7:0] old_count;
  logic       old_flag;
  logic [2:0] increment;
  logic [7:0] sum [1:4];
  logic [4:1] over;
  logic [7:0] new_count;
  logic       crossed;
  logic       new_flag;
  logic       row_rose;

  // e6 and e7 registers
  logic       step_valid;
  logic [4:0] group_index;
  logic [3:0] step_bits;
  logic       row_rose_step;

  // column counters and flags
  logic [8:0] column_count [COLUMNS];
  logic       column_flag [COLUMNS];
  logic [8:0] group_count [4];
  logic [3:0] group_flag;
  logic [8:0] group_next [4];
  logic [3:0] column_rose;
  logic [2:0] column_rose_total;
  logic [3:0][9:0] group_word;
  logic       word_clock;

  // port a reads for the m vector and for the readout, port b writes at e6
  // a vector whose row is in flight skips the read, so a read never meets a write to its own row
  assign count_read = (m_valid & !m_count_from_r & !m_count_from_d) | stream_count_read;
  assign count_read_address = stream_running ? stream_row : m_row;

  always_ff @(posedge clock) begin
    read_word <= count_read_data;
  end

  assign row_word = read_word;

  // old count from the ram or from a row in flight, the r match being the younger
  always_comb begin
    if (d_count_from_r) begin
      old_word = count_first;
    end else if (d_count_from_d) begin
      old_word = count_second;
    end else begin
      old_word = read_word;
    end
  end

  assign old_count = old_word[7:0];
  assign old_flag = old_word[8];
  assign increment = 3'(d_new_bits[0]) + 3'(d_new_bits[1]) + 3'(d_new_bits[2]) + 3'(d_new_bits[3]);

  // every possible sum and its flag compare run beside the popcount, which then selects one
  // old + step > spare is the carry out of old + ~spare + step, which keeps the compare to one adder
  for (genvar step = 1; step <= 4; step++) begin : g_sum
    assign sum[step] = old_count + 8'(step);
    assign over[step] = ({2'b00, old_count} + {2'b00, ~spare_columns} + 10'(step)) >= 10'd256;
  end

  always_comb begin
    case (increment)
      3'd1: begin
        new_count = sum[1];
        crossed = over[1];
      end
      3'd2: begin
        new_count = sum[2];
        crossed = over[2];
      end
      3'd3: begin
        new_count = sum[3];
        crossed = over[3];
      end
      3'd4: begin
        new_count = sum[4];
        crossed = over[4];
      end
      default: begin
        new_count = old_count;
        crossed = 1'b0;
      end
    endcase
  end

  assign new_flag = old_flag | crossed;
  assign row_rose = !old_flag & crossed;

  assign count_write = d_valid | sweep_active;
  assign count_write_address = sweep_active ? sweep_row : d_row;
  assign count_write_data = sweep_active ? 16'h0000 : {7'b0000000, new_flag, new_count};

  always_ff @(posedge clock) begin
    count_first <= {new_flag, new_count};
    count_second <= count_first;
  end

  // e6 step record for the flags at e7
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step_valid <= 1'b0;
      row_rose_step <= 1'b0;
    end else begin
      step_valid <= d_valid & !sweep_active;
      row_rose_step <= d_valid & !sweep_active & row_rose;
    end
  end

  always_ff @(posedge clock) begin
    step_bits <= d_new_bits;
    group_index <= stream_running ? stream_next_row[6:2] : d_column_group;
  end

  assign step_pending = step_valid;

  // one group of four columns steps at e7, through one incrementer for each column of the group
  // count + 1 > spare is count >= spare, which keeps the incrementer off the flag path
  for (genvar column = 0; column < 4; column++) begin : g_select
    assign group_count[column] = column_count[4 * group_index + column];
    assign group_flag[column] = column_flag[4 * group_index + column];
    assign group_next[column] = group_count[column] + 9'd1;
    assign column_rose[column] = step_valid & step_bits[column] & !group_flag[column] & (group_count[column] >= {1'b0, spare_rows});
  end

  assign column_rose_total = 3'(column_rose[0]) + 3'(column_rose[1]) + 3'(column_rose[2]) + 3'(column_rose[3]);

  // the readout's column word in two steps through the e7 group selection, which the drained pipeline leaves free:
  // the group is loaded at the fetch edge, its four words are registered at the first edge, and the first stage's
  // column among them at the return edge, beside the SRAM read words
  clock_gate u_word_gate (
    .clock       (clock),
    .enable      (stream_running),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    for (int column = 0; column < 4; column++) begin
      group_word[column] <= {group_flag[column], group_count[column]};
    end
    column_word <= group_word[stream_column[1:0]];
  end

  // column counters and flags step at e7, a nibble group behind each clock gate
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic step_here;
    logic group_enable;
    logic group_clock;

    assign step_here = step_valid & (group_index == 5'(group));
    assign group_enable = sweep_start | step_here;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clock (group_clock)
    );

    for (genvar column = 0; column < 4; column++) begin : g_column
      logic [8:0] count;
      logic       flag;

      always_ff @(posedge group_clock) begin
        if (sweep_start) begin
          count <= 9'd0;
          flag <= 1'b0;
        end else begin
          if (step_bits[column]) begin
            count <= group_next[column];
          end
          flag <= flag | column_rose[column];
        end
      end

      assign column_count[4 * group + column] = count;
      assign column_flag[4 * group + column] = flag;
    end
  end

  // must-repair totals at e7
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      must_repair_rows <= 9'd0;
      must_repair_columns <= 8'd0;
    end else if (sweep_start) begin
      must_repair_rows <= 9'd0;
      must_repair_columns <= 8'd0;
    end else begin
      must_repair_rows <= must_repair_rows + 9'(row_rose_step);
      must_repair_columns <= must_repair_columns + 8'(column_rose_total);
    end
  end

  // sticky unrepairable flag at e8
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      unrepairable <= 1'b0;
    end else if (sweep_start) begin
      unrepairable <= 1'b0;
    end else if ((must_repair_rows > {1'b0, spare_rows}) | (must_repair_columns > spare_columns)) begin
      unrepairable <= 1'b1;
    end
  end

endmodule
