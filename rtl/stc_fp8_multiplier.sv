// Exact E4M3 product as a signed significand product and a grid shift.
module stc_fp8_multiplier (
  input  logic [7:0] weight,
  input  logic [7:0] activation,
  output logic [8:0] product,     // signed, up to 15 x 15
  output logic [4:0] shift        // left shift onto the 2^-18 grid
);

  logic [3:0] weight_significand;
  logic [3:0] activation_significand;
  logic [3:0] weight_exponent;
  logic [3:0] activation_exponent;
  logic [7:0] magnitude;
  logic       negative;

  // UNPACK
  // A subnormal uses exponent 1 with the hidden bit clear.
  assign weight_significand = {(weight[6:3] != 4'd0), weight[2:0]};
  assign activation_significand = {(activation[6:3] != 4'd0), activation[2:0]};
  assign weight_exponent = {weight[6:4], weight[3] | (weight[6:4] == 3'd0)};
  assign activation_exponent = {activation[6:4], activation[3] | (activation[6:4] == 3'd0)};

  // MULTIPLY
  assign magnitude = weight_significand * activation_significand;
  assign negative = weight[7] ^ activation[7];
  assign product = negative ? -{1'b0, magnitude} : {1'b0, magnitude};

  // EXPONENT
  // Each operand is significand x 2^(exponent - 10), and the grid is 2^-18.
  assign shift = {1'b0, weight_exponent} + {1'b0, activation_exponent} - 5'd2;

endmodule
