// Tells whether first_a + first_b is below second_a + second_b.
module stc_prune_less #(
  parameter int WIDTH = 22
) (
  input  logic [WIDTH-1:0] first_a,
  input  logic [WIDTH-1:0] first_b,
  input  logic [WIDTH-1:0] second_a,
  input  logic [WIDTH-1:0] second_b,
  output logic             less
);

  // The true difference must fit in WIDTH signed bits. Carry-save inputs
  // taken modulo 2^WIDTH then still give the right sign.
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;
  logic [WIDTH-1:0] difference_sum;
  logic [WIDTH-1:0] difference_carry;
  logic             low_carry;

  // DIFFERENCE IN CARRY-SAVE FORM
  // The second pair is subtracted as inverted vectors, with the two missing
  // ones entered through the carry inputs.
  stc_prune_csa #(
    .WIDTH (WIDTH)
  ) upper (
    .first    (first_a),
    .second   (first_b),
    .third    (~second_a),
    .carry_in (1'b1),
    .sum      (partial_sum),
    .carry    (partial_carry)
  );

  stc_prune_csa #(
    .WIDTH (WIDTH)
  ) lower (
    .first    (partial_sum),
    .second   (partial_carry),
    .third    (~second_b),
    .carry_in (1'b1),
    .sum      (difference_sum),
    .carry    (difference_carry)
  );

  // SIGN
  // The carry into the top bit is a plain compare of the lower bits, which
  // maps to a prefix tree instead of an adder.
  assign low_carry = difference_sum[WIDTH-2:0] > ~difference_carry[WIDTH-2:0];
  assign less = difference_sum[WIDTH-1] ^ difference_carry[WIDTH-1] ^ low_carry;

endmodule
