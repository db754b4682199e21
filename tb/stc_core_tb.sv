// Self-checking top-level testbench of the sparse tensor core.
module stc_core_tb;

  // REGISTER MAP
  localparam logic [11:0] CONTROL      = 12'h000;
  localparam logic [11:0] STATUS       = 12'h004;
  localparam logic [11:0] DEPTH        = 12'h008;
  localparam logic [11:0] BLOCKS       = 12'h00C;
  localparam logic [11:0] BEAT_COUNT   = 12'h010;
  localparam logic [11:0] BLOCK_COUNT  = 12'h014;
  localparam logic [11:0] RESULT_COUNT = 12'h018;
  localparam logic [11:0] STALL_COUNT  = 12'h01C;
  localparam logic [11:0] PRUNE_COUNT  = 12'h020;
  localparam logic [11:0] CREDITS      = 12'h024;
  localparam logic [11:0] ID           = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h5354_4304;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] CLEAR = 32'h2;

  // VECTOR FILES
  localparam logic [31:0] HEADER_TAG = 32'h5354_4331;
  localparam logic [15:0] LINE_TAG = 16'hA5C3;
  localparam int MAX_BEATS = 512;
  localparam int MAX_RESULTS = 512;
  localparam int MAX_PRUNE = 4096;

  localparam int AXI_TIMEOUT = 200;       // aclk cycles for one handshake
  localparam int RESULT_LATENCY = 40;
  localparam int PRUNE_LATENCY = 9;

  // DUT PORTS
  logic          clk = 1'b0;
  logic          rst_n;
  logic          aclk = 1'b0;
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

  string test_name;
  int seed;
  bit scramble = 1'b0;                    // drive random inputs before the first reset
  logic [63:0] start_probe;               // never written, so it holds the simulator's start value

  // CLOCKS
  // Both clocks come from one process, so every aclk rise lands on a clk rise.
  real period_ns;
  longint cycle;                          // rising clk edges so far
  longint acycle;                         // rising aclk edges so far

  // The caller runs on until its next wait, so only the first failure is printed.
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s (test %s, clk cycle %0d)", reason, test_name, cycle);
    failed = 1'b1;
    $finish;
  endtask

  initial begin
    period_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    acycle = 0;
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      if (!aclk) acycle = acycle + 1;
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Returns at the clk falling edge in the middle of an aclk high phase.
  task automatic aclk_drive_point();
    @(posedge aclk);
    @(negedge clk);
  endtask

  // RESET TRACKING
  int  rst_n_low;                         // clk edges with the pin low
  int  rst_n_high;
  int  aresetn_low;                       // aclk edges with the pin low
  int  aresetn_high;
  bit  core_armed = 1'b0;                 // the clk domain has been in reset
  bit  axi_armed = 1'b0;
  bit  core_in_reset;
  bit  axi_in_reset;
  bit  core_out_of_reset;

  always @(posedge clk) begin
    if (rst_n) begin
      rst_n_high = rst_n_high + 1;
      rst_n_low = 0;
    end else begin
      rst_n_low = rst_n_low + 1;
      rst_n_high = 0;
    end
    core_in_reset = rst_n_low >= 7;
    if (core_in_reset) core_armed = 1'b1;
    core_out_of_reset = core_armed && rst_n_high >= 8;
  end

  always @(posedge aclk) begin
    if (aresetn) begin
      aresetn_high = aresetn_high + 1;
      aresetn_low = 0;
    end else begin
      aresetn_low = aresetn_low + 1;
      aresetn_high = 0;
    end
    axi_in_reset = aresetn_low >= 5;
    if (axi_in_reset) axi_armed = 1'b1;
  end

  // Ports held by a reset in effect, sampled before every clk edge.
  always @(posedge clk) begin
    if (core_in_reset) begin
      if (op_ready) fail("op_ready high during rst_n");
      if (prune_in_ready) fail("prune_in_ready high during rst_n");
      if (res_valid) fail("res_valid high during rst_n");
      if (prune_out_valid) fail("prune_out_valid high during rst_n");
      if (res_link_up) fail("res_link_up high during rst_n");
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("AXI ready high during rst_n");
    end
    if (axi_in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("AXI ready high during aresetn");
      if (s_axi_bvalid || s_axi_rvalid) fail("AXI response valid during aresetn");
      if (op_ready) fail("op_ready high during aresetn");
    end
    if (core_out_of_reset) begin
      if (!res_link_up) fail("res_link_up low outside rst_n");
      if (!prune_in_ready) fail("prune_in_ready low outside rst_n");
    end
  end

  // VECTORS
  logic [63:0]   header_mem [0:0];
  logic [1695:0] ops_mem [0:MAX_BEATS-1];
  logic [159:0]  res_mem [0:MAX_RESULTS-1];
  logic [271:0]  prune_mem [0:MAX_PRUNE-1];
  string case_name;
  int case_depth;
  int case_blocks;
  int prune_total;

  task automatic load_case(input string name);
    int beats;
    for (int index = 0; index < MAX_BEATS; index++) ops_mem[index] = '0;
    for (int index = 0; index < MAX_RESULTS; index++) res_mem[index] = '0;
    header_mem[0] = '0;
    $readmemh({"tests/cases/", name, ".hdr"}, header_mem);
    if (header_mem[0][63:32] != HEADER_TAG) fail({"missing or bad header of case ", name});
    case_name = name;
    case_depth = int'(header_mem[0][31:16]);
    case_blocks = int'(header_mem[0][15:0]);
    beats = case_depth / 16 * case_blocks;
    if (beats > MAX_BEATS || 16 * case_blocks > MAX_RESULTS) fail({"case too large: ", name});
    $readmemh({"tests/cases/", name, ".ops"}, ops_mem, 0, beats - 1);
    $readmemh({"tests/cases/", name, ".res"}, res_mem, 0, 16 * case_blocks - 1);
    for (int index = 0; index < beats; index++) begin
      if (ops_mem[index][1695:1664] != {LINE_TAG, 16'(index)}) fail($sformatf("operand line %0d of %s missing", index, name));
    end
    for (int index = 0; index < 16 * case_blocks; index++) begin
      if (res_mem[index][159:128] != {LINE_TAG, 16'(index)}) fail($sformatf("result line %0d of %s missing", index, name));
    end
  endtask

  task automatic load_prune();
    for (int index = 0; index < MAX_PRUNE; index++) prune_mem[index] = '0;
    $readmemh("tests/cases/prune.hex", prune_mem);
    prune_total = 0;
    while (prune_total < MAX_PRUNE && prune_mem[prune_total][271:240] == {LINE_TAG, 16'(prune_total)}) begin
      prune_total = prune_total + 1;
    end
    if (prune_total < 100) fail("pruning vectors missing");
  endtask

  // REGISTER SHADOW
  // Follows every AXI write that the slave takes and the jobs it starts.
  logic [31:0] shadow_depth;
  logic [31:0] shadow_blocks;
  bit  job_running;                       // BUSY as software should see it
  bit  done_expected;
  bit  error_expected;
  int  job_beats_left;                    // beats the running job still needs
  int  job_results_left;
  int  starts_taken;
  int  clears_taken;
  longint write_taken_acycle;
  longint read_taken_acycle;
  bit  read_while_busy;                   // a block of results was still due when the read was taken

  // bench counters since the last clear
  int  count_beats;
  int  count_blocks;
  int  count_results;
  int  count_stalls;
  int  stall_slack;                       // stalls the core may count as a job starts
  int  count_prune;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] value;
    value = old;
    for (int lane = 0; lane < 4; lane++) begin
      if (strb[lane]) value[8*lane +: 8] = data[8*lane +: 8];
    end
    return value;
  endfunction

  function automatic bit mapped(input logic [11:0] addr);
    return addr[11:2] <= ID[11:2];
  endfunction

  function automatic bit writable(input logic [11:0] addr);
    return addr[11:2] == CONTROL[11:2] || addr[11:2] == DEPTH[11:2] || addr[11:2] == BLOCKS[11:2];
  endfunction

  task automatic clear_bench_counters();
    count_beats = 0;
    count_blocks = 0;
    count_results = 0;
    count_stalls = 0;
    stall_slack = 0;
    count_prune = 0;
  endtask

  task automatic take_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int depth;
    write_taken_acycle = acycle;
    case (addr[11:2])
      CONTROL[11:2]: begin
        if (strb[0] && data[1]) begin
          clears_taken = clears_taken + 1;
          error_expected = 1'b0;
          clear_bench_counters();
        end
        if (strb[0] && data[0]) begin
          starts_taken = starts_taken + 1;
          depth = int'(shadow_depth);
          if (job_running || depth < 256 || depth > 4096 || shadow_blocks == 0) begin
            error_expected = 1'b1;
          end else begin
            job_running = 1'b1;
            done_expected = 1'b0;
            job_beats_left = depth / 16 * int'(shadow_blocks);
            job_results_left = 16 * int'(shadow_blocks);
          end
        end
      end
      DEPTH[11:2]: shadow_depth = merge(shadow_depth, data, strb) & 32'h0000_1FF0;
      BLOCKS[11:2]: shadow_blocks = merge(shadow_blocks, data, strb) & 32'h0000_FFFF;
      default: ;
    endcase
  endtask

  task automatic core_reset_shadow();
    job_running = 1'b0;
    done_expected = 1'b0;
    error_expected = 1'b0;
    job_beats_left = 0;
    job_results_left = 0;
    clear_bench_counters();
  endtask

  // AXI MONITOR
  bit aw_held;
  bit w_held;
  logic [11:0] aw_held_addr;
  logic [31:0] w_held_data;
  logic [3:0] w_held_strb;
  int b_owed;
  int r_owed;
  bit b_waiting;
  bit r_waiting;
  logic [33:0] r_waiting_word;

  always @(posedge aclk) begin
    if (axi_in_reset) begin
      aw_held = 1'b0;
      w_held = 1'b0;
      b_owed = 0;
      r_owed = 0;
      shadow_depth = 32'd256;
      shadow_blocks = 32'd1;
    end else if (axi_armed) begin
      if (b_waiting && !s_axi_bvalid && aresetn) fail("write response withdrawn before it was accepted");
      if (r_waiting && !s_axi_rvalid && aresetn) fail("read response withdrawn before it was accepted");
      if (r_waiting && s_axi_rvalid && {s_axi_rresp, s_axi_rdata} != r_waiting_word) fail("read response changed while waiting");
      if (s_axi_bvalid && b_owed == 0) fail("write response with no write taken");
      if (s_axi_rvalid && r_owed == 0) fail("read response with no read taken");
      if (s_axi_bvalid && s_axi_bready) b_owed = b_owed - 1;
      if (s_axi_rvalid && s_axi_rready) r_owed = r_owed - 1;
      b_waiting = s_axi_bvalid && !s_axi_bready;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_waiting_word = {s_axi_rresp, s_axi_rdata};
      if (s_axi_awvalid && s_axi_awready) begin
        if (aw_held) fail("second write address taken before its data");
        aw_held = 1'b1;
        aw_held_addr = s_axi_awaddr;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        if (w_held) fail("second write data taken before its address");
        w_held = 1'b1;
        w_held_data = s_axi_wdata;
        w_held_strb = s_axi_wstrb;
      end
      if (aw_held && w_held) begin
        if (b_owed != 0) fail("write taken before the previous response was accepted");
        aw_held = 1'b0;
        w_held = 1'b0;
        b_owed = b_owed + 1;
        take_write(aw_held_addr, w_held_data, w_held_strb);
      end
      if (s_axi_arvalid && s_axi_arready) begin
        if (r_owed != 0) fail("read taken before the previous data was accepted");
        r_owed = r_owed + 1;
        read_taken_acycle = acycle;
        read_while_busy = job_running && op_seen_ready && job_results_left >= 16 && rst_n_low == 0;
      end
    end
    if (!aresetn) begin
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end
  end

  // AXI MASTER
  int axi_response_delay;                 // aclk cycles before bready or rready rises

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // Returns done = 0 when aresetn falls before the response is accepted.
  task automatic axi_write_raw(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               output logic [1:0] resp, output bit done);
    bit address_done;
    bit data_done;
    int waited;
    done = 1'b0;
    resp = 2'bxx;
    address_done = 1'b0;
    data_done = 1'b0;
    aclk_drive_point();
    if (!aresetn) return;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_awprot = 3'($urandom);
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) data_done = 1'b1;
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      if (!aresetn) begin
        axi_idle();
        return;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) fail($sformatf("write to 0x%03h not taken", addr));
    end
    s_axi_awaddr = 12'($urandom);
    s_axi_wdata = $urandom;
    repeat (axi_response_delay) aclk_drive_point();
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_bvalid && s_axi_bready) begin
        resp = s_axi_bresp;
        break;
      end
      @(negedge clk);
      if (!aresetn) begin
        axi_idle();
        return;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) fail($sformatf("no response to the write to 0x%03h", addr));
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
    done = 1'b1;
  endtask

  task automatic axi_read_raw(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                              output bit done);
    int waited;
    done = 1'b0;
    data = 'x;
    resp = 2'bxx;
    aclk_drive_point();
    if (!aresetn) return;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    s_axi_arprot = 3'($urandom);
    waited = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_arvalid && s_axi_arready) break;
      @(negedge clk);
      if (!aresetn) begin
        axi_idle();
        return;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) fail($sformatf("read of 0x%03h not taken", addr));
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'($urandom);
    if (!aresetn) begin
      axi_idle();
      return;
    end
    repeat (axi_response_delay) aclk_drive_point();
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        break;
      end
      @(negedge clk);
      if (!aresetn) begin
        axi_idle();
        return;
      end
      waited = waited + 1;
      if (waited > AXI_TIMEOUT) fail($sformatf("no data for the read of 0x%03h", addr));
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
    done = 1'b1;
  endtask

  task automatic write_strobed(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    logic [1:0] resp;
    bit done;
    axi_write_raw(addr, data, strb, resp, done);
    if (!done) fail($sformatf("write to 0x%03h cut by aresetn", addr));
    if (resp != (writable(addr) ? OKAY : SLVERR)) fail($sformatf("write to 0x%03h answered %0d", addr, resp));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    write_strobed(addr, data, 4'hF);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_read_raw(addr, data, resp, done);
    if (!done) fail($sformatf("read of 0x%03h cut by aresetn", addr));
    if (resp != (mapped(addr) ? OKAY : SLVERR)) fail($sformatf("read of 0x%03h answered %0d", addr, resp));
    if (!mapped(addr) && data != 0) fail($sformatf("read of unmapped 0x%03h returned 0x%08h", addr, data));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  task automatic expect_counters(input string what);
    logic [31:0] stalls;
    expect_reg(BEAT_COUNT, 32'(count_beats), {what, ", BEAT_COUNT"});
    expect_reg(BLOCK_COUNT, 32'(count_blocks), {what, ", BLOCK_COUNT"});
    expect_reg(RESULT_COUNT, 32'(count_results), {what, ", RESULT_COUNT"});
    reg_read(STALL_COUNT, stalls);
    if (stalls < 32'(count_stalls) || stalls > 32'(count_stalls + stall_slack)) begin
      fail($sformatf("%s, STALL_COUNT reads %0d, expected %0d to %0d", what, stalls, count_stalls, count_stalls + stall_slack));
    end
    expect_reg(PRUNE_COUNT, 32'(count_prune), {what, ", PRUNE_COUNT"});
  endtask

  task automatic expect_status(input string what);
    expect_reg(STATUS, {29'd0, error_expected, done_expected, job_running}, what);
  endtask

  // OPERAND DRIVER
  bit  op_enable = 1'b0;
  bit  op_wait_ready;                     // hold op_valid low until op_ready was seen
  bit  op_seen_ready;
  int  op_first;                          // first beat of the job in ops_mem
  int  op_count;
  int  op_taken;
  int  op_per_block;
  int  op_block0;                         // first block of the job in res_mem
  int  op_bubble_percent;
  bit  op_bubble_edges;                   // idle cycles before the first, middle and last beat of a block
  int  op_gap_left;
  int  op_gap_index;
  longint op_first_edge;
  longint op_last_edge;
  int  last_beat_stalls;                  // cycles op_ready was low on an offered last beat

  function automatic int bubbles_before(input int index);
    int position;
    position = index % op_per_block;
    if (op_bubble_edges) begin
      if (position == 0 || position == op_per_block / 2 || position == op_per_block - 1) return 1 + index % 3;
    end
    if (op_bubble_percent > 0 && int'($urandom % 100) < op_bubble_percent) return 1 + int'($urandom % 3);
    return 0;
  endfunction

  always @(negedge clk) begin
    if (scramble) begin
      op_valid = 1'($urandom);
      op_weight = {20{$urandom}};
      op_act = {32{$urandom}};
    end else if (op_enable && op_taken < op_count && (op_seen_ready || !op_wait_ready)) begin
      if (op_gap_index != op_taken) begin
        op_gap_index = op_taken;
        op_gap_left = bubbles_before(op_taken);
      end
      if (op_gap_left > 0) begin
        op_gap_left = op_gap_left - 1;
        op_valid = 1'b0;
        op_weight = {20{$urandom}};
      end else begin
        op_valid = 1'b1;
        {op_weight, op_act} = ops_mem[(op_first + op_taken) % (case_blocks * op_per_block)][1663:0];
      end
    end else begin
      op_valid = 1'b0;
    end
  end

  // A job longer than its case wraps round to the case's first block.
  task automatic configure_job(input int first_block, input int blocks);
    op_per_block = case_depth / 16;
    op_first = first_block * op_per_block;
    op_block0 = first_block;
    op_count = blocks * op_per_block;
    op_taken = 0;
    op_gap_index = -1;
    op_seen_ready = 1'b0;
  endtask

  // RESULT RECEIVER
  typedef struct {
    logic [127:0] data;
    int block;
    int beat;
    longint last_edge;
  } result_t;

  result_t expected[$];
  longint rx_free_at[$];
  int  rx_depth;
  int  rx_free_delay;                     // clk cycles from a beat to its entry being freed
  int  rx_credit_gap;                     // idle cycles after each credit
  int  rx_outstanding;                    // credits granted and not used
  int  rx_occupancy;
  int  rx_gap_left;
  longint res_last_edge;
  int  latency_last;                      // from the last operand beat to the first result beat

  always @(negedge clk) begin
    res_credit = scramble ? 1'($urandom) : 1'b0;
    if (core_armed && res_link_up) begin
      if (rx_gap_left > 0) begin
        rx_gap_left = rx_gap_left - 1;
      end else if (rx_depth - rx_occupancy - rx_outstanding > 0) begin
        res_credit = 1'b1;
        rx_gap_left = rx_credit_gap;
      end
    end
  end

  task automatic check_result();
    result_t item;
    if (expected.size() == 0) fail("result beat with no result due");
    item = expected.pop_front();
    if (res_data !== item.data) begin
      fail($sformatf("block %0d result beat %0d is %032h, expected %032h", item.block, item.beat, res_data, item.data));
    end
    if (item.beat == 0) begin
      latency_last = int'(cycle - item.last_edge);
      if (latency_last > RESULT_LATENCY) fail($sformatf("block %0d first result %0d cycles after its last beat", item.block, latency_last));
    end else if (cycle != res_last_edge + 1) begin
      fail($sformatf("block %0d result beat %0d not in the cycle after the previous one", item.block, item.beat));
    end
    res_last_edge = cycle;
    count_results = count_results + 1;
    if (item.beat == 15) count_blocks = count_blocks + 1;
    if (job_results_left <= 0) fail("result beat beyond the job");
    job_results_left = job_results_left - 1;
    if (job_results_left == 0) begin
      job_running = 1'b0;
      done_expected = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (core_armed) begin
      if (!res_link_up) begin
        if (res_valid) fail("result beat while res_link_up is low");
        rx_outstanding = 0;
        rx_occupancy = 0;
        rx_free_at.delete();
        expected.delete();
        core_reset_shadow();
      end else begin
        if (res_credit) rx_outstanding = rx_outstanding + 1;
        if (res_valid) begin
          if (rx_outstanding == 0) fail("result beat without a credit");
          rx_outstanding = rx_outstanding - 1;
          rx_occupancy = rx_occupancy + 1;
          rx_free_at.push_back(cycle + longint'(rx_free_delay));
          check_result();
        end
        while (rx_free_at.size() > 0 && rx_free_at[0] <= cycle) begin
          void'(rx_free_at.pop_front());
          rx_occupancy = rx_occupancy - 1;
        end
        if (rx_outstanding > 255) fail("receiver granted more than 255 credits");
      end
    end
  end

  // OPERAND MONITOR
  always @(posedge clk) begin
    if (core_armed) begin
      if (op_ready) begin
        op_seen_ready = 1'b1;
        if (job_beats_left == 0 && rst_n_low == 0) fail("op_ready high with no job needing beats");
      end
      if (op_valid && !op_ready) begin
        if (op_seen_ready) begin
          count_stalls = count_stalls + 1;
        end else if (job_beats_left > 0) begin
          stall_slack = stall_slack + 1;
        end
        if ((op_taken + 1) % op_per_block == 0) last_beat_stalls = last_beat_stalls + 1;
      end
      if (op_valid && op_ready) begin
        if (op_taken == 0) op_first_edge = cycle;
        op_last_edge = cycle;
        op_taken = op_taken + 1;
        count_beats = count_beats + 1;
        if (job_beats_left > 0) job_beats_left = job_beats_left - 1;
        if (op_taken % op_per_block == 0) begin
          int block;
          result_t item;
          block = (op_block0 + op_taken / op_per_block - 1) % case_blocks;
          if (rx_outstanding - expected.size() < 16) fail($sformatf("last beat of block %0d taken with %0d free credits", block, rx_outstanding - expected.size()));
          for (int beat = 0; beat < 16; beat++) begin
            item.data = res_mem[16 * block + beat][127:0];
            item.block = block;
            item.beat = beat;
            item.last_edge = cycle;
            expected.push_back(item);
          end
        end
      end
    end
  end

  task automatic wait_credits_granted();
    int waited;
    waited = 0;
    while (rx_outstanding + rx_occupancy < rx_depth) begin
      wait_clk(1);
      waited = waited + 1;
      if (waited > 4 * rx_depth + 100) fail("receiver credits not taken up");
    end
  endtask

  // PRUNING DRIVER AND CHECKER
  typedef struct {
    logic [111:0] data;
    int index;
    longint due;
  } prune_t;

  prune_t prune_due[$];
  bit  prune_enable = 1'b0;
  int  prune_next;                        // next block offered, wrapping over prune_mem
  int  prune_limit;                       // blocks to take before the driver stops
  int  prune_taken;
  int  prune_gap_percent;
  bit  prune_window;                      // rst_n pin low: outputs may vanish

  always @(negedge clk) begin
    if (scramble) begin
      prune_in_valid = 1'($urandom);
      prune_in_data = {4{$urandom}};
    end else if (prune_enable && prune_taken < prune_limit && !(prune_gap_percent > 0 && int'($urandom % 100) < prune_gap_percent)) begin
      prune_in_valid = 1'b1;
      prune_in_data = prune_mem[prune_next % prune_total][127:0];
    end else begin
      prune_in_valid = 1'b0;
      prune_in_data = {4{$urandom}};
    end
  end

  always @(posedge clk) begin
    if (core_armed) begin
      if (!rst_n) prune_window = 1'b1;
      if (prune_due.size() > 0 && prune_due[0].due == cycle) begin
        if (prune_out_valid) begin
          if (prune_out_data !== prune_due[0].data) begin
            fail($sformatf("pruning block %0d gives %028h, expected %028h", prune_due[0].index, prune_out_data, prune_due[0].data));
          end
        end else if (!prune_window) begin
          fail($sformatf("pruning block %0d not sent 9 cycles after it was taken", prune_due[0].index));
        end
        void'(prune_due.pop_front());
      end else if (prune_out_valid) begin
        fail("pruning result with no block due");
      end
      if (prune_window && rst_n) begin
        prune_window = 1'b0;
        prune_due.delete();
      end
      if (prune_in_valid && prune_in_ready) begin
        prune_t item;
        item.data = prune_mem[prune_next % prune_total][239:128];
        item.index = prune_next % prune_total;
        item.due = cycle + PRUNE_LATENCY;
        prune_due.push_back(item);
        prune_next = prune_next + 1;
        prune_taken = prune_taken + 1;
        count_prune = count_prune + 1;
      end
    end
  end

  task automatic run_prune(input int blocks, input int gap_percent);
    prune_limit = prune_taken + blocks;
    prune_gap_percent = gap_percent;
    prune_enable = 1'b1;
  endtask

  task automatic wait_prune_done();
    int waited;
    int limit;
    waited = 0;
    limit = 20 * (prune_limit - prune_taken) + 200;
    while (prune_taken < prune_limit || prune_due.size() > 0) begin
      wait_clk(1);
      waited = waited + 1;
      if (waited > limit) fail($sformatf("pruning unit took %0d of %0d blocks, %0d results due", prune_taken, prune_limit, prune_due.size()));
    end
    prune_enable = 1'b0;
  endtask

  // JOBS
  task automatic start_job(input int first_block, input int blocks);
    reg_write(DEPTH, 32'(case_depth));
    reg_write(BLOCKS, 32'(blocks));
    configure_job(first_block, blocks);
    op_enable = 1'b1;
    reg_write(CONTROL, START);
  endtask

  task automatic wait_job(input string what);
    int waited;
    int limit;
    logic [31:0] status;
    longint started;
    started = cycle;
    limit = 400 + 8 * op_count * (1 + rx_credit_gap) + 40 * rx_free_delay * op_count / op_per_block;

    // STATUS is polled while the job runs and must show BUSY alone.
    while (op_taken < op_count || job_results_left > 0 || expected.size() > 0) begin
      if (job_results_left >= 32) begin
        reg_read(STATUS, status);
        if (read_while_busy && status[1:0] != 2'b01) fail($sformatf("%s: STATUS reads 0x%08h while results are due", what, status));
      end else begin
        wait_clk(1);
      end
      if (cycle - started > longint'(limit)) begin
        fail($sformatf("%s: %0d of %0d beats taken, %0d result beats missing", what, op_taken, op_count, expected.size() + job_results_left));
      end
    end
    op_enable = 1'b0;
    waited = 0;
    forever begin
      reg_read(STATUS, status);
      if (status[1:0] == 2'b10) break;
      waited = waited + 1;
      if (waited > 10) fail($sformatf("%s: STATUS stays 0x%08h after the last result", what, status));
    end
    if (status[2] != error_expected) fail($sformatf("%s: ERROR is %0d", what, status[2]));
  endtask

  task automatic run_job(input int first_block, input int blocks, input string what);
    start_job(first_block, blocks);
    wait_job(what);
  endtask

  // RESETS
  task automatic pulse_rst_n(input int cycles);
    rst_n = 1'b0;
    op_enable = 1'b0;
    wait_clk(cycles);
    rst_n = 1'b1;
  endtask

  task automatic pulse_aresetn(input int cycles);
    aresetn = 1'b0;
    repeat (cycles) aclk_drive_point();
    aresetn = 1'b1;
  endtask

  // Both pins fall together at a clk falling edge and rise 16 clk cycles later.
  task automatic pulse_both();
    rst_n = 1'b0;
    aresetn = 1'b0;
    op_enable = 1'b0;
    wait_clk(16);
    rst_n = 1'b1;
    aresetn = 1'b1;
  endtask

  // Random inputs, then every input idle
  task automatic scramble_inputs(input int cycles);
    scramble = 1'b1;
    for (int index = 0; index < cycles; index++) begin
      @(negedge clk);
      s_axi_awvalid = 1'($urandom);
      s_axi_awaddr = 12'($urandom % 48);
      s_axi_wvalid = 1'($urandom);
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
      s_axi_bready = 1'($urandom);
      s_axi_arvalid = 1'($urandom);
      s_axi_araddr = 12'($urandom % 48);
      s_axi_rready = 1'($urandom);
    end
    @(negedge clk);
    scramble = 1'b0;
    axi_idle();
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!core_out_of_reset) begin
      wait_clk(1);
      waited = waited + 1;
      if (waited > 40) fail("res_link_up did not rise after rst_n");
    end
  endtask

  // Confirms that no job runs: op_ready must stay low, which the monitor checks.
  task automatic expect_no_job(input string what);
    wait_clk(60);
    if (job_running) fail({what, ": a job started"});
    expect_status(what);
  endtask

  // INITIAL STATE
  task automatic initialise();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    op_valid = 1'b0;
    op_weight = '0;
    op_act = '0;
    res_credit = 1'b0;
    prune_in_valid = 1'b0;
    prune_in_data = '0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    axi_idle();
    rst_n_low = 0;
    rst_n_high = 0;
    aresetn_low = 0;
    aresetn_high = 0;
    core_armed = 1'b0;
    axi_armed = 1'b0;
    core_in_reset = 1'b0;
    axi_in_reset = 1'b0;
    core_out_of_reset = 1'b0;
    scramble = 1'b0;
    shadow_depth = 32'd256;
    shadow_blocks = 32'd1;
    starts_taken = 0;
    clears_taken = 0;
    write_taken_acycle = 0;
    read_taken_acycle = 0;
    read_while_busy = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    aw_held_addr = '0;
    w_held_data = '0;
    w_held_strb = '0;
    b_owed = 0;
    r_owed = 0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    r_waiting_word = '0;
    axi_response_delay = 0;
    core_reset_shadow();
    op_enable = 1'b0;
    op_wait_ready = 1'b1;
    op_seen_ready = 1'b0;
    op_first = 0;
    op_count = 0;
    op_taken = 0;
    op_per_block = 16;
    op_block0 = 0;
    op_bubble_percent = 0;
    op_bubble_edges = 1'b0;
    op_gap_left = 0;
    op_gap_index = -1;
    op_first_edge = 0;
    op_last_edge = 0;
    last_beat_stalls = 0;
    expected.delete();
    rx_free_at.delete();
    rx_depth = 64;
    rx_free_delay = 2;
    rx_credit_gap = 0;
    rx_outstanding = 0;
    rx_occupancy = 0;
    rx_gap_left = 0;
    res_last_edge = 0;
    latency_last = 0;
    prune_due.delete();
    prune_enable = 1'b0;
    prune_next = 0;
    prune_limit = 0;
    prune_taken = 0;
    prune_gap_percent = 0;
    prune_window = 1'b0;
    case_depth = 256;
    case_blocks = 0;
    prune_total = 1;
  endtask

  // Both resets from time zero, longer than their minimum lengths.
  task automatic power_on_reset();
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_clk(24);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_link_up();
  endtask

  // The receiver grants credits as soon as the link is up, so its size is set before reset.
  task automatic setup_receiver();
    case (test_name)
      "stalls": begin
        rx_depth = 16;
        rx_free_delay = 12;
        rx_credit_gap = 2;
      end
      "registers": begin
        rx_depth = 24;
        rx_free_delay = 10;
        rx_credit_gap = 1;
      end
      "random": begin
        rx_depth = 16 + int'($urandom % 200);
        rx_free_delay = 1 + int'($urandom % 30);
        rx_credit_gap = int'($urandom % 3);
      end
      default: ;
    endcase
  endtask

  // TESTS
  task automatic test_workload();
    int macs;
    load_case("workload");
    wait_credits_granted();
    run_job(0, case_blocks, "workload");
    macs = int'(64'd1024 * 64'(op_taken) / 64'(op_last_edge - op_first_edge + 1));
    $display("FIGURE dense_macs_per_cycle %0d", macs);
    $display("workload: %0d beats in %0d cycles", op_taken, op_last_edge - op_first_edge + 1);
    expect_counters("after the workload");
    expect_status("after the workload");
  endtask

  task automatic test_depth();
    load_case("deep");
    wait_credits_granted();
    run_job(0, 1, "K = 4096");
    load_case("odd");
    run_job(0, 3, "K = 272");
    load_case("workload");
    run_job(4, 2, "K = 256");
    load_case("deep");
    op_bubble_percent = 10;
    run_job(0, 1, "K = 4096 with bubbles");
    expect_counters("after the depth jobs");
  endtask

  task automatic test_stalls();
    // Depth 16 with slow credits: op_ready must wait at every last beat.
    load_case("workload");
    wait_credits_granted();
    op_bubble_percent = 15;
    run_job(0, 6, "small receiver");
    if (last_beat_stalls == 0) fail("op_ready never held back a last beat");
    $display("stalls: op_ready held back %0d cycles at last beats", last_beat_stalls);

    rx_depth = 40;
    rx_free_delay = 30;
    rx_credit_gap = 0;
    op_bubble_percent = 0;
    op_bubble_edges = 1'b1;
    load_case("random_a");
    run_job(0, 4, "bubbles at first, middle and last beats");

    rx_depth = 64;
    rx_free_delay = 1;
    op_bubble_percent = 30;
    op_bubble_edges = 1'b1;
    load_case("odd");
    run_job(0, 3, "random bubbles");

    // LONG JOB
    op_bubble_percent = 5;
    op_bubble_edges = 1'b0;
    load_case("workload");
    run_job(3, 70, "70 blocks");
    expect_counters("after the stall jobs");
  endtask

  task automatic test_extremes();
    load_case("extremes");
    wait_credits_granted();
    run_job(0, case_blocks, "operand extremes");
    load_case("random_b");
    run_job(0, case_blocks, "random codes");
    load_case("extremes");
    for (int block = 0; block < 8; block++) begin
      run_job(block, 1, $sformatf("extremes block %0d alone", block));
    end
    load_case("nan");
    run_job(0, case_blocks, "NaN at each operand position of a tile");
  endtask

  task automatic test_prune();
    load_prune();
    run_prune(prune_total, 0);
    wait_prune_done();
    run_prune(prune_total, 40);
    wait_prune_done();
    run_prune(3 * prune_total, 5);
    load_case("workload");
    run_job(0, 4, "operands beside the pruning unit");
    wait_prune_done();
    expect_counters("after pruning");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] bresp;
    logic [1:0] rresp;
    bit write_done;
    bit read_done;
    bit read_first;

    // RESET VALUES AND MAP
    wait_credits_granted();
    expect_reg(ID, ID_VALUE, "ID");
    expect_reg(12'h02B, ID_VALUE, "ID with address bits 1 and 0 set");
    expect_reg(CONTROL, 0, "CONTROL");
    expect_reg(STATUS, 0, "STATUS after reset");
    expect_reg(DEPTH, 256, "DEPTH after reset");
    expect_reg(BLOCKS, 1, "BLOCKS after reset");
    expect_counters("after reset");
    expect_reg(CREDITS, 24, "CREDITS with every credit granted");
    for (int index = 0; index < 6; index++) begin
      logic [11:0] unmapped_address;
      unmapped_address = 12'h02C + 12'(4 * index * index * 17);
      reg_read(unmapped_address, data);
      reg_write(unmapped_address, 32'hFFFF_FFFF);
    end
    reg_read(12'hFFC, data);

    // STROBES
    write_strobed(DEPTH, 32'hFFFF_FFFF, 4'b0001);
    expect_reg(DEPTH, 32'h0000_01F0, "DEPTH after a byte 0 write");
    write_strobed(DEPTH, 32'h0000_0000, 4'b0010);
    expect_reg(DEPTH, 32'h0000_00F0, "DEPTH after a byte 1 write");
    write_strobed(DEPTH, 32'hFFFF_FFFF, 4'b1100);
    expect_reg(DEPTH, 32'h0000_00F0, "DEPTH after a write of bytes 2 and 3");
    reg_write(DEPTH, 32'h1234_5678);
    expect_reg(DEPTH, 32'h0000_1670, "DEPTH after a full write");
    write_strobed(BLOCKS, 32'hABCD_1234, 4'b1100);
    expect_reg(BLOCKS, 32'h0000_0001, "BLOCKS after a write of bytes 2 and 3");
    write_strobed(BLOCKS, 32'hABCD_1234, 4'b0010);
    expect_reg(BLOCKS, 32'h0000_1201, "BLOCKS after a byte 1 write");
    write_strobed(BLOCKS, 32'hFFFF_FFFF, 4'b0001);
    expect_reg(BLOCKS, 32'h0000_12FF, "BLOCKS after a byte 0 write");
    reg_write(BLOCKS, 32'hFFFF_FFFF);
    expect_reg(BLOCKS, 32'h0000_FFFF, "BLOCKS after a full write");

    // READ-ONLY REGISTERS
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(BEAT_COUNT, 32'hFFFF_FFFF);
    reg_write(PRUNE_COUNT, 32'h1);
    reg_write(CREDITS, 32'hFF);
    reg_write(ID, 32'h0);
    expect_reg(ID, ID_VALUE, "ID after a write");
    expect_reg(CREDITS, 24, "CREDITS after a write");
    expect_counters("after writes to read-only registers");
    expect_reg(STATUS, 0, "STATUS after a write");

    // COMMANDS WITHOUT STROBE 0
    reg_write(DEPTH, 256);
    reg_write(BLOCKS, 1);
    write_strobed(CONTROL, 32'hFFFF_FFFF, 4'b1110);
    expect_no_job("START without strobe 0");

    // READ AND WRITE IN ONE CYCLE
    axi_response_delay = 1;
    for (int trial = 0; trial < 4; trial++) begin
      logic [11:0] addr;
      logic [31:0] value;
      addr = trial % 2 ? BLOCKS : DEPTH;
      value = trial % 2 ? 32'(17 + trial) : 32'(16 * (20 + trial));
      reg_read(addr, old_value);
      fork
        begin
          axi_write_raw(addr, value, 4'hF, bresp, write_done);
        end
        begin
          axi_read_raw(addr, data, rresp, read_done);
        end
      join
      read_first = read_taken_acycle <= write_taken_acycle;
      if (read_taken_acycle == write_taken_acycle && trial == 0) $display("registers: read and write of 0x%03h taken in one cycle", addr);
      if (!write_done || !read_done || bresp != OKAY || rresp != OKAY) fail("read and write in one cycle not answered OKAY");
      if (data != (read_first ? old_value : value)) begin
        fail($sformatf("read of 0x%03h beside a write returned 0x%08h, old 0x%08h, new 0x%08h", addr, data, old_value, value));
      end
    end
    axi_response_delay = 0;

    // ILLEGAL JOBS
    load_case("workload");
    reg_write(DEPTH, 240);
    reg_write(BLOCKS, 1);
    reg_write(CONTROL, START);
    expect_no_job("K = 240");
    reg_write(CONTROL, CLEAR);
    expect_status("CLEAR after K = 240");
    reg_write(DEPTH, 4112);
    reg_write(CONTROL, START);
    expect_no_job("K = 4112");
    reg_write(CONTROL, CLEAR);
    reg_write(DEPTH, 32'h1FF0);
    reg_write(CONTROL, START);
    expect_no_job("K = 8176");
    reg_write(CONTROL, CLEAR);
    reg_write(DEPTH, 256);
    reg_write(BLOCKS, 0);
    reg_write(CONTROL, START);
    expect_no_job("BLOCKS = 0");
    reg_write(CONTROL, CLEAR);
    expect_status("CLEAR after BLOCKS = 0");

    // COUNTERS AGAINST THE BENCH
    load_prune();
    op_bubble_percent = 10;
    reg_write(CONTROL, CLEAR);
    run_prune(37, 20);
    start_job(0, 6);
    while (op_taken < 20) wait_clk(1);
    expect_status("STATUS while a job runs");
    wait_job("counted job");
    wait_prune_done();
    if (count_stalls == 0) fail("the counted job saw no stall");
    expect_counters("after the counted job");
    expect_reg(CREDITS, 32'(rx_outstanding), "CREDITS after the counted job");
    $display("registers: %0d beats, %0d stall cycles, %0d pruning blocks counted", count_beats, count_stalls, count_prune);

    // DEPTH AND BLOCKS WRITTEN WHILE A JOB RUNS, START WHILE BUSY
    start_job(6, 4);
    while (op_taken < 10) wait_clk(1);
    reg_write(DEPTH, 272);
    reg_write(BLOCKS, 2);
    reg_write(CONTROL, START);
    expect_reg(DEPTH, 272, "DEPTH written while a job runs");
    expect_reg(BLOCKS, 2, "BLOCKS written while a job runs");
    if (!error_expected) fail("bench expected no ERROR");
    wait_job("job with DEPTH and BLOCKS written under it");
    expect_status("START while busy");
    expect_no_job("after START while busy");
    load_case("odd");
    configure_job(0, 2);
    op_enable = 1'b1;
    reg_write(CONTROL, START);
    wait_job("job with K and BLOCKS written during the previous one");
    expect_reg(STATUS, 32'h6, "DONE and ERROR after the second job");

    // CLEAR AND START IN ONE WRITE
    configure_job(1, 2);
    op_enable = 1'b1;
    reg_write(CONTROL, START | CLEAR);
    wait_job("CLEAR and START in one write");
    expect_counters("after CLEAR and START in one write");
    expect_status("after CLEAR and START in one write");

    // ONE CLEAR ACTS ONCE
    run_prune(50, 0);
    wait_prune_done();
    reg_write(CONTROL, CLEAR);
    expect_counters("after CLEAR");
    expect_reg(STATUS, 32'h2, "DONE kept by CLEAR");
    run_prune(11, 0);
    wait_prune_done();
    wait_clk(40);
    expect_counters("events after CLEAR");
  endtask

  // Five steps take the START and CLEAR_COUNTERS counts through all four parities.
  task automatic command_step(input int step);
    load_case("workload");
    case (step)
      0, 2: run_job(step, 1, $sformatf("START of command step %0d", step));
      1, 3: reg_write(CONTROL, CLEAR);
      default: begin
        configure_job(4, 1);
        op_enable = 1'b1;
        reg_write(CONTROL, START | CLEAR);
        wait_job("START and CLEAR in one write");
      end
    endcase
    $display("%s: reset after %0d START and %0d CLEAR_COUNTERS writes", test_name, starts_taken, clears_taken);
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    int drain_delay;
    int offset;
    longint target;

    load_prune();
    load_case("workload");
    wait_credits_granted();

    // MID-TRAFFIC
    run_prune(100000, 10);
    reg_write(DEPTH, 256);
    reg_write(BLOCKS, 8);
    configure_job(0, 8);
    op_enable = 1'b1;
    reg_write(CONTROL, START);
    while (op_taken < 40) wait_clk(1);
    reg_write(CONTROL, START);
    while (op_taken < 70) wait_clk(1);
    fork
      pulse_rst_n(20);
      begin
        axi_read_raw(BEAT_COUNT, data, resp, done);
        if (!done || resp != OKAY) fail("read taken around rst_n not completed");
      end
    join
    prune_enable = 1'b0;
    wait_link_up();
    expect_status("STATUS after rst_n");
    expect_counters("counters after rst_n");
    expect_reg(DEPTH, 256, "DEPTH kept by rst_n");
    expect_reg(BLOCKS, 8, "BLOCKS kept by rst_n");
    wait_credits_granted();
    expect_reg(CREDITS, 64, "CREDITS after rst_n");
    run_job(0, 2, "job after rst_n");

    // EVERY CYCLE OF A RESULT DRAIN
    load_case("odd");
    reg_write(DEPTH, 272);
    reg_write(BLOCKS, 2);
    configure_job(0, 2);
    op_enable = 1'b1;
    reg_write(CONTROL, START);
    wait_job("drain calibration");
    drain_delay = latency_last;
    $display("reset_core: first result %0d cycles after the last beat", drain_delay);
    op_wait_ready = 1'b0;
    for (offset = 0; offset < 24; offset++) begin
      configure_job(0, 2);
      op_enable = 1'b1;
      reg_write(CONTROL, START);
      while (op_taken < op_count) wait_clk(1);
      target = op_last_edge + longint'(drain_delay) - 6 + longint'(offset);
      while (cycle < target) wait_clk(1);
      pulse_rst_n(16);
      configure_job(0, 2);
      op_enable = 1'b1;
      run_prune(7, 0);
      reg_write(CONTROL, START);
      wait_job($sformatf("job after rst_n at drain offset %0d", offset));
      wait_prune_done();
      expect_counters($sformatf("drain offset %0d", offset));
    end

    // COMMAND COUNTS BEFORE THE RESET
    op_wait_ready = 1'b1;
    for (int step = 0; step < 5; step++) begin
      command_step(step);
      wait_clk(30);
      pulse_rst_n(16);
      run_prune(40, 0);
      wait_prune_done();
      expect_no_job($sformatf("rst_n after command step %0d", step));
      expect_counters($sformatf("rst_n after command step %0d", step));
    end
    load_case("workload");
    run_job(3, 2, "job after the command steps");
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    int starts_before;

    load_prune();
    load_case("workload");
    wait_credits_granted();

    // EVERY CYCLE OF A START WRITE
    op_wait_ready = 1'b0;
    for (int offset = 0; offset < 12; offset++) begin
      configure_job(offset, 1);
      op_enable = 1'b1;
      starts_before = starts_taken;
      fork
        axi_write_raw(CONTROL, START, 4'hF, resp, done);
        begin
          repeat (offset) aclk_drive_point();
          pulse_aresetn(8);
        end
      join
      reg_write(BLOCKS, 1);
      expect_reg(DEPTH, 256, "DEPTH after aresetn");
      if (starts_taken != starts_before) begin
        wait_job($sformatf("START with aresetn at offset %0d", offset));
      end else begin
        expect_no_job($sformatf("START not taken before aresetn at offset %0d", offset));
        if (op_taken != 0) fail("beats taken with no job");
        op_enable = 1'b0;
      end
    end
    $display("reset_axi: START writes taken %0d times in 12 offsets", starts_taken);

    // K = 4096 BLOCK PAUSED AT BEAT 100
    op_wait_ready = 1'b1;
    load_case("deep");
    reg_write(CONTROL, CLEAR);
    run_prune(100000, 0);
    start_job(0, 1);
    while (op_taken < 100) wait_clk(1);
    pulse_aresetn(10);
    expect_reg(DEPTH, 256, "DEPTH after aresetn in a K = 4096 job");
    wait_job("K = 4096 job across aresetn");
    prune_limit = prune_taken;
    wait_prune_done();
    expect_counters("after aresetn in a K = 4096 job");

    // RESULTS IN FLIGHT
    load_case("workload");
    start_job(0, 4);
    while (op_taken < op_count) wait_clk(1);
    pulse_aresetn(8);
    wait_job("results in flight across aresetn");
    expect_counters("after aresetn with results in flight");
    reg_write(DEPTH, 1024);
    reg_write(BLOCKS, 5);
    pulse_aresetn(8);
    expect_reg(DEPTH, 256, "DEPTH after aresetn");
    expect_reg(BLOCKS, 1, "BLOCKS after aresetn");

    // COMMAND COUNTS BEFORE THE RESET
    reg_write(BLOCKS, 0);
    reg_write(CONTROL, START);
    for (int step = 0; step < 5; step++) begin
      command_step(step);
      wait_clk(30);
      pulse_aresetn(8);
      expect_no_job($sformatf("aresetn after command step %0d", step));
      expect_counters($sformatf("aresetn after command step %0d", step));
    end
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;

    // RANDOM START STATE
    rst_n = 1'b1;
    aresetn = 1'b1;
    scramble_inputs(48);
    pulse_both();
    wait_link_up();
    load_prune();
    load_case("workload");
    expect_reg(STATUS, 0, "STATUS after both resets");
    expect_reg(DEPTH, 256, "DEPTH after both resets");
    expect_reg(BLOCKS, 1, "BLOCKS after both resets");
    expect_counters("after both resets");
    wait_credits_granted();
    run_prune(20, 0);
    run_job(0, 2, "job after both resets");
    wait_prune_done();
    expect_counters("after the first job");

    // EVERY CYCLE OF A START WRITE
    load_case("odd");
    for (int offset = 0; offset < 16; offset++) begin
      reg_write(DEPTH, 272);
      reg_write(BLOCKS, 2);
      fork
        axi_write_raw(CONTROL, START, 4'hF, resp, done);
        begin
          wait_clk(offset);
          pulse_both();
        end
      join
      wait_link_up();
      expect_no_job($sformatf("both resets at offset %0d of a START", offset));
      expect_reg(DEPTH, 256, "DEPTH after both resets");
      expect_reg(BLOCKS, 1, "BLOCKS after both resets");
      expect_counters("after both resets");
    end

    // EVERY CYCLE OF A COUNTER READ
    for (int offset = 0; offset < 16; offset++) begin
      run_prune(5, 0);
      wait_prune_done();
      fork
        begin
          axi_read_raw(PRUNE_COUNT, data, resp, done);
          if (done && (resp != OKAY || (data != 5 && data != 0))) fail($sformatf("PRUNE_COUNT read across both resets gave 0x%08h", data));
        end
        begin
          wait_clk(offset);
          pulse_both();
        end
      join
      wait_link_up();
      expect_no_job($sformatf("both resets at offset %0d of a read", offset));
      expect_counters("after both resets");
    end
    wait_credits_granted();
    load_case("workload");
    run_job(5, 2, "job after the reset sweeps");
  endtask

  // RESETS FROM A RANDOM START
  // These runs need the simulator to fill every flip-flop at random
  // (+verilator+rand+reset+2). A start of all zeros would hide a missing reset,
  // so it fails the run.
  task automatic expect_random_start();
    if (start_probe == '0) fail("start state is all zeros, run with +verilator+rand+reset+2");
  endtask

  // The pins fall at time zero or after up to 7 idle cycles. Random inputs
  // here would clear the handshake registers that the start left high.
  task automatic random_lead();
    int lead;
    lead = int'($urandom % 8);
    $display("%s: reset pins fall after %0d clk cycles", test_name, lead);
    wait_clk(lead);
  endtask

  // Ports after a reset, sampled at every falling clk edge for 48 cycles from
  // the rising pin, with every input idle. The AXI readies have no idle value
  // and scan_out none in functional mode, so neither is checked.
  task automatic expect_reset_values(input string what, input bit core_clean, input bit axi_clean);
    for (int index = 0; index < 48; index++) begin
      wait_clk(1);
      if (core_clean) begin
        if (res_valid) fail({what, ": res_valid high"});
        if (prune_out_valid) fail({what, ": prune_out_valid high"});
        if (op_ready) fail({what, ": op_ready high with no job"});
        if (rst_n_high >= 8 && !res_link_up) fail({what, ": res_link_up low"});
        if (rst_n_high >= 8 && !prune_in_ready) fail({what, ": prune_in_ready low"});
      end
      if (axi_clean) begin
        if (s_axi_bvalid) fail({what, ": s_axi_bvalid high"});
        if (s_axi_rvalid) fail({what, ": s_axi_rvalid high"});
      end
    end
  endtask

  task automatic expect_axi_registers(input string what);
    expect_reg(ID, ID_VALUE, {what, ", ID"});
    expect_reg(CONTROL, 0, {what, ", CONTROL"});
    expect_reg(DEPTH, 256, {what, ", DEPTH"});
    expect_reg(BLOCKS, 1, {what, ", BLOCKS"});
  endtask

  task automatic expect_reset_registers(input string what);
    expect_axi_registers(what);
    expect_status(what);
    expect_counters(what);
    wait_credits_granted();
    expect_reg(CREDITS, 32'(rx_outstanding), {what, ", CREDITS"});
  endtask

  task automatic job_after_reset(input string what);
    load_prune();
    load_case("workload");
    run_prune(20, 10);
    run_job(int'($urandom % 20), 2, {"job ", what});
    wait_prune_done();
    expect_counters({"after the job ", what});
    expect_status({"after the job ", what});
  endtask

  task automatic test_reset_random();
    expect_random_start();
    random_lead();
    pulse_both();
    expect_reset_values("both resets from a random start", 1'b1, 1'b1);
    expect_reset_registers("after both resets from a random start");
    job_after_reset("after both resets from a random start");
  endtask

  // Odd seeds apply rst_n first, even seeds aresetn, each to a domain still
  // in its random start state.
  task automatic test_reset_alone();
    expect_random_start();
    random_lead();
    if (seed % 2 == 1) begin
      pulse_rst_n(16);
      expect_reset_values("rst_n alone from a random start", 1'b1, 1'b0);
      aclk_drive_point();
      pulse_aresetn(8);
      expect_reset_values("aresetn alone after rst_n", 1'b1, 1'b1);
    end else begin
      aclk_drive_point();
      pulse_aresetn(8);
      expect_reset_values("aresetn alone from a random start", 1'b0, 1'b1);
      expect_axi_registers("after aresetn alone from a random start");
      pulse_rst_n(16);
      expect_reset_values("rst_n alone after aresetn", 1'b1, 1'b1);
    end
    expect_reset_registers("after each reset alone");
    job_after_reset("after each reset alone");
  endtask

  task automatic test_random();
    string names[4];
    int choice;
    int blocks;
    int first;
    names[0] = "random_a";
    names[1] = "random_b";
    names[2] = "odd";
    names[3] = "workload";
    load_prune();
    axi_response_delay = int'($urandom % 3);
    $display("random: receiver depth %0d, free delay %0d, credit gap %0d", rx_depth, rx_free_delay, rx_credit_gap);
    wait_credits_granted();
    run_prune(prune_total, 30);
    for (int job = 0; job < 6; job++) begin
      choice = int'($urandom % 4);
      load_case(names[choice]);
      blocks = 1 + int'($urandom % case_blocks);
      first = int'($urandom % (case_blocks - blocks + 1));
      op_bubble_percent = int'($urandom % 40);
      op_bubble_edges = 1'($urandom);
      run_job(first, blocks, $sformatf("random job %0d", job));
    end
    wait_prune_done();
    expect_counters("after the random jobs");
  endtask

  // RUN
  bit own_reset;                          // the test applies the first reset itself

  initial begin
    failed = 1'b0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    initialise();
    setup_receiver();
    own_reset = test_name inside {"reset_both", "reset_random", "reset_alone"};
    rst_n = own_reset;
    aresetn = own_reset;
    if (!own_reset) power_on_reset();
    case (test_name)
      "workload": test_workload();
      "depth": test_depth();
      "stalls": test_stalls();
      "extremes": test_extremes();
      "prune": test_prune();
      "registers": test_registers();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      "reset_random": test_reset_random();
      "reset_alone": test_reset_alone();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    wait_clk(20);
    if (expected.size() != 0) fail("result beats still due at the end");
    if (prune_due.size() != 0) fail("pruning results still due at the end");
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 0.8333;
    void'($value$plusargs("period_ns=%f", limit_ns));
    #(limit_ns * 300000.0);
    fail("watchdog");
  end

endmodule
