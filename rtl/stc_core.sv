// Sparse tensor core top with its tile array, control and pruning unit.
module stc_core
  import stc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        aclk,
  input  logic                        aresetn,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [CORE_SCAN_CHAINS-1:0] scan_in,
  output logic [CORE_SCAN_CHAINS-1:0] scan_out,

  input  logic                        op_valid,
  output logic                        op_ready,
  input  logic [160*ROWS-1:0]         op_weight,
  input  logic [256*COLUMNS-1:0]      op_act,

  output logic                        res_valid,
  output logic [32*ROWS-1:0]          res_data,
  input  logic                        res_credit,
  output logic                        res_link_up,

  input  logic                        prune_in_valid,
  output logic                        prune_in_ready,
  input  logic [127:0]                prune_in_data,
  output logic                        prune_out_valid,
  output logic [111:0]                prune_out_data,

  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [11:0]                 s_axi_awaddr,
  input  logic [2:0]                  s_axi_awprot,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  output logic [1:0]                  s_axi_bresp,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  input  logic [11:0]                 s_axi_araddr,
  input  logic [2:0]                  s_axi_arprot,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp
);

  localparam int TILES = ROWS*COLUMNS;
  localparam int SEQUENCER_RESET = TILES;
  localparam int OPERAND_RESET = TILES + 1;
  localparam int RESULT_RESET = TILES + 2;
  localparam int PRUNE_RESET = TILES + 3;
  localparam int PORT_RESET = TILES + 4;
  localparam int CLK_RESETS = TILES + 5;

  logic                                         clk_rst_n_early;
  logic [CLK_RESETS-1:0]                        clk_rst_n;
  logic                                         aclk_rst_n_early;
  logic                                         aclk_rst_n;
  logic                                         port_enable;
  logic                                         clk_up;

  logic [8:0]                                   depth;
  logic [15:0]                                  blocks;
  logic                                         start_toggle;
  logic                                         clear_toggle;
  logic                                         command_hold;
  logic                                         busy;
  logic                                         done;
  logic                                         error;
  logic                                         beat_event;
  logic                                         block_event;
  logic                                         result_event;
  logic                                         stall_event;
  logic                                         prune_event;
  logic                                         clear_event;
  logic [31:0]                                  beat_count;
  logic [31:0]                                  block_count;
  logic [31:0]                                  result_count;
  logic [31:0]                                  stall_count;
  logic [31:0]                                  prune_count;
  logic [7:0]                                   credits;

  logic                                         beat_taken;
  logic                                         beat_first;
  logic                                         beat_last;
  logic [ROWS-1:0][COLUMNS:0][159:0]            weight_link;      // [row][column]
  logic [ROWS-1:0][COLUMNS:0]                   weight_valid_link;
  logic [ROWS-1:0][COLUMNS:0]                   weight_first_link;
  logic [ROWS-1:0][COLUMNS:0]                   weight_last_link;
  logic [ROWS:0][COLUMNS-1:0][255:0]            act_link;         // [row][column]
  logic [ROWS-1:0][COLUMNS:0][DRAIN_WIDTH-1:0]  drain_link;       // [row][column]
  logic [ROWS-1:0][COLUMNS:0]                   drain_valid_link;
  logic [ROWS-1:0][COLUMNS:0][TILE_SCAN_CHAINS-1:0] scan_link;    // [row][column]
  logic [ROWS-1:0][159:0]                       skew_weight;
  logic [ROWS-1:0]                              skew_valid;
  logic [ROWS-1:0]                              skew_first;
  logic [ROWS-1:0]                              skew_last;
  logic [COLUMNS-1:0][255:0]                    skew_act;
  logic [ROWS-1:0][DRAIN_WIDTH-1:0]             drain_data;

  logic                                         prune_taken;
  logic                                         prune_valid_q;
  logic [127:0]                                 prune_data_q;
  logic                                         prune_result_valid;
  logic [111:0]                                 prune_result_data;

  logic                                         unused_ends;
  logic                                         unused_scan;

  // RESETS
  stc_reset_sync #(.COPIES(CLK_RESETS)) u_clk_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_early  (clk_rst_n_early),
    .rst_n_copies (clk_rst_n)
  );

  stc_reset_sync #(.COPIES(1)) u_aclk_reset (
    .clk          (aclk),
    .rst_n        (aresetn),
    .rst_n_early  (aclk_rst_n_early),
    .rst_n_copies (aclk_rst_n)
  );

  // The readies drop one cycle before a reset reaches the logic behind them,
  // so nothing is taken at the edge that resets it. Both clocks are
  // synchronous, so each domain reads the other's reset registers directly.
  assign port_enable = clk_rst_n_early & clk_rst_n[SEQUENCER_RESET] & aclk_rst_n_early & aclk_rst_n;
  assign clk_up = clk_rst_n_early & clk_rst_n[PORT_RESET];

  // CONTROL
  stc_axi_slave u_axi_slave (
    .aclk          (aclk),
    .rst_n         (aclk_rst_n),
    .port_enable   (port_enable),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .depth         (depth),
    .blocks        (blocks),
    .start_toggle  (start_toggle),
    .clear_toggle  (clear_toggle),
    .command_hold  (command_hold),
    .busy          (busy),
    .done          (done),
    .error         (error),
    .beat_count    (beat_count),
    .block_count   (block_count),
    .result_count  (result_count),
    .stall_count   (stall_count),
    .prune_count   (prune_count),
    .credits       (credits)
  );

  stc_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (clk_rst_n[SEQUENCER_RESET]),
    .port_enable  (port_enable),
    .start_toggle (start_toggle),
    .clear_toggle (clear_toggle),
    .command_hold (command_hold),
    .depth        (depth),
    .blocks       (blocks),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .beat_taken   (beat_taken),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .res_credit   (res_credit),
    .res_link_up  (res_link_up),
    .result_sent  (res_valid),
    .prune_taken  (prune_taken),
    .busy         (busy),
    .done         (done),
    .error        (error),
    .beat_event   (beat_event),
    .block_event  (block_event),
    .result_event (result_event),
    .stall_event  (stall_event),
    .prune_event  (prune_event),
    .clear_event  (clear_event),
    .credits      (credits)
  );

  stc_event_counters u_event_counters (
    .clk          (clk),
    .rst_n        (clk_rst_n[SEQUENCER_RESET]),
    .beat_event   (beat_event),
    .block_event  (block_event),
    .result_event (result_event),
    .stall_event  (stall_event),
    .prune_event  (prune_event),
    .clear_event  (clear_event),
    .beat_count   (beat_count),
    .block_count  (block_count),
    .result_count (result_count),
    .stall_count  (stall_count),
    .prune_count  (prune_count)
  );

  // OPERANDS
  stc_operand_skew u_operand_skew (
    .clk          (clk),
    .rst_n        (clk_rst_n[OPERAND_RESET]),
    .op_weight    (op_weight),
    .op_act       (op_act),
    .beat_valid   (beat_taken),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .weight_data  (skew_weight),
    .weight_valid (skew_valid),
    .weight_first (skew_first),
    .weight_last  (skew_last),
    .act_data     (skew_act)
  );

  // TILE ARRAY
  // Weights pass east and activations south, one cycle per tile. Row r
  // drains its results east out of tile (r, COLUMNS-1).
  for (genvar row = 0; row < ROWS; row++) begin : g_row_edge
    assign weight_link[row][0] = skew_weight[row];
    assign weight_valid_link[row][0] = skew_valid[row];
    assign weight_first_link[row][0] = skew_first[row];
    assign weight_last_link[row][0] = skew_last[row];
    assign drain_link[row][0] = '0;
    assign drain_valid_link[row][0] = 1'b0;
    assign scan_link[row][0] = scan_in[TILE_SCAN_CHAINS*row +: TILE_SCAN_CHAINS];
    assign scan_out[TILE_SCAN_CHAINS*row +: TILE_SCAN_CHAINS] = scan_link[row][COLUMNS];
    assign drain_data[row] = drain_link[row][COLUMNS];
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_edge
    assign act_link[0][column] = skew_act[column];
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_col
      stc_tile u_tile (
        .clk         (clk),
        .rst_n       (clk_rst_n[COLUMNS*row + column]),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_link[row][column]),
        .scan_out    (scan_link[row][column+1]),
        .w_in_data   (weight_link[row][column]),
        .w_in_valid  (weight_valid_link[row][column]),
        .w_in_first  (weight_first_link[row][column]),
        .w_in_last   (weight_last_link[row][column]),
        .w_out_data  (weight_link[row][column+1]),
        .w_out_valid (weight_valid_link[row][column+1]),
        .w_out_first (weight_first_link[row][column+1]),
        .w_out_last  (weight_last_link[row][column+1]),
        .a_in_data   (act_link[row][column]),
        .a_out_data  (act_link[row+1][column]),
        .d_in_data   (drain_link[row][column]),
        .d_in_valid  (drain_valid_link[row][column]),
        .d_out_data  (drain_link[row][column+1]),
        .d_out_valid (drain_valid_link[row][column+1])
      );
    end
  end

  // The east ends of the weight links, the south ends of the activation
  // links and the drain valids of all but the last row have no load.
  assign unused_ends = ^{weight_link, weight_valid_link, weight_first_link, weight_last_link,
                         act_link[ROWS], drain_valid_link[ROWS-2:0]};

  // RESULTS
  // The result valid drops with res_link_up, one cycle ahead of the rest of
  // the domain, because the receiver voids its credits once the link is down.
  stc_result_stage u_result_stage (
    .clk         (clk),
    .rst_n       (clk_rst_n[RESULT_RESET] & clk_rst_n_early),
    .drain_data  (drain_data),
    .drain_valid (drain_valid_link[ROWS-1][COLUMNS]),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // LINK AND PRUNING PORTS
  // The two flags sit on opposite edges of the core, so they are kept apart.
  (* keep *)
  always_ff @(posedge clk) begin
    res_link_up <= clk_up;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    prune_in_ready <= clk_up;
  end

  assign prune_taken = prune_in_valid & prune_in_ready;

  always_ff @(posedge clk) begin
    if (!clk_rst_n[PORT_RESET]) begin
      prune_valid_q <= 1'b0;
      prune_out_valid <= 1'b0;
    end else begin
      prune_valid_q <= prune_taken;
      prune_out_valid <= prune_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    prune_data_q <= prune_in_data;
    prune_out_data <= prune_result_data;
  end

  stc_prune u_prune (
    .clk       (clk),
    .rst_n     (clk_rst_n[PRUNE_RESET]),
    .in_valid  (prune_valid_q),
    .in_data   (prune_data_q),
    .out_valid (prune_result_valid),
    .out_data  (prune_result_data)
  );

  // SCAN
  // The top's own chains are stitched by the flow.
  assign scan_out[CORE_SCAN_CHAINS-1:ROWS*TILE_SCAN_CHAINS] = '0;
  assign unused_scan = ^scan_in[CORE_SCAN_CHAINS-1:ROWS*TILE_SCAN_CHAINS];

endmodule
