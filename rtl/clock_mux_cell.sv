module clock_mux_cell (
  input  logic clock0,
  input  logic clock1,
  input  logic select,
  output logic clock
);

  sg13g2_mux2_2 u_cell (
    .A0 (clock0),
    .A1 (clock1),
    .S  (select),
    .X  (clock)
  );

endmodule
