// Magnitude of an E4M3 value as an integer count of 2^-9.
module stc_prune_magnitude (
  input  logic [6:0]  code,             // sign bit dropped
  output logic [17:0] magnitude
);

  logic [3:0] exponent;
  logic [3:0] significand;
  logic [3:0] shift;

  assign exponent = code[6:3];
  assign significand = {exponent != 4'd0, code[2:0]};

  // Shifting down from the top by 15 - exponent avoids a decrement in the
  // shift path. Exponent 0 shifts by 14 like exponent 1, as subnormals do.
  // NaN (exponent and mantissa all ones) gets no special case, so it weighs
  // 15 << 14 and ranks above the largest finite value.
  assign shift = {~exponent[3:1], ~exponent[0] & (exponent != 4'd0)};
  assign magnitude = {significand, 14'd0} >> shift;

endmodule
