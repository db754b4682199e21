// Aligns eight compact products onto the 2^-18 grid and reduces them to a carry-save pair.
module stc_reduce_tree (
  input  logic [7:0][8:0] products,
  input  logic [7:0][4:0] shifts,
  output logic [40:0]     sum_word,    // {negative, bit 39, bits 38:0}
  output logic [38:0]     carry_word
);

  logic [7:0][39:0] biased;
  logic [39:0]      sum_1a;
  logic [39:0]      carry_1a;
  logic [39:0]      sum_1b;
  logic [39:0]      carry_1b;
  logic [39:0]      sum_2a;
  logic [39:0]      carry_2a;
  logic [39:0]      sum_2b;
  logic [39:0]      carry_2b;
  logic [39:0]      sum_3;
  logic [39:0]      carry_3;
  logic [39:0]      sum_4;
  logic [39:0]      carry_4;

  // ALIGN
  // Flipping bit 36 adds 2^36 to each 37-bit product, so every operand of the
  // tree is non-negative and no carry out of bit 39 is ever lost.
  for (genvar term = 0; term < 8; term++) begin : g_align
    logic [36:0] aligned;

    assign aligned = {{28{products[term][8]}}, products[term]} << shifts[term];
    assign biased[term] = {3'b000, ~aligned[36], aligned[35:0]};
  end

  // CARRY-SAVE TREE
  stc_carry_save_adder #(.WIDTH(40)) level_1a (
    .a(biased[0]), .b(biased[1]), .c(biased[2]), .sum(sum_1a), .carry(carry_1a)
  );
  stc_carry_save_adder #(.WIDTH(40)) level_1b (
    .a(biased[3]), .b(biased[4]), .c(biased[5]), .sum(sum_1b), .carry(carry_1b)
  );
  stc_carry_save_adder #(.WIDTH(40)) level_2a (
    .a(sum_1a), .b(carry_1a), .c(biased[6]), .sum(sum_2a), .carry(carry_2a)
  );
  stc_carry_save_adder #(.WIDTH(40)) level_2b (
    .a(sum_1b), .b(carry_1b), .c(biased[7]), .sum(sum_2b), .carry(carry_2b)
  );
  stc_carry_save_adder #(.WIDTH(40)) level_3 (
    .a(sum_2a), .b(carry_2a), .c(sum_2b), .sum(sum_3), .carry(carry_3)
  );
  stc_carry_save_adder #(.WIDTH(40)) level_4 (
    .a(sum_3), .b(carry_3), .c(carry_2b), .sum(sum_4), .carry(carry_4)
  );

  // REMOVE BIAS
  // The pair holds the true sum plus 8 x 2^36 = 2^39. The bias is taken out
  // of bits 39 and up, where sum_word becomes a signed top field of -1, 0 or
  // +1 and carry_word keeps only its low 39 bits. In this tree order bit 39 of
  // both words is always zero, so synthesis drops sum_word[40:39] as constants.
  assign sum_word[38:0] = sum_4[38:0];
  assign sum_word[39] = ~(sum_4[39] ^ carry_4[39]);
  assign sum_word[40] = ~(sum_4[39] | carry_4[39]);
  assign carry_word = carry_4[38:0];

endmodule
