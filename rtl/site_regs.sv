module site_regs #(
  parameter int COLUMNS = 128
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            reg_sel,
  input  logic            reg_write,
  input  logic [4:0]      reg_addr,
  input  logic [7:0]      reg_wdata,
  output logic [7:0]      reg_rdata,

  input  logic            unrepairable,
  input  logic            queue_overflow,
  input  logic            range_error,
  input  logic            busy,
  input  logic [8:0]      must_repair_rows,
  input  logic [7:0]      must_repair_columns,
  input  logic [4:0]      queue_peak,

  output logic [12:0][3:0] map_select,
  output logic [12:0]     map_invert,
  output logic [7:0]      spare_rows,
  output logic [7:0]      spare_columns
);

  localparam logic [4:0] XOR_LO = 5'h0d;
  localparam logic [4:0] XOR_HI = 5'h0e;
  localparam logic [4:0] SPARE_ROWS = 5'h10;
  localparam logic [4:0] SPARE_COLS = 5'h11;
  localparam logic [4:0] STATUS = 5'h12;
  localparam logic [4:0] MR_ROWS_LO = 5'h13;
  localparam logic [4:0] MR_ROWS_HI = 5'h14;
  localparam logic [4:0] MR_COLS = 5'h15;
  localparam logic [4:0] QUEUE_PEAK = 5'h16;
  localparam logic [4:0] COLUMNS_ADDRESS = 5'h17;

  logic             write_access;
  logic [7:0]       read_value;
  logic [15:0][3:0] select_window;
  logic             xor_lo_clock;
  logic             xor_hi_clock;
  logic             spare_rows_clock;
  logic             spare_columns_clock;
  logic [7:0]       invert_low;
  logic [4:0]       invert_high;

  assign write_access = reg_sel & reg_write;

  // map and spare registers, each behind its own clock gate
  // the gates also open in reset, so that the reset value is taken from any start state in simulation
  for (genvar index = 0; index < 13; index++) begin : g_select
    logic       select_clock;
    logic [3:0] value;

    clock_gate u_gate (
      .clock       (clock),
      .enable      ((write_access & (reg_addr == 5'(index))) | !reset_n),
      .test_enable (scan_en),
      .gated_clock (select_clock)
    );

    always_ff @(posedge select_clock or negedge reset_n) begin
      if (!reset_n) begin
        value <= 4'(index);
      end else begin
        value <= reg_wdata[3:0];
      end
    end

    assign map_select[index] = value;
  end

  clock_gate u_gate_xor_lo (
    .clock       (clock),
    .enable      ((write_access & (reg_addr == XOR_LO)) | !reset_n),
    .test_enable (scan_en),
    .gated_clock (xor_lo_clock)
  );

  clock_gate u_gate_xor_hi (
    .clock       (clock),
    .enable      ((write_access & (reg_addr == XOR_HI)) | !reset_n),
    .test_enable (scan_en),
    .gated_clock (xor_hi_clock)
  );

  clock_gate u_gate_spare_rows (
    .clock       (clock),
    .enable      ((write_access & (reg_addr == SPARE_ROWS)) | !reset_n),
    .test_enable (scan_en),
    .gated_clock (spare_rows_clock)
  );

  clock_gate u_gate_spare_columns (
    .clock       (clock),
    .enable      ((write_access & (reg_addr == SPARE_COLS)) | !reset_n),
    .test_enable (scan_en),
    .gated_clock (spare_columns_clock)
  );

  always_ff @(posedge xor_lo_clock or negedge reset_n) begin
    if (!reset_n) begin
      invert_low <= 8'h00;
    end else begin
      invert_low <= reg_wdata;
    end
  end

  always_ff @(posedge xor_hi_clock or negedge reset_n) begin
    if (!reset_n) begin
      invert_high <= 5'h00;
    end else begin
      invert_high <= reg_wdata[4:0];
    end
  end

  assign map_invert = {invert_high, invert_low};

  always_ff @(posedge spare_rows_clock or negedge reset_n) begin
    if (!reset_n) begin
      spare_rows <= 8'h00;
    end else begin
      spare_rows <= reg_wdata;
    end
  end

  always_ff @(posedge spare_columns_clock or negedge reset_n) begin
    if (!reset_n) begin
      spare_columns <= 8'h00;
    end else begin
      spare_columns <= reg_wdata;
    end
  end

  // read data
  assign select_window = {12'h000, map_select};

  always_comb begin
    case (reg_addr)
      5'h00, 5'h01, 5'h02, 5'h03, 5'h04, 5'h05, 5'h06, 5'h07, 5'h08, 5'h09, 5'h0a, 5'h0b, 5'h0c: begin
        read_value = {4'h0, select_window[reg_addr[3:0]]};
      end
      XOR_LO: begin
        read_value = map_invert[7:0];
      end
      XOR_HI: begin
        read_value = {3'b000, map_invert[12:8]};
      end
      SPARE_ROWS: begin
        read_value = spare_rows;
      end
      SPARE_COLS: begin
        read_value = spare_columns;
      end
      STATUS: begin
        read_value = {4'h0, busy, range_error, queue_overflow, unrepairable};
      end
      MR_ROWS_LO: begin
        read_value = must_repair_rows[7:0];
      end
      MR_ROWS_HI: begin
        read_value = {7'b0000000, must_repair_rows[8]};
      end
      MR_COLS: begin
        read_value = must_repair_columns;
      end
      QUEUE_PEAK: begin
        read_value = {3'b000, queue_peak};
      end
      COLUMNS_ADDRESS: begin
        read_value = 8'(COLUMNS);
      end
      default: begin
        read_value = 8'h00;
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_rdata <= 8'h00;
    end else if (reg_sel & !reg_write) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= 8'h00;
    end
  end

endmodule
