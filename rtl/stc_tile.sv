// Hardened 2x2-output slice of the sparse tensor core array.
module stc_tile
  import stc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,
  input  logic [159:0]                w_in_data,
  input  logic                        w_in_valid,
  input  logic                        w_in_first,
  input  logic                        w_in_last,
  output logic [159:0]                w_out_data,
  output logic                        w_out_valid,
  output logic                        w_out_first,
  output logic                        w_out_last,
  input  logic [255:0]                a_in_data,
  output logic [255:0]                a_out_data,
  input  logic [50:0]                 d_in_data,
  input  logic                        d_in_valid,
  output logic [50:0]                 d_out_data,
  output logic                        d_out_valid
);

  logic                             rst_n_q;
  logic [159:0]                     w_data_q;
  logic                             w_valid_q;
  logic                             w_first_q;
  logic                             w_last_q;
  logic [255:0]                     a_data_q;
  logic [31:0][8:0]                 products;
  logic [31:0][4:0]                 shifts;
  logic [3:0]                       nan;
  logic [31:0][8:0]                 product_q;
  logic [31:0][4:0]                 shift_q;
  logic [3:0]                       product_nan_q;
  logic                             product_valid_q;
  logic                             product_first_q;
  logic                             product_last_q;
  logic [3:0][40:0]                 sum_words;
  logic [3:0][38:0]                 carry_words;
  logic [3:0][40:0]                 sum_word_q;
  logic [3:0][38:0]                 carry_word_q;
  logic [3:0]                       tree_nan_q;
  logic                             tree_valid_q;
  logic                             tree_first_q;
  logic                             tree_last_q;
  logic [3:0][SUM_WIDTH-1:0]        sums;
  logic [3:0]                       sum_nans;
  logic [3:0][DRAIN_WIDTH-1:0]      drain_words;
  logic                             load_q;
  logic                             unused_scan;

  // SCAN
  // Chains are inserted and stitched by the flow.
  assign scan_out = '0;
  assign unused_scan = ^{scan_en, scan_in};

  // RESET
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // HOP
  // The entry registers drive the outputs directly, so a beat spends exactly
  // one cycle in every tile.
  always_ff @(posedge clk) begin
    w_data_q <= w_in_data;
    a_data_q <= a_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      w_valid_q <= 1'b0;
      w_first_q <= 1'b0;
      w_last_q <= 1'b0;
    end else begin
      w_valid_q <= w_in_valid;
      w_first_q <= w_in_first;
      w_last_q <= w_in_last;
    end
  end

  assign w_out_data = w_data_q;
  assign w_out_valid = w_valid_q;
  assign w_out_first = w_first_q;
  assign w_out_last = w_last_q;
  assign a_out_data = a_data_q;

  // SELECT AND MULTIPLY
  stc_select_multiply select_multiply (
    .weights     (w_data_q),
    .activations (a_data_q),
    .products    (products),
    .shifts      (shifts),
    .nan         (nan)
  );

  always_ff @(posedge clk) begin
    product_q <= products;
    shift_q <= shifts;
    product_nan_q <= nan;
    product_first_q <= w_first_q;
    product_last_q <= w_last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      product_valid_q <= 1'b0;
    end else begin
      product_valid_q <= w_valid_q;
    end
  end

  // ALIGN AND REDUCE
  for (genvar row = 0; row < 2; row++) begin : g_tree_row
    for (genvar column = 0; column < 2; column++) begin : g_tree_column
      localparam int Output = 2*row + column;
      localparam int Base = 16*column + 8*row;

      stc_reduce_tree tree (
        .products   (product_q[Base +: 8]),
        .shifts     (shift_q[Base +: 8]),
        .sum_word   (sum_words[Output]),
        .carry_word (carry_words[Output])
      );
    end
  end

  always_ff @(posedge clk) begin
    sum_word_q <= sum_words;
    carry_word_q <= carry_words;
    tree_nan_q <= product_nan_q;
    tree_first_q <= product_first_q;
    tree_last_q <= product_last_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      tree_valid_q <= 1'b0;
    end else begin
      tree_valid_q <= product_valid_q;
    end
  end

  // ACCUMULATE
  for (genvar index = 0; index < 4; index++) begin : g_accumulator
    stc_accumulator accumulator (
      .clk        (clk),
      .test_mode  (test_mode),
      .valid      (tree_valid_q),
      .first      (tree_first_q),
      .sum_word   (sum_word_q[index]),
      .carry_word (carry_word_q[index]),
      .nan        (tree_nan_q[index]),
      .sum        (sums[index]),
      .sum_nan    (sum_nans[index])
    );

    assign drain_words[index] = {sum_nans[index], sums[index]};
  end

  // SHADOW AND DRAIN
  // The shadows load one cycle after the last beat is accumulated, from the
  // accumulator registers rather than from the adders.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      load_q <= 1'b0;
    end else begin
      load_q <= tree_valid_q & tree_last_q;
    end
  end

  stc_drain_lane drain_lane (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .test_mode   (test_mode),
    .load        (load_q),
    .words       (drain_words),
    .d_in_data   (d_in_data),
    .d_in_valid  (d_in_valid),
    .d_out_data  (d_out_data),
    .d_out_valid (d_out_valid)
  );

endmodule
