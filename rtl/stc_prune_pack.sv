// Kept values and index sets of a block under its chosen mask.
module stc_prune_pack (
  input  logic [15:0]  mask,
  input  logic [127:0] block,
  output logic [111:0] result
);

  logic [3:0][3:0] row_index;
  logic [3:0][3:0] column_index;
  logic [7:0][7:0] kept;

  // ROWS
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic [3:0][7:0] weight;
    logic [1:0]      first;
    logic [1:0]      second;

    assign weight = block[32 * row +: 32];

    stc_prune_pair columns (
      .group  (mask[4 * row +: 4]),
      .first  (first),
      .second (second)
    );

    assign row_index[row] = {second, first};
    assign kept[2 * row] = weight[first];
    assign kept[2 * row + 1] = weight[second];
  end

  // COLUMNS
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [1:0] first;
    logic [1:0] second;

    stc_prune_pair rows (
      .group  ({mask[12 + column], mask[8 + column], mask[4 + column], mask[column]}),
      .first  (first),
      .second (second)
    );

    assign column_index[column] = {second, first};
  end

  assign result = {column_index, row_index, kept, mask};

endmodule
