// Pairwise column orders inside each half and column balances between the halves.
module stc_prune_order (
  input  logic [15:0][17:0] magnitude,
  output logic [5:0]        top_order,      // row 0 takes the high column of the pair
  output logic [5:0]        bottom_order,   // row 2 takes the high column of the pair
  output logic [3:0][20:0]  balance_sum,    // top half minus bottom half, per column
  output logic [3:0][20:0]  balance_carry
);

  // Pairs 0 to 5 are the columns 01, 02, 03, 12, 13 and 23.
  localparam logic [11:0] PAIR_LOW = 12'b10_01_01_00_00_00;
  localparam logic [11:0] PAIR_HIGH = 12'b11_11_10_11_10_01;

  logic [1:0][5:0] behind;

  // ROW ORDERS
  // When two rows share a pair of columns, the even row takes the high column
  // if that gives the larger sum. It does so on a tie as well, because the odd
  // row then holds the lower column, which is the lower mask.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar pair = 0; pair < 6; pair++) begin : g_pair
      localparam int EVEN_LOW = 8 * half + int'(PAIR_LOW[2 * pair +: 2]);
      localparam int EVEN_HIGH = 8 * half + int'(PAIR_HIGH[2 * pair +: 2]);

      stc_prune_less #(
        .WIDTH (20)
      ) compare (
        .first_a  ({2'd0, magnitude[EVEN_HIGH]}),
        .first_b  ({2'd0, magnitude[EVEN_LOW + 4]}),
        .second_a ({2'd0, magnitude[EVEN_LOW]}),
        .second_b ({2'd0, magnitude[EVEN_HIGH + 4]}),
        .less     (behind[half][pair])
      );
    end
  end

  assign top_order = ~behind[0];
  assign bottom_order = ~behind[1];

  // COLUMN BALANCES
  // Rows 2 and 3 are subtracted as inverted vectors, with the two missing
  // ones entered through the carry inputs.
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [20:0] partial_sum;
    logic [20:0] partial_carry;

    stc_prune_csa #(
      .WIDTH (21)
    ) upper (
      .first    ({3'd0, magnitude[column]}),
      .second   ({3'd0, magnitude[column + 4]}),
      .third    (~{3'd0, magnitude[column + 8]}),
      .carry_in (1'b1),
      .sum      (partial_sum),
      .carry    (partial_carry)
    );

    stc_prune_csa #(
      .WIDTH (21)
    ) lower (
      .first    (partial_sum),
      .second   (partial_carry),
      .third    (~{3'd0, magnitude[column + 12]}),
      .carry_in (1'b1),
      .sum      (balance_sum[column]),
      .carry    (balance_carry[column])
    );
  end

endmodule
