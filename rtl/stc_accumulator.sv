// Block accumulator for one tile output with its NaN flag.
module stc_accumulator
  import stc_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_mode,
  input  logic                 valid,
  input  logic                 first,
  input  logic [40:0]          sum_word,
  input  logic [38:0]          carry_word,
  input  logic                 nan,
  output logic [SUM_WIDTH-1:0] sum,
  output logic                 sum_nan
);

  logic                 gated_clk;
  logic [SUM_WIDTH-1:0] feedback;
  logic [SUM_WIDTH-1:0] tree_sum;
  logic [SUM_WIDTH-1:0] tree_carry;
  logic [SUM_WIDTH-1:0] merged_sum;
  logic [SUM_WIDTH-1:0] merged_carry;

  // HOLD ON BUBBLES
  stc_clock_gate clock_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // MERGE AND ADD
  assign feedback = sum & {SUM_WIDTH{~first}};
  assign tree_sum = {{(SUM_WIDTH-41){sum_word[40]}}, sum_word};
  assign tree_carry = {{(SUM_WIDTH-39){1'b0}}, carry_word};

  stc_carry_save_adder #(.WIDTH(SUM_WIDTH)) merge (
    .a     (feedback),
    .b     (tree_sum),
    .c     (tree_carry),
    .sum   (merged_sum),
    .carry (merged_carry)
  );

  always_ff @(posedge gated_clk) begin
    sum <= merged_sum + merged_carry;
    sum_nan <= (sum_nan & ~first) | nan;
  end

endmodule
