module site_map #(
  parameter int COLUMNS = 128
) (
  input  logic [12:0]      logical,
  input  logic [12:0][3:0] select,
  input  logic [12:0]      invert,
  output logic [7:0]       row,
  output logic [4:0]       nibble,
  output logic             in_range
);

  logic [15:0] source;
  logic [12:0] physical;

  // select values 13 to 15 pick one of the zero bits above the address
  assign source = {3'b000, logical};

  for (genvar index = 0; index < 13; index++) begin : g_bit
    assign physical[index] = source[select[index]] ^ invert[index];
  end

  assign row = physical[12:5];
  assign nibble = physical[4:0];

  if (COLUMNS == 128) begin : g_full
    assign in_range = 1'b1;
  end else begin : g_part
    assign in_range = nibble < 5'(COLUMNS / 4);
  end

endmodule
