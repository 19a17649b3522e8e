module clock_mux (
  input  logic ref_clock_pin,
  input  logic fast_clock_pin,
  input  logic pclk_pin,
  input  logic scan_clock,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic ref_enable,
  input  logic fast_enable,
  input  logic select,
  output logic ref_clock,
  output logic fast_clock,
  output logic fast_gated_clock,
  output logic pclk,
  output logic core_clock
);

  logic fast_reset_level;
  logic fast_reset_n;
  logic fast_enable_sync;
  logic ref_gated_clock;
  logic selected_clock;

  // test muxes at the roots
  clock_mux_cell u_test_ref (
    .clock0 (ref_clock_pin),
    .clock1 (scan_clock),
    .select (test_mode),
    .clock  (ref_clock)
  );

  clock_mux_cell u_test_fast (
    .clock0 (fast_clock_pin),
    .clock1 (scan_clock),
    .select (test_mode),
    .clock  (fast_clock)
  );

  clock_mux_cell u_test_pclk (
    .clock0 (pclk_pin),
    .clock1 (scan_clock),
    .select (test_mode),
    .clock  (pclk)
  );

  // FCLK side enable
  // RST_N clears the enable only at an FCLK edge, after a synchronizer, so that it never changes inside the
  // gate's setup window and the gate shuts at the end of a whole pulse
  sync_cell u_fast_reset_sync (
    .clock    (fast_clock),
    .reset_n  (1'b1),
    .data_in  (rst_n),
    .data_out (fast_reset_level)
  );

  assign fast_reset_n = test_mode ? rst_n : fast_reset_level;

  sync_cell u_fast_enable_sync (
    .clock    (fast_clock),
    .reset_n  (fast_reset_n),
    .data_in  (fast_enable),
    .data_out (fast_enable_sync)
  );

  // source gates
  clock_gate u_gate_ref (
    .clock       (ref_clock),
    .enable      (ref_enable),
    .test_enable (scan_en),
    .gated_clock (ref_gated_clock)
  );

  clock_gate u_gate_fast (
    .clock       (fast_clock),
    .enable      (fast_enable_sync),
    .test_enable (scan_en),
    .gated_clock (fast_gated_clock)
  );

  // source select
  // mode_ctrl changes the select only while both gates are shut and both inputs are low
  clock_mux_cell u_select (
    .clock0 (ref_gated_clock),
    .clock1 (fast_gated_clock),
    .select (select),
    .clock  (selected_clock)
  );

  clock_mux_cell u_test_core (
    .clock0 (selected_clock),
    .clock1 (scan_clock),
    .select (test_mode),
    .clock  (core_clock)
  );

endmodule
