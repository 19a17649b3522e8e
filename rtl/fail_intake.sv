module fail_intake (
  input  logic        fast_clock,
  input  logic        fast_gated_clock,
  input  logic        reset_n,
  input  logic [15:0] fail_data,
  input  logic        fail_valid,
  output logic [15:0] beat_data,
  output logic        beat_valid,
  output logic        beat_first,
  output logic [15:0] retimed_data,
  output logic        retimed_valid,
  output logic        retimed_first
);

  logic [15:0] data_q;
  logic        valid_q;
  logic        previous_valid_q;
  logic        first;
  logic [15:0] retimed_data_q;
  logic        retimed_valid_q;
  logic        retimed_first_q;

  // pad registers
  always_ff @(posedge fast_clock) begin
    data_q <= fail_data;
    valid_q <= fail_valid;
  end

  // burst start
  // the previous valid resets to 1 to avoid taking a burst that runs through the end of a reset for a new one
  always_ff @(posedge fast_clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_valid_q <= 1'b1;
    end else begin
      previous_valid_q <= valid_q;
    end
  end

  assign first = valid_q && !previous_valid_q;

  // retiming for DIR
  // clocked behind the FCLK gate of the clock mux, which is shut in BUF.
  // The register is then still and carries nothing across to CORE_CLK.
  always_ff @(negedge fast_gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      retimed_valid_q <= 1'b0;
      retimed_first_q <= 1'b0;
    end else begin
      retimed_valid_q <= valid_q;
      retimed_first_q <= first;
    end
  end

  always_ff @(negedge fast_gated_clock) begin
    retimed_data_q <= data_q;
  end

  assign beat_data = data_q;
  assign beat_valid = valid_q;
  assign beat_first = first;
  assign retimed_data = retimed_data_q;
  assign retimed_valid = retimed_valid_q;
  assign retimed_first = retimed_first_q;

endmodule
