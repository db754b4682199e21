// Rounds one drain word to FP32, to nearest even, in three stages.
module stc_fp32_convert
  import stc_pkg::*;
(
  input  logic                   clk,
  input  logic [DRAIN_WIDTH-1:0] word,     // {nan, sum}, sum in units of 2^-18
  output logic [31:0]            result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // The exponent of bit 0 is -18, so a leading one at bit p gives a biased
  // exponent of p - 18 + 127. The magnitude is padded to 64 bits at the
  // bottom, which makes that 158 minus the leading zero count.
  localparam logic [7:0] TOP_EXPONENT = 8'd158;

  logic [SUM_WIDTH-1:0] magnitude;
  logic                 magnitude_sign;
  logic                 magnitude_nan;
  logic [63:0]          padded;
  logic [5:0]           leading_zeros;
  logic                 nonzero;
  logic [63:0]          coarse_shifted;
  logic [SUM_WIDTH-1:0] coarse;           // leading one in the top eight bits
  logic [2:0]           fine_shift;
  logic [7:0]           normal_exponent;
  logic                 normal_sign;
  logic                 normal_nan;
  logic                 normal_zero;
  logic [63:0]          normal;
  logic [30:0]          truncated;
  logic [30:0]          incremented;
  logic                 round_up;
  logic                 unused_bits;

  // ABSOLUTE VALUE
  always_ff @(posedge clk) begin
    magnitude_sign <= word[SUM_WIDTH-1];
    magnitude_nan <= word[SUM_WIDTH];
    magnitude <= word[SUM_WIDTH-1] ? -word[SUM_WIDTH-1:0] : word[SUM_WIDTH-1:0];
  end

  // LEADING ZERO COUNT
  // A balanced tree over 64 bits. Node n of level l covers bits
  // 63 - n*2^l down to 63 - (n+1)*2^l + 1.
  assign padded = {magnitude, {(64-SUM_WIDTH){1'b0}}};

  for (genvar level = 0; level <= 6; level++) begin : g_level
    localparam int Nodes = 64 >> level;

    logic [Nodes-1:0]      found;
    logic [Nodes-1:0][5:0] count;

    for (genvar node = 0; node < Nodes; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign found[node] = padded[63-node];
        assign count[node] = 6'd0;
      end else begin : g_pair
        logic       high_found;
        logic       low_found;
        logic [5:0] high_count;
        logic [5:0] low_count;

        assign high_found = g_level[level-1].found[2*node];
        assign low_found = g_level[level-1].found[2*node+1];
        assign high_count = g_level[level-1].count[2*node];
        assign low_count = g_level[level-1].count[2*node+1];
        assign found[node] = high_found | low_found;
        assign count[node] = high_found ? high_count : (low_count | (6'd1 << (level - 1)));
      end
    end
  end

  assign leading_zeros = g_level[6].count[0];
  assign nonzero = g_level[6].found[0];

  // NORMALIZE
  // The shift is split at the register, coarse steps of eight here and the
  // rest in the round stage, to keep the leading zero count and a full
  // shifter out of one cycle.
  assign coarse_shifted = padded << {leading_zeros[5:3], 3'd0};

  always_ff @(posedge clk) begin
    coarse <= coarse_shifted[63:64-SUM_WIDTH];
    fine_shift <= leading_zeros[2:0];
    normal_exponent <= TOP_EXPONENT - {2'd0, leading_zeros};
    normal_sign <= magnitude_sign;
    normal_nan <= magnitude_nan;
    normal_zero <= ~nonzero;
  end

  // ROUND
  // Guard is the first dropped bit, and the rest are sticky. A carry out of
  // the fraction moves into the exponent field by itself.
  assign normal = {coarse, {(64-SUM_WIDTH){1'b0}}} << fine_shift;
  assign truncated = {normal_exponent, normal[62:40]};
  assign unused_bits = ^{coarse_shifted[63-SUM_WIDTH:0], normal[63]};
  assign round_up = normal[39] & (normal[40] | (normal[38:0] != 39'd0));
  assign incremented = truncated + 31'd1;

  always_ff @(posedge clk) begin
    if (normal_nan) begin
      result <= CANONICAL_NAN;
    end else if (normal_zero) begin
      result <= 32'd0;
    end else begin
      result <= {normal_sign, round_up ? incremented : truncated};
    end
  end

endmodule
