// Shadow registers and one stage of the row drain lane.
module stc_drain_lane
  import stc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             load,
  input  logic [3:0][DRAIN_WIDTH-1:0]      words,      // [2*row + column]
  input  logic [DRAIN_WIDTH-1:0]           d_in_data,
  input  logic                             d_in_valid,
  output logic [DRAIN_WIDTH-1:0]           d_out_data,
  output logic                             d_out_valid
);

  logic                             shadow_clk;
  logic [3:0][DRAIN_WIDTH-1:0]      shadow;
  logic                             pending;
  logic [1:0]                       pointer;
  logic                             send_own;
  logic                             drain_enable;
  logic                             drain_clk;

  // SHADOWS
  stc_clock_gate shadow_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= words;
  end

  // OWN WORD POINTER
  // A load may land in the cycle that sends the last old word, so it wins.
  assign send_own = pending & ~d_in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pointer <= 2'd0;
    end else if (load) begin
      pending <= 1'b1;
      pointer <= 2'd0;
    end else if (send_own) begin
      pending <= (pointer != 2'd3);
      pointer <= pointer + 2'd1;
    end
  end

  // DRAIN REGISTER
  // The data register takes the next own word unless d_in is valid, so
  // d_in_valid is its only select and it needs no hold path. Its clock runs
  // only in cycles whose word leaves in the next one.
  assign drain_enable = d_in_valid | pending;

  stc_clock_gate drain_gate (
    .clk         (clk),
    .enable      (drain_enable),
    .test_enable (test_mode),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    d_out_data <= d_in_valid ? d_in_data : shadow[pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_out_valid <= 1'b0;
    end else begin
      d_out_valid <= drain_enable;
    end
  end

endmodule
