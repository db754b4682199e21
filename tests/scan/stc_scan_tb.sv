// Scan shift testbench: feeds a pattern into every chain and prints what leaves them.
`timescale 1ns/1ps

module stc_scan_tb #(
  parameter int CHAINS = 32,
  parameter int CYCLES = 200
);

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  // The wrapper holds scan_en and test_mode at 1 and runs every clock from clk.
  stc_scan_dut dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;                   // 100 MHz, the shift rate

  // One line per cycle, read before the rising edge, then the next bit.
  initial begin
    $readmemh("pattern.hex", pattern);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("SCAN %0d %h", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
