// Operand input registers and the skew of both streams into the tile array.
module stc_operand_skew
  import stc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [160*ROWS-1:0]       op_weight,
  input  logic [256*COLUMNS-1:0]    op_act,
  input  logic                      beat_valid,
  input  logic                      beat_first,
  input  logic                      beat_last,

  output logic [ROWS-1:0][159:0]    weight_data,    // to tile (row, 0)
  output logic [ROWS-1:0]           weight_valid,
  output logic [ROWS-1:0]           weight_first,
  output logic [ROWS-1:0]           weight_last,
  output logic [COLUMNS-1:0][255:0] act_data        // to tile (0, column)
);

  logic [160*ROWS-1:0]    weight_q;
  logic [256*COLUMNS-1:0] act_q;
  logic                   valid_q;
  logic                   first_q;
  logic                   last_q;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    weight_q <= op_weight;
    act_q <= op_act;
    first_q <= beat_first;
    last_q <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= beat_valid;
    end
  end

  // WEIGHT SKEW
  // Row r waits r more cycles than row 0, so the weights of a beat meet its
  // activations in tile (r, c) at the same cycle.
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [row:0][159:0] data_stage;
    logic [row:0]        valid_stage;
    logic [row:0]        first_stage;
    logic [row:0]        last_stage;

    always_ff @(posedge clk) begin
      data_stage[0] <= weight_q[160*row +: 160];
      first_stage[0] <= first_q;
      last_stage[0] <= last_q;
      for (int stage = 1; stage <= row; stage++) begin
        data_stage[stage] <= data_stage[stage-1];
        first_stage[stage] <= first_stage[stage-1];
        last_stage[stage] <= last_stage[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_stage <= '0;
      end else begin
        valid_stage[0] <= valid_q;
        for (int stage = 1; stage <= row; stage++) begin
          valid_stage[stage] <= valid_stage[stage-1];
        end
      end
    end

    assign weight_data[row] = data_stage[row];
    assign weight_valid[row] = valid_stage[row];
    assign weight_first[row] = first_stage[row];
    assign weight_last[row] = last_stage[row];
  end

  // ACTIVATION ROUTE
  // One stage per tile column pitch along the north edge. Column c leaves
  // the route at stage c, so only its own bits travel that far.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [column:0][255:0] data_stage;

    always_ff @(posedge clk) begin
      data_stage[0] <= act_q[256*column +: 256];
      for (int stage = 1; stage <= column; stage++) begin
        data_stage[stage] <= data_stage[stage-1];
      end
    end

    assign act_data[column] = data_stage[column];
  end

endmodule
