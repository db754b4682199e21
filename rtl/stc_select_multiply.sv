// Sparse operand select, E4M3 multipliers and NaN detect for one tile beat.
module stc_select_multiply (
  input  logic [159:0]     weights,
  input  logic [255:0]     activations,
  output logic [31:0][8:0] products,   // [16*column + entry]
  output logic [31:0][4:0] shifts,
  output logic [3:0]       nan         // [2*row + column]
);

  logic [15:0] weight_nan;
  logic [31:0] activation_nan;
  logic [1:0]  row_nan;
  logic [1:0]  column_nan;

  // SELECT AND MULTIPLY
  for (genvar column = 0; column < 2; column++) begin : g_column
    for (genvar entry = 0; entry < 16; entry++) begin : g_entry
      localparam int Group = (entry % 8) / 2;

      logic [7:0] weight;
      logic [1:0] index;
      logic [7:0] activation;

      assign weight = weights[10*entry +: 8];
      assign index = weights[10*entry + 8 +: 2];
      assign activation = activations[8*(16*column + 4*Group + int'(index)) +: 8];

      stc_fp8_multiplier multiplier (
        .weight     (weight),
        .activation (activation),
        .product    (products[16*column + entry]),
        .shift      (shifts[16*column + entry])
      );
    end
  end

  // NAN DETECT
  // Every value of the beat counts, selected or pruned.
  for (genvar entry = 0; entry < 16; entry++) begin : g_weight_nan
    assign weight_nan[entry] = (weights[10*entry +: 7] == 7'h7f);
  end

  for (genvar position = 0; position < 32; position++) begin : g_activation_nan
    assign activation_nan[position] = (activations[8*position +: 7] == 7'h7f);
  end

  assign row_nan[0] = |weight_nan[7:0];
  assign row_nan[1] = |weight_nan[15:8];
  assign column_nan[0] = |activation_nan[15:0];
  assign column_nan[1] = |activation_nan[31:16];

  for (genvar row = 0; row < 2; row++) begin : g_nan_row
    for (genvar column = 0; column < 2; column++) begin : g_nan_column
      assign nan[2*row + column] = row_nan[row] | column_nan[column];
    end
  end

endmodule
