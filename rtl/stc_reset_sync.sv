// Reset synchronizer with a registered distribution stage.
module stc_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,         // asynchronous pin
  output logic              rst_n_early,   // one cycle ahead of the copies
  output logic [COPIES-1:0] rst_n_copies
);

  logic sync_first;

  // SYNCHRONIZER
  // Plain flip-flops, because the scan flip-flops of the library have no
  // asynchronous reset. The pin only feeds the first stage.
  always_ff @(posedge clk) begin
    sync_first <= rst_n;
    rst_n_early <= sync_first;
  end

  // DISTRIBUTION
  // One register per destination group, placed next to its loads. The keep
  // stops synthesis from merging the copies into one.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      rst_n_copies[copy] <= rst_n_early;
    end
  end

endmodule
