// Transposable 2:4 pruning of one 4x4 E4M3 block per cycle, keeping the largest magnitude sum.
module stc_prune (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [111:0] out_data
);

  // Pairs 0 to 5 are the columns 01, 02, 03, 12, 13 and 23.
  localparam logic [11:0] PAIR_LOW = 12'b10_01_01_00_00_00;
  localparam logic [11:0] PAIR_HIGH = 12'b11_11_10_11_10_01;

  // VALID PIPELINE
  logic [6:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[5:0], in_valid};
    end
  end

  assign out_valid = valid_q[6];

  // BLOCK DELAY LINE
  logic [5:0][127:0] block_q;

  always_ff @(posedge clk) begin
    block_q <= {block_q[4:0], in_data};
  end

  // MAGNITUDES
  // Stage 2 decodes the block again and registers the magnitudes for stage 3,
  // which is cheaper than carrying them from stage 1.
  logic [15:0][17:0] magnitude;
  logic [15:0][17:0] magnitude_again;

  for (genvar position = 0; position < 16; position++) begin : g_magnitude
    stc_prune_magnitude decode (
      .code      (in_data[8 * position +: 7]),
      .magnitude (magnitude[position])
    );

    stc_prune_magnitude decode_again (
      .code      (block_q[0][8 * position +: 7]),
      .magnitude (magnitude_again[position])
    );
  end

  // STAGE 1: ROW ORDERS AND COLUMN BALANCES
  logic [5:0]       top_order;
  logic [5:0]       bottom_order;
  logic [3:0][20:0] balance_sum;
  logic [3:0][20:0] balance_carry;

  stc_prune_order order (
    .magnitude     (magnitude),
    .top_order     (top_order),
    .bottom_order  (bottom_order),
    .balance_sum   (balance_sum),
    .balance_carry (balance_carry)
  );

  logic [5:0]       top_order_s1;
  logic [5:0]       bottom_order_s1;
  logic [3:0][20:0] balance_sum_s1;
  logic [3:0][20:0] balance_carry_s1;

  always_ff @(posedge clk) begin
    top_order_s1 <= top_order;
    bottom_order_s1 <= bottom_order;
    balance_sum_s1 <= balance_sum;
    balance_carry_s1 <= balance_carry;
  end

  // STAGE 2: HALF ORDER AND MASKS
  // The top half doubles the high column of a pair when its balance is at
  // least that of the low column. Taking it on a tie leaves the lower column
  // in the bottom half, which gives the lower mask.
  logic [5:0] half_behind;

  for (genvar pair = 0; pair < 6; pair++) begin : g_half_order
    localparam int LOW = int'(PAIR_LOW[2 * pair +: 2]);
    localparam int HIGH = int'(PAIR_HIGH[2 * pair +: 2]);

    stc_prune_less #(
      .WIDTH (21)
    ) compare (
      .first_a  (balance_sum_s1[HIGH]),
      .first_b  (balance_carry_s1[HIGH]),
      .second_a (balance_sum_s1[LOW]),
      .second_b (balance_carry_s1[LOW]),
      .less     (half_behind[pair])
    );
  end

  // MASKS
  // The masks are registered because their selects fan out across all the
  // stage 3 sums.
  logic [7:0][15:0] candidate_mask;

  stc_prune_masks masks (
    .top_order    (top_order_s1),
    .bottom_order (bottom_order_s1),
    .half_order   (~half_behind),
    .mask         (candidate_mask)
  );

  logic [7:0][15:0]  candidate_mask_s2;
  logic [15:0][17:0] magnitude_s2;

  always_ff @(posedge clk) begin
    candidate_mask_s2 <= candidate_mask;
    magnitude_s2 <= magnitude_again;
  end

  // STAGE 3: CANDIDATE SUMS
  // The sums stay in carry-save form, and only the compares resolve carries.
  logic [7:0][21:0] candidate_sum;
  logic [7:0][21:0] candidate_carry;

  for (genvar candidate = 0; candidate < 8; candidate++) begin : g_total
    stc_prune_total total (
      .mask      (candidate_mask_s2[candidate]),
      .magnitude (magnitude_s2),
      .sum       (candidate_sum[candidate]),
      .carry     (candidate_carry[candidate])
    );
  end

  logic [7:0][15:0] candidate_mask_s3;
  logic [7:0][21:0] candidate_sum_s3;
  logic [7:0][21:0] candidate_carry_s3;

  always_ff @(posedge clk) begin
    candidate_mask_s3 <= candidate_mask_s2;
    candidate_sum_s3 <= candidate_sum;
    candidate_carry_s3 <= candidate_carry;
  end

  // STAGE 4: FIRST ROUND
  logic [3:0][21:0] first_sum;
  logic [3:0][21:0] first_carry;
  logic [3:0][15:0] first_mask;

  for (genvar match = 0; match < 4; match++) begin : g_first_round
    stc_prune_rank rank (
      .first_sum    (candidate_sum_s3[2 * match]),
      .first_carry  (candidate_carry_s3[2 * match]),
      .first_mask   (candidate_mask_s3[2 * match]),
      .second_sum   (candidate_sum_s3[2 * match + 1]),
      .second_carry (candidate_carry_s3[2 * match + 1]),
      .second_mask  (candidate_mask_s3[2 * match + 1]),
      .best_sum     (first_sum[match]),
      .best_carry   (first_carry[match]),
      .best_mask    (first_mask[match])
    );
  end

  logic [3:0][21:0] first_sum_s4;
  logic [3:0][21:0] first_carry_s4;
  logic [3:0][15:0] first_mask_s4;

  always_ff @(posedge clk) begin
    first_sum_s4 <= first_sum;
    first_carry_s4 <= first_carry;
    first_mask_s4 <= first_mask;
  end

  // STAGE 5: SEMIFINALS
  logic [1:0][21:0] second_sum;
  logic [1:0][21:0] second_carry;
  logic [1:0][15:0] second_mask;

  for (genvar match = 0; match < 2; match++) begin : g_second_round
    stc_prune_rank rank (
      .first_sum    (first_sum_s4[2 * match]),
      .first_carry  (first_carry_s4[2 * match]),
      .first_mask   (first_mask_s4[2 * match]),
      .second_sum   (first_sum_s4[2 * match + 1]),
      .second_carry (first_carry_s4[2 * match + 1]),
      .second_mask  (first_mask_s4[2 * match + 1]),
      .best_sum     (second_sum[match]),
      .best_carry   (second_carry[match]),
      .best_mask    (second_mask[match])
    );
  end

  logic [1:0][21:0] second_sum_s5;
  logic [1:0][21:0] second_carry_s5;
  logic [1:0][15:0] second_mask_s5;

  always_ff @(posedge clk) begin
    second_sum_s5 <= second_sum;
    second_carry_s5 <= second_carry;
    second_mask_s5 <= second_mask;
  end

  // STAGE 6: FINAL
  logic        final_swap;
  logic [15:0] mask_s6;

  stc_prune_less #(
    .WIDTH (38)
  ) final_compare (
    .first_a  ({second_sum_s5[0], ~second_mask_s5[0]}),
    .first_b  ({second_carry_s5[0], 16'd0}),
    .second_a ({second_sum_s5[1], ~second_mask_s5[1]}),
    .second_b ({second_carry_s5[1], 16'd0}),
    .less     (final_swap)
  );

  always_ff @(posedge clk) begin
    mask_s6 <= final_swap ? second_mask_s5[1] : second_mask_s5[0];
  end

  // STAGE 7: OUTPUT
  logic [111:0] result;

  stc_prune_pack pack (
    .mask   (mask_s6),
    .block  (block_q[5]),
    .result (result)
  );

  always_ff @(posedge clk) begin
    out_data <= result;
  end

endmodule
