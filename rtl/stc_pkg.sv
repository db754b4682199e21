// Shared sizes of the sparse tensor core.
package stc_pkg;

  // TILE ARRAY
  localparam int COLUMNS = 4;            // tiles per row
  localparam int ROWS = 4;               // tile rows

  // SCAN
  localparam int TILE_SCAN_CHAINS = 32;  // at most 62 flops each
  localparam int CORE_CLK_CHAINS = 40;   // at most 250 flops each
  localparam int CORE_ACLK_CHAINS = 1;
  localparam int CORE_SCAN_CHAINS = ROWS*TILE_SCAN_CHAINS + CORE_CLK_CHAINS + CORE_ACLK_CHAINS;

  // RESULT WORDS
  localparam int SUM_WIDTH = 50;
  localparam int DRAIN_WIDTH = 51;       // {nan, sum}

endpackage
