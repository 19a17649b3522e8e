module rclk_gen (
  input  logic       core_clock,
  input  logic       scan_clock,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       core_reset_source_n,
  input  logic [7:0] byte_data,
  input  logic       byte_valid,
  input  logic       hold,
  output logic       launch_phase,
  output logic       rclk_launch,
  output logic       output_reset_n,
  output logic [7:0] rd_data,
  output logic       rd_valid,
  output logic       hold_out,
  output logic       hold_level,
  output logic       rclk
);

  logic       phase_q;
  logic       launch_gated;
  logic       rclk_q;
  logic       phase_reset_n;
  logic       phase_released_q;
  logic       phase_load;
  logic       hold_reset_n;
  logic [7:0] rd_data_q;
  logic       rd_valid_q;
  logic       hold_out_q;

  // launch divider
  // it is never held in reset, because RCLK must keep running through every reset,
  // but it is loaded once when RST_N is released, so that its phase is known in four-state simulation
  reset_sync u_phase_reset_sync (
    .clock       (core_clock),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (phase_reset_n)
  );

  always_ff @(posedge core_clock or negedge phase_reset_n) begin
    if (!phase_reset_n) begin
      phase_released_q <= 1'b0;
    end else begin
      phase_released_q <= 1'b1;
    end
  end

  assign phase_load = phase_reset_n & !phase_released_q;

  // phase_q is 1 in the core cycle that ends on a launch edge
  always_ff @(posedge core_clock) begin
    phase_q <= !phase_q & !phase_load;
  end

  // RCLK_LAUNCH is CORE_CLK gated on every other rising edge, so that it has no delta-cycle lag in simulation
  clock_gate u_launch_gate (
    .clock       (core_clock),
    .enable      (phase_q),
    .test_enable (scan_en),
    .gated_clock (launch_gated)
  );

  clock_mux_cell u_test_launch (
    .clock0 (launch_gated),
    .clock1 (scan_clock),
    .select (test_mode),
    .clock  (rclk_launch)
  );

  // RCLK rises on the falling core edge half a core cycle before each launch edge
  always_ff @(negedge core_clock) begin
    rclk_q <= phase_q;
  end

  // output registers
  reset_sync u_hold_reset_sync (
    .clock       (rclk_launch),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (hold_reset_n)
  );

  reset_sync u_output_reset_sync (
    .clock       (rclk_launch),
    .reset_n_in  (core_reset_source_n),
    .test_mode   (test_mode),
    .reset_n_out (output_reset_n)
  );

  always_ff @(posedge rclk_launch or negedge hold_reset_n) begin
    if (!hold_reset_n) begin
      hold_out_q <= 1'b1;
    end else begin
      hold_out_q <= hold;
    end
  end

  always_ff @(posedge rclk_launch or negedge output_reset_n) begin
    if (!output_reset_n) begin
      rd_data_q <= 8'd0;
      rd_valid_q <= 1'b0;
    end else begin
      rd_data_q <= byte_data;
      rd_valid_q <= byte_valid;
    end
  end

  // reset levels at the pins
  // RST_N also forces HOLD and RD_V beside their pins, because its path through the reset synchronizers and
  // register resets is not timed and the interface bounds it
  assign launch_phase = !phase_q;
  assign rd_data = rd_data_q;
  assign rd_valid = rd_valid_q && rst_n;
  assign hold_out = hold_out_q || !rst_n;
  assign hold_level = hold_out_q;
  assign rclk = rclk_q;

endmodule
