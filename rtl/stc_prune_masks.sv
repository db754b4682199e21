// Masks of the eight candidates that reach the tournament.
module stc_prune_masks (
  input  logic [5:0]       top_order,
  input  logic [5:0]       bottom_order,
  input  logic [5:0]       half_order,      // top half doubles the high column of the pair
  output logic [7:0][15:0] mask
);

  // Every transposable mask keeps, in the top half, the columns of one pair
  // once each and one column of the other pair twice (mixed, 48 masks), two
  // columns twice (stacked, 6 masks) or every column once (split, 36 masks).
  // Within a family the sum falls into parts that the pairwise orders
  // maximize one by one, so these eight masks include the best of all 90.

  // Pairs 0 to 5 are the columns 01, 02, 03, 12, 13 and 23, so pair 5 - p
  // holds the two columns that pair p leaves out.
  localparam logic [11:0] PAIR_LOW = 12'b10_01_01_00_00_00;
  localparam logic [11:0] PAIR_HIGH = 12'b11_11_10_11_10_01;

  logic [3:0] top_leaders;
  logic [3:0] bottom_leaders;
  logic [3:0] half_leaders;

  stc_prune_leaders top_rank (
    .order   (top_order),
    .leaders (top_leaders)
  );

  stc_prune_leaders bottom_rank (
    .order   (bottom_order),
    .leaders (bottom_leaders)
  );

  stc_prune_leaders half_rank (
    .order   (half_order),
    .leaders (half_leaders)
  );

  // MIXED
  // Mask p keeps pair p once in every row and keeps each column of pair 5 - p
  // in both rows of one half.
  for (genvar pair = 0; pair < 6; pair++) begin : g_mixed
    localparam logic [3:0] LOW_BIT = 4'b0001 << PAIR_LOW[2 * pair +: 2];
    localparam logic [3:0] HIGH_BIT = 4'b0001 << PAIR_HIGH[2 * pair +: 2];
    localparam logic [3:0] OTHER_LOW_BIT = 4'b0001 << PAIR_LOW[2 * (5 - pair) +: 2];
    localparam logic [3:0] OTHER_HIGH_BIT = 4'b0001 << PAIR_HIGH[2 * (5 - pair) +: 2];

    logic [3:0] top_double;
    logic [3:0] bottom_double;
    logic [3:0] row_0;
    logic [3:0] row_1;
    logic [3:0] row_2;
    logic [3:0] row_3;

    assign top_double = half_order[5 - pair] ? OTHER_HIGH_BIT : OTHER_LOW_BIT;
    assign bottom_double = half_order[5 - pair] ? OTHER_LOW_BIT : OTHER_HIGH_BIT;
    assign row_0 = top_double | (top_order[pair] ? HIGH_BIT : LOW_BIT);
    assign row_1 = top_double | (top_order[pair] ? LOW_BIT : HIGH_BIT);
    assign row_2 = bottom_double | (bottom_order[pair] ? HIGH_BIT : LOW_BIT);
    assign row_3 = bottom_double | (bottom_order[pair] ? LOW_BIT : HIGH_BIT);

    assign mask[pair] = {row_3, row_2, row_1, row_0};
  end

  // STACKED
  // Both top rows keep the two columns with the largest balance.
  assign mask[6] = {~half_leaders, ~half_leaders, half_leaders, half_leaders};

  // SPLIT
  // Each even row keeps the two columns where it most exceeds the odd row.
  assign mask[7] = {~bottom_leaders, bottom_leaders, ~top_leaders, top_leaders};

endmodule
