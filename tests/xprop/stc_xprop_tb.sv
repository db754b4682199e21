// Four-state reset testbench: the core's control outputs must be known once both resets act.
`timescale 1ns/10fs

module stc_xprop_tb;

  localparam real CLK_HALF_NS = 0.41665;
  localparam int RST_N_CYCLES = 16;       // clk cycles, the pin minimum
  localparam int ARESETN_CYCLES = 8;      // aclk cycles, the pin minimum
  localparam int RST_N_EFFECT = 6;        // clk cycles to take effect
  localparam int ARESETN_EFFECT = 4;      // aclk cycles to take effect
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 100;
  localparam int AXI_TIMEOUT = 64;        // aclk cycles for one handshake
  localparam int JOB_TIMEOUT = 400;       // clk cycles
  localparam int JOB_BEATS = 16;          // one block at K = 256
  localparam int JOB_RESULTS = 16;
  localparam int PRUNE_BLOCKS = 4;
  localparam int CONTROLS = 10;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] DEPTH = 12'h008;
  localparam logic [11:0] BLOCKS = 12'h00C;

  // DUT PORTS
  logic          clk;
  logic          rst_n;
  logic          aclk;
  logic          aresetn;
  logic          scan_en;
  logic          test_mode;
  logic [168:0]  scan_in;
  logic [168:0]  scan_out;
  logic          op_valid;
  logic          op_ready;
  logic [639:0]  op_weight;
  logic [1023:0] op_act;
  logic          res_valid;
  logic [127:0]  res_data;
  logic          res_credit;
  logic          res_link_up;
  logic          prune_in_valid;
  logic          prune_in_ready;
  logic [127:0]  prune_in_data;
  logic          prune_out_valid;
  logic [111:0]  prune_out_data;
  logic          s_axi_awvalid;
  logic          s_axi_awready;
  logic [11:0]   s_axi_awaddr;
  logic [2:0]    s_axi_awprot;
  logic          s_axi_wvalid;
  logic          s_axi_wready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_bvalid;
  logic          s_axi_bready;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_arvalid;
  logic          s_axi_arready;
  logic [11:0]   s_axi_araddr;
  logic [2:0]    s_axi_arprot;
  logic          s_axi_rvalid;
  logic          s_axi_rready;
  logic [31:0]   s_axi_rdata;
  logic [1:0]    s_axi_rresp;

  stc_core dut (.*);

  // CLOCKS
  // One process makes both, so every aclk rise lands on a clk rise.
  longint cycle = 0;
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(CLK_HALF_NS);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = ~aclk;
      #(CLK_HALF_NS);
      clk = 1'b0;
    end
  end

  // CONTROL OUTPUT MONITOR
  // Sampled in the middle of every clk cycle. Each bit is compared with X and Z
  // on its own, because $isunknown gave false hits in Icarus.
  string control_names [CONTROLS] = '{
    "op_ready", "prune_in_ready", "res_valid", "res_link_up", "prune_out_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"
  };
  logic [CONTROLS-1:0] controls;
  assign controls = {
    s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready,
    prune_out_valid, res_link_up, res_valid, prune_in_ready, op_ready
  };

  bit  monitor_on = 1'b0;
  int  samples = 0;
  int  unknown = 0;
  int  monitored_cycles = 0;

  always @(negedge clk) begin
    if (monitor_on) begin
      monitored_cycles = monitored_cycles + 1;
      for (int index = 0; index < CONTROLS; index++) begin
        samples = samples + 1;
        if (controls[index] === 1'bx || controls[index] === 1'bz) begin
          unknown = unknown + 1;
          if (unknown <= REPORT_LIMIT) begin
            $display("XPROP UNKNOWN %s at clk cycle %0d", control_names[index], cycle);
          end
        end
      end
    end
  end

  // A FAULT FOR THE SELF-TEST
  // With +spoil one control output is forced to X for a cycle after reset.
  bit spoil;
  initial spoil = $test$plusargs("spoil");

  // TRAFFIC COUNTERS
  int beats_taken = 0;
  int results_seen = 0;
  int prune_taken = 0;
  int prune_results = 0;
  always @(posedge clk) begin
    if (op_valid === 1'b1 && op_ready === 1'b1) beats_taken = beats_taken + 1;
    if (prune_in_valid === 1'b1 && prune_in_ready === 1'b1) prune_taken = prune_taken + 1;
    if (res_valid === 1'b1) results_seen = results_seen + 1;
    if (prune_out_valid === 1'b1) prune_results = prune_results + 1;
  end

  task automatic error(input string reason);
    $display("XPROP ERROR %s (clk cycle %0d)", reason, cycle);
    $finish;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // AXI
  // Inputs change on a clk falling edge inside an aclk high phase.
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    @(negedge clk);
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response_taken = 1'b0;
    waited = 0;
    while (!response_taken) begin
      @(posedge aclk);
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_taken = 1'b1;
      if (address_taken && data_taken && s_axi_bvalid === 1'b1) response_taken = 1'b1;
      @(negedge clk);
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) error($sformatf("no write response at 0x%03h", addr));
    end
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    bit address_taken;
    bit data_taken;
    @(negedge clk);
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!data_taken) begin
      @(posedge aclk);
      if (s_axi_arvalid && s_axi_arready === 1'b1) address_taken = 1'b1;
      if (address_taken && s_axi_rvalid === 1'b1) begin
        data_taken = 1'b1;
        data = s_axi_rdata;
      end
      @(negedge clk);
      if (address_taken) s_axi_arvalid = 1'b0;
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) error($sformatf("no read data at 0x%03h", addr));
    end
    s_axi_rready = 1'b0;
  endtask

  // STIMULUS
  logic [31:0] status;
  int waited;

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    op_valid = 1'b0;
    op_weight = '0;
    op_act = '0;
    res_credit = 1'b0;
    prune_in_valid = 1'b0;
    prune_in_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;

    // Both resets low from power-up, for their minimum lengths. Checking
    // starts once both are in effect, since reset must already hold the
    // outputs low.
    wait_clk(2 * ARESETN_EFFECT > RST_N_EFFECT ? 2 * ARESETN_EFFECT : RST_N_EFFECT);
    monitor_on = 1'b1;
    wait_clk(RST_N_CYCLES - (2 * ARESETN_EFFECT > RST_N_EFFECT ? 2 * ARESETN_EFFECT : RST_N_EFFECT));
    if (RST_N_CYCLES != 2 * ARESETN_CYCLES) error("reset lengths differ");
    @(posedge aclk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    // IDLE
    wait_clk(IDLE_CYCLES);
    if (spoil) begin
      force dut.op_ready = 1'bx;
      wait_clk(1);
      release dut.op_ready;
    end

    // SHORT JOB
    // Credits first, so that the block's last beat is not held back.
    res_credit = 1'b1;
    wait_clk(2 * JOB_RESULTS);
    res_credit = 1'b0;
    axi_write(DEPTH, 32'd256);
    axi_write(BLOCKS, 32'd1);
    axi_write(CONTROL, 32'h1);

    for (int index = 0; index < 80; index++) op_weight[8*index +: 8] = 8'h38;
    for (int index = 0; index < 128; index++) op_act[8*index +: 8] = 8'h40;
    op_valid = 1'b1;
    prune_in_data = {16{8'h3C}};
    prune_in_valid = 1'b1;
    waited = 0;
    while (beats_taken < JOB_BEATS) begin
      wait_clk(1);
      if (prune_taken >= PRUNE_BLOCKS) prune_in_valid = 1'b0;
      waited = waited + 1;
      if (waited > JOB_TIMEOUT) error($sformatf("only %0d operand beats taken", beats_taken));
    end
    op_valid = 1'b0;
    prune_in_valid = 1'b0;

    waited = 0;
    while (results_seen < JOB_RESULTS) begin
      wait_clk(1);
      waited = waited + 1;
      if (waited > JOB_TIMEOUT) error($sformatf("only %0d result beats sent", results_seen));
    end
    axi_read(STATUS, status);
    if (status[1:0] !== 2'b10) error($sformatf("STATUS reads 0x%08h after the job", status));

    wait_clk(TAIL_CYCLES);
    monitor_on = 1'b0;
    if (prune_results != PRUNE_BLOCKS) error($sformatf("%0d pruning results for %0d blocks", prune_results, PRUNE_BLOCKS));
    $display("XPROP RESULT cycles=%0d samples=%0d unknown=%0d beats=%0d results=%0d prune=%0d",
             monitored_cycles, samples, unknown, beats_taken, results_seen, prune_results);
    $finish;
  end

endmodule
