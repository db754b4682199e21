// Keeps the candidate with the larger sum, or the lower mask on equal sums.
module stc_prune_rank (
  input  logic [21:0] first_sum,
  input  logic [21:0] first_carry,
  input  logic [15:0] first_mask,
  input  logic [21:0] second_sum,
  input  logic [21:0] second_carry,
  input  logic [15:0] second_mask,
  output logic [21:0] best_sum,
  output logic [21:0] best_carry,
  output logic [15:0] best_mask
);

  logic second_wins;

  // The inverted mask sits below the sum, so one compare applies both rules.
  stc_prune_less #(
    .WIDTH (38)
  ) compare (
    .first_a  ({first_sum, ~first_mask}),
    .first_b  ({first_carry, 16'd0}),
    .second_a ({second_sum, ~second_mask}),
    .second_b ({second_carry, 16'd0}),
    .less     (second_wins)
  );

  assign best_sum = second_wins ? second_sum : first_sum;
  assign best_carry = second_wins ? second_carry : first_carry;
  assign best_mask = second_wins ? second_mask : first_mask;

endmodule
