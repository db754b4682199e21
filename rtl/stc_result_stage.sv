// FP32 conversion, row de-skew and the result output registers.
module stc_result_stage
  import stc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [ROWS-1:0][DRAIN_WIDTH-1:0] drain_data,     // from tile (row, COLUMNS-1)
  input  logic                             drain_valid,    // last row, the latest to arrive
  output logic                             res_valid,
  output logic [32*ROWS-1:0]               res_data
);

  localparam int CONVERT_STAGES = 3;

  logic [CONVERT_STAGES-1:0] valid_stage;

  // VALID
  // Row r drains ROWS-1-r cycles ahead of the last row, so only the last
  // row's valid is followed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      res_valid <= 1'b0;
    end else begin
      valid_stage <= {valid_stage[CONVERT_STAGES-2:0], drain_valid};
      res_valid <= valid_stage[CONVERT_STAGES-1];
    end
  end

  // CONVERT AND DE-SKEW
  // The delay sits after the converter, where a word is 32 bits wide
  // rather than 51.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam int Delay = ROWS - 1 - row;

    logic [31:0] converted;
    logic [31:0] lane;

    stc_fp32_convert u_convert (
      .clk    (clk),
      .word   (drain_data[row]),
      .result (converted)
    );

    if (Delay == 0) begin : g_direct
      always_ff @(posedge clk) begin
        lane <= converted;
      end
    end else begin : g_delay
      logic [Delay-1:0][31:0] delay_stage;

      always_ff @(posedge clk) begin
        delay_stage[0] <= converted;
        for (int stage = 1; stage < Delay; stage++) begin
          delay_stage[stage] <= delay_stage[stage-1];
        end
        lane <= delay_stage[Delay-1];
      end
    end

    assign res_data[32*row +: 32] = lane;
  end

endmodule
