module site_queue (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        beat_valid,
  input  logic [12:0] beat_addr,
  input  logic [3:0]  beat_vector,
  input  logic        head_ready,
  output logic        head_valid,
  output logic [12:0] head_addr,
  output logic [3:0]  head_vector,
  output logic        empty,
  output logic        hold,
  output logic [4:0]  peak,
  output logic        overflow
);

  localparam int DEPTH = 16;
  localparam int THRESHOLD = 7;

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  level;
  logic        full;
  logic        write;
  logic        take;
  logic [12:0] entry_addr [DEPTH];
  logic [3:0]  entry_vector [DEPTH];

  assign full = level[4];
  assign write = beat_valid & !full;
  assign take = head_valid & head_ready;

  // entries, each behind its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clock;
    logic [12:0] addr;
    logic [3:0]  vector;

    assign entry_write = write & (write_pointer == 4'(entry));

    clock_gate u_gate (
      .clock       (clock),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      addr <= beat_addr;
      vector <= beat_vector;
    end

    assign entry_addr[entry] = addr;
    assign entry_vector[entry] = vector;
  end

  // a beat written at an edge is the head right after it when the queue was empty
  assign head_valid = !empty;
  assign head_addr = entry_addr[read_pointer];
  assign head_vector = entry_vector[read_pointer];

  // pointers and level
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      level <= 5'd0;
      empty <= 1'b1;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 4'd1;
      end
      level <= level + 5'(write) - 5'(take);
      empty <= (level == 5'(take)) & !write;
    end
  end

  // hold threshold, peak level and overflow
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold <= 1'b1;
      peak <= 5'd0;
      overflow <= 1'b0;
    end else begin
      hold <= level >= 5'(THRESHOLD);
      if (clear) begin
        peak <= 5'd0;
      end else if (level > peak) begin
        peak <= level;
      end
      if (clear) begin
        overflow <= 1'b0;
      end else if (beat_valid & full) begin
        overflow <= 1'b1;
      end
    end
  end

endmodule
