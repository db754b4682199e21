// Carry-save sum of the magnitudes that a mask keeps.
module stc_prune_total (
  input  logic [15:0]       mask,
  input  logic [15:0][17:0] magnitude,
  output logic [21:0]       sum,
  output logic [21:0]       carry
);

  logic [7:0][21:0] kept;

  // KEPT VALUES
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic [3:0][17:0] row_magnitude;
    logic [1:0]       first;
    logic [1:0]       second;

    assign row_magnitude = magnitude[4 * row +: 4];

    stc_prune_pair columns (
      .group  (mask[4 * row +: 4]),
      .first  (first),
      .second (second)
    );

    assign kept[2 * row] = {4'd0, row_magnitude[first]};
    assign kept[2 * row + 1] = {4'd0, row_magnitude[second]};
  end

  // EIGHT TO TWO
  logic [21:0] sum_a;
  logic [21:0] carry_a;
  logic [21:0] sum_b;
  logic [21:0] carry_b;
  logic [21:0] sum_c;
  logic [21:0] carry_c;
  logic [21:0] sum_d;
  logic [21:0] carry_d;
  logic [21:0] sum_e;
  logic [21:0] carry_e;

  stc_prune_csa level_1a (
    .first    (kept[0]),
    .second   (kept[1]),
    .third    (kept[2]),
    .carry_in (1'b0),
    .sum      (sum_a),
    .carry    (carry_a)
  );

  stc_prune_csa level_1b (
    .first    (kept[3]),
    .second   (kept[4]),
    .third    (kept[5]),
    .carry_in (1'b0),
    .sum      (sum_b),
    .carry    (carry_b)
  );

  stc_prune_csa level_2a (
    .first    (sum_a),
    .second   (carry_a),
    .third    (sum_b),
    .carry_in (1'b0),
    .sum      (sum_c),
    .carry    (carry_c)
  );

  stc_prune_csa level_2b (
    .first    (carry_b),
    .second   (kept[6]),
    .third    (kept[7]),
    .carry_in (1'b0),
    .sum      (sum_d),
    .carry    (carry_d)
  );

  stc_prune_csa level_3 (
    .first    (sum_c),
    .second   (carry_c),
    .third    (sum_d),
    .carry_in (1'b0),
    .sum      (sum_e),
    .carry    (carry_e)
  );

  stc_prune_csa level_4 (
    .first    (sum_e),
    .second   (carry_e),
    .third    (carry_d),
    .carry_in (1'b0),
    .sum      (sum),
    .carry    (carry)
  );

endmodule
