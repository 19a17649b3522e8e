module abort_ctrl (
  input  logic       rst_n,
  input  logic       rclk_launch,
  input  logic       reset_n,
  input  logic [3:0] unrepairable,
  output logic       abort,
  output logic       abort_level
);

  logic abort_q;

  // no mask term, because the flags are sticky and a site only sees the beats that its mask enables
  always_ff @(posedge rclk_launch or negedge reset_n) begin
    if (!reset_n) begin
      abort_q <= 1'b0;
    end else begin
      abort_q <= |unrepairable;
    end
  end

  // RST_N also forces ABORT low beside its pin, as it does HOLD and RD_V in rclk_gen
  assign abort = abort_q && rst_n;
  assign abort_level = abort_q;

endmodule
