module beat_fifo (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_first,
  input  logic [15:0] write_data,
  input  logic        clear,
  input  logic        direct_mode,
  input  logic        reset_source_n,
  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        read,
  input  logic        clear_errors,
  output logic [16:0] read_data,
  output logic        empty,
  output logic        write_closed,
  output logic        hold,
  output logic        overflow
);

  localparam int DEPTH = 16;
  localparam int HOLD_LEVEL = 6;

  logic        write_clear;
  logic [4:0]  read_gray_sync;
  logic        full;
  logic        write_accept;
  logic        write_enable;
  logic [4:0]  write_binary_next;
  logic [3:0]  write_address_q;
  logic [4:0]  write_gray_q;
  logic        overflow_toggle_q;
  logic [16:0] entry_word [DEPTH];

  logic        read_clear;
  logic        write_clear_sync;
  logic [4:0]  write_gray_sync;
  logic [4:0]  write_binary_sync;
  logic [4:0]  level;
  logic [4:0]  read_binary_next;
  logic [3:0]  read_address_q;
  logic [4:0]  read_gray_q;
  logic        overflow_toggle_sync;
  logic        overflow_seen_q;
  logic        overflow_q;
  logic        hold_q;

  // clear from mode_ctrl
  // both clear synchronizers reset high and keep the FIFO cleared after a reset until the level of mode_ctrl has crossed
  sync_cell #(.RESET_VALUE(1'b1)) u_write_clear_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (clear),
    .data_out (write_clear)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_read_clear_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (clear),
    .data_out (read_clear)
  );

  // write side state for HOLD
  // the write side stays in reset and cleared while FCLK stands still, so HOLD waits until it takes beats
  sync_cell #(.RESET_VALUE(1'b1)) u_write_state_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_clear),
    .data_out (write_clear_sync)
  );

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer
    sync_cell u_read_pointer_sync (
      .clock    (write_clock),
      .reset_n  (write_reset_n),
      .data_in  (read_gray_q[bit_index]),
      .data_out (read_gray_sync[bit_index])
    );

    sync_cell u_write_pointer_sync (
      .clock    (read_clock),
      .reset_n  (read_reset_n),
      .data_in  (write_gray_q[bit_index]),
      .data_out (write_gray_sync[bit_index])
    );
  end

  // write pointer
  assign full = write_gray_q == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign write_accept = write_valid && !write_clear;
  assign write_enable = write_accept && !full;
  // the wrap bit of the binary pointer is the top bit of the Gray pointer
  assign write_binary_next = {write_gray_q[4], write_address_q} + 5'd1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_address_q <= 4'd0;
      write_gray_q <= 5'd0;
      overflow_toggle_q <= 1'b0;
    end else begin
      if (write_clear) begin
        write_address_q <= 4'd0;
        write_gray_q <= 5'd0;
      end else if (write_enable) begin
        write_address_q <= write_binary_next[3:0];
        write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
      end
      // a beat that finds the FIFO full is dropped
      if (write_accept && full) begin
        overflow_toggle_q <= !overflow_toggle_q;
      end
    end
  end

  // entries, each behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [16:0] word_q;

    assign entry_enable = write_enable && (write_address_q == entry);

    clock_gate u_entry_gate (
      .clock       (write_clock),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      word_q <= {write_first, write_data};
    end

    assign entry_word[entry] = word_q;
  end

  // never written in DIR
  // the unsynchronized reset also gates the check, because the first edge of a reset can still see the start state
  always @(posedge write_clock iff (write_reset_n && reset_source_n)) begin
    assert (!(direct_mode && write_enable));
  end

  // read pointer
  always_comb begin
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      write_binary_sync[bit_index] = ^(write_gray_sync >> bit_index);
    end
  end

  assign empty = read_clear || (write_gray_sync == read_gray_q);
  assign level = write_binary_sync - {read_gray_q[4], read_address_q};
  assign read_binary_next = {read_gray_q[4], read_address_q} + 5'd1;
  assign read_data = entry_word[read_address_q];

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_address_q <= 4'd0;
      read_gray_q <= 5'd0;
      hold_q <= 1'b0;
    end else begin
      if (read_clear) begin
        read_address_q <= 4'd0;
        read_gray_q <= 5'd0;
      end else if (read) begin
        read_address_q <= read_binary_next[3:0];
        read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
      end
      hold_q <= !read_clear && (level >= HOLD_LEVEL[4:0]);
    end
  end

  // sticky overflow
  sync_cell u_overflow_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (overflow_toggle_q),
    .data_out (overflow_toggle_sync)
  );

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      overflow_seen_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      overflow_seen_q <= overflow_toggle_sync;
      overflow_q <= !clear_errors && (overflow_q || (overflow_toggle_sync != overflow_seen_q));
    end
  end

  assign write_closed = write_clear_sync;
  assign hold = hold_q;
  assign overflow = overflow_q;

endmodule
