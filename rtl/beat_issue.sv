module beat_issue (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        applied_mode,
  input  logic        direct_valid,
  input  logic        direct_first,
  input  logic [15:0] direct_data,
  input  logic [16:0] fifo_data,
  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic [3:0]  stat_hold,
  input  logic        pause,
  output logic [3:0]  beat_valid,
  output logic [15:0] beat_vector,
  output logic [12:0] beat_addr,
  output logic [3:0]  header_mask,
  output logic        busy,
  output logic        direct
);

  typedef enum logic [1:0] {
    DROP   = 2'd0,
    HEADER = 2'd1,
    DATA   = 2'd2
  } phase_t;

  logic        direct_mode;
  logic        stall_q;
  logic        fetched_valid_q;
  logic [16:0] fetched_word_q;
  logic        source_valid;
  logic        source_first;
  logic [15:0] source_data;
  logic        header0;
  logic        header1;
  logic        data_beat;
  phase_t      phase_q;
  logic [12:0] start_q;
  logic [11:0] step_q;
  logic [12:0] address_q;
  logic [3:0]  mask_q;
  logic [3:0]  beat_valid_q;
  logic [15:0] beat_vector_q;
  logic [12:0] beat_addr_q;

  sync_cell u_direct_mode_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (applied_mode),
    .data_out (direct_mode)
  );

  // FIFO read in BUF
  // the sites' hold levels are registered first because they come from the far end of the band.
  // The queues have room for the one more beat that this lets through.
  assign fifo_read = !direct_mode && !fifo_empty && !pause && !stall_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stall_q <= 1'b0;
      fetched_valid_q <= 1'b0;
    end else begin
      stall_q <= |(stat_hold & mask_q);
      fetched_valid_q <= fifo_read;
    end
  end

  always_ff @(posedge clock) begin
    if (fifo_read) begin
      fetched_word_q <= fifo_data;
    end
  end

  // source select
  assign source_valid = direct_mode ? direct_valid : fetched_valid_q;
  assign source_first = direct_mode ? direct_first : fetched_word_q[16];
  assign source_data = direct_mode ? direct_data : fetched_word_q[15:0];

  // burst framing
  assign header0 = source_valid && source_first;
  assign header1 = source_valid && !source_first && (phase_q == HEADER);
  assign data_beat = source_valid && !source_first && (phase_q == DATA);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_q <= DROP;
      start_q <= 13'd0;
      step_q <= 12'd0;
      address_q <= 13'd0;
      mask_q <= 4'd0;
    end else begin
      if (header0) begin
        start_q <= source_data[12:0];
        phase_q <= HEADER;
      end
      if (header1) begin
        step_q <= source_data[11:0];
        mask_q <= source_data[15:12];
        address_q <= start_q;
        phase_q <= DATA;
      end
      if (data_beat) begin
        address_q <= address_q + {step_q[11], step_q};
      end
    end
  end

  // site delivery (e1)
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid_q <= 4'd0;
    end else begin
      for (int site = 0; site < 4; site++) begin
        beat_valid_q[site] <= data_beat && mask_q[site] && (source_data[4 * site +: 4] != 4'd0);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (data_beat) begin
      beat_vector_q <= source_data;
      beat_addr_q <= address_q;
    end
  end

  assign beat_valid = beat_valid_q;
  assign beat_vector = beat_vector_q;
  assign beat_addr = beat_addr_q;
  assign header_mask = mask_q;
  assign busy = fetched_valid_q || (beat_valid_q != 4'd0);
  assign direct = direct_mode;

endmodule
