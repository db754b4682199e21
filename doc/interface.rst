Interface of stc_core and stc_tile
==================================

The core computes C = W x A for one 8x8 output block at a time. W is 8 x K with two nonzeros in every group of four along K, A is K x 8 and dense, and K runs from 256 to 4,096 in steps of 16. Operands stream in on the west edge one beat per cycle, results leave on the east edge as FP32 words, and software controls jobs over AXI4-Lite on the north edge. A separate pruning unit turns dense 4x4 weight blocks into the compressed form.

This note gives what is seen at the ports and registers. The data flow, pipeline, floorplan and clocking are in the plan (doc/plan.rst).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.8333 ns (1.2 GHz)
     - operands, results, pruning, sequencer, tiles
   * - ``aclk``
     - 1.6667 ns (600 MHz)
     - AXI4-Lite slave and its registers

``aclk`` is made outside the core by dividing the source of ``clk`` by two, so every rising edge of ``aclk`` coincides with every second rising edge of ``clk``. The two clocks are synchronous, and transfers between them are ordinary single-cycle paths. The skew between the ``clk`` and ``aclk`` pins must stay within 20 ps, and the constraints add that amount to the uncertainty of every path between the two clocks.

In scan shift both clocks run at 100 MHz.

Number formats
--------------

Operands are OCP E4M3. The sign is bit 7, the exponent bits 6 to 3 (bias 7) and the mantissa bits 2 to 0. A normal value (e >= 1) is (-1)^s x 2^(e-7) x (1 + m/8), a subnormal value (e = 0) is (-1)^s x 2^-6 x m/8. The codes 0x7F and 0xFF are NaN, and there is no infinity. The largest finite magnitude is 448 (0x7E) and the smallest nonzero one is 2^-9 (0x01).

Every product of two E4M3 values is exact, and every sum is formed exactly in 50-bit two's complement on a grid of 2^-18. The converter rounds the exact sum once to FP32, round to nearest even. Every nonzero sum is a normal FP32 number. An exact zero gives +0.0 (0x00000000), whatever the signs of the products.

NaN rules:

- A NaN weight value in row i (any of its entries in any valid beat of the block) makes every result of row i of that block NaN.
- A NaN activation in column j (any of the 16 positions of that column in any valid beat of the block) makes every result of column j NaN, whether or not an index selects it, because the dense product multiplies it by a pruned zero.
- A NaN result is the canonical FP32 NaN, 0x7FC00000.

Operand stream (west)
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``op_valid``
     - in
     - 1
     - a beat is offered
   * - ``op_ready``
     - out
     - 1
     - the core takes the beat offered in this cycle
   * - ``op_weight``
     - in
     - 640
     - compressed weights of one beat
   * - ``op_act``
     - in
     - 1,024
     - dense activations of one beat

A beat is transferred in every cycle in which ``op_valid`` and ``op_ready`` are both high. The sender may raise ``op_valid`` at any time and may drop it without a transfer. ``op_ready`` does not depend combinationally on ``op_valid``.

A beat covers 16 consecutive K positions for all 8 rows of W and all 8 columns of A. The blocks of a job follow each other with no gap in the stream: beats 0 to K/16 - 1 form block 0, the next K/16 beats block 1, and so on. The sender is free to insert any number of idle cycles between beats.

``op_weight`` holds eight entries for each of the 8 rows. Entry (i, g, s) for row i (0 to 7), group g (0 to 3) and slot s (0 or 1) is the 10-bit field ``op_weight[10*(8*i + 2*g + s) +: 10]``, with the E4M3 value in bits 7 to 0 and the index in bits 9 and 8. The index selects K position 4g + index within the beat. The entry contributes value x A[4g + index][j] to C[i][j] for every column j. Two slots of a group may carry the same index, in which case both products are added. A group with fewer than two nonzeros carries zero values in its spare slots.

``op_act`` holds A[k][j] for position k (0 to 15) of the beat and column j (0 to 7) in ``op_act[8*(16*j + k) +: 8]``.

``op_ready`` is high while a job needs beats, neither reset is in effect, and, when the next beat to be taken is the last beat of a block, at least 16 result credits are free. On that last beat the core reserves 16 credits for the block's results. ``op_ready`` rises two ``clk`` cycles after the cycle in which START acts, and it counts a credit from the second cycle after the one in which the credit arrives. It is low while no job runs and after the last beat of a job.

Result stream (east)
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``res_valid``
     - out
     - 1
     - a result beat is sent in this cycle
   * - ``res_data``
     - out
     - 128
     - four FP32 results
   * - ``res_credit``
     - in
     - 1
     - the receiver grants one credit in this cycle
   * - ``res_link_up``
     - out
     - 1
     - the result stream is out of reset

A block's 64 results leave as 16 beats in 16 consecutive cycles, and blocks leave in the order their operands came. Result beat b (0 to 15) of a block carries four results, one from each pair of rows. Write b = 4c + 2a + e with c in 0 to 3 and a, e in 0 or 1. Lane r (0 to 3) of the beat, ``res_data[32*r +: 32]``, then holds C[2r + a][2c + e]:

.. list-table::
   :header-rows: 1

   * - Beat
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - C[0][0]
     - C[2][0]
     - C[4][0]
     - C[6][0]
   * - 1
     - C[0][1]
     - C[2][1]
     - C[4][1]
     - C[6][1]
   * - 2
     - C[1][0]
     - C[3][0]
     - C[5][0]
     - C[7][0]
   * - 3
     - C[1][1]
     - C[3][1]
     - C[5][1]
     - C[7][1]
   * - 4 to 7
     - as 0 to 3 for columns 2 and 3
     -
     -
     -
   * - 8 to 11
     - as 0 to 3 for columns 4 and 5
     -
     -
     -
   * - 12 to 15
     - as 0 to 3 for columns 6 and 7
     -
     -
     -

There is no ready signal. The receiver owns the result buffer and grants space by credits:

- After ``rst_n`` the core holds no credit. ``res_link_up`` is low while the ``clk`` domain is in reset and rises in the first cycle after it.
- While ``res_link_up`` is low the receiver must treat every credit it has granted as void. ``res_credit`` is ignored in those cycles.
- Once ``res_link_up`` is high the receiver grants one credit for each free entry of its buffer, and afterwards one for each entry it frees. ``res_credit`` carries one credit in each cycle in which it is high, so credits may be granted in consecutive cycles.
- The core reserves 16 credits when it takes a block's last operand beat and sends that block's 16 beats against them. It never sends a beat without a credit.
- The receiver's buffer must hold at least 16 entries.
- The core counts at most 255 free credits, so the receiver must never have more than 255 credits granted and not yet used by a result beat.
- A credit that arrives in the cycle in which 16 are reserved is counted. Both changes apply.

The first result beat of a block leaves at most 40 cycles after the block's last operand beat was taken. At K = 256 full rate needs the receiver's buffer to cover that latency, the 16 beats and its own credit return, and a buffer of 64 entries that returns a credit within 4 cycles of receiving a beat sustains one beat per cycle.

Pruning unit (west in, east out)
--------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``prune_in_valid``
     - in
     - 1
     - a dense block is offered
   * - ``prune_in_ready``
     - out
     - 1
     - the unit takes the offered block
   * - ``prune_in_data``
     - in
     - 128
     - W[i][j] of a dense 4x4 block in bits 8(4i + j) + 7 to 8(4i + j)
   * - ``prune_out_valid``
     - out
     - 1
     - a result is sent in this cycle
   * - ``prune_out_data``
     - out
     - 112
     - mask, kept values and index sets

``prune_in_ready`` is high whenever the ``clk`` domain is out of reset, so the unit takes one block per cycle. Its result appears with ``prune_out_valid`` high exactly 9 cycles after the transfer (a block taken at the rising edge that ends cycle t is sent in cycle t + 9), in the order the blocks came. There is no backpressure on the output.

For each block the unit picks the transposable 2:4 mask: a 4x4 binary mask with exactly two ones in every row and exactly two in every column (90 masks exist) that keeps the largest sum of magnitudes. Magnitudes are summed exactly. A NaN counts with the magnitude that its bits give as if it were a normal number, 480, which is above every finite magnitude. Among masks with the largest sum, the one with the lowest 16-bit value wins, with mask bit 4i + j for row i and column j.

.. list-table::
   :header-rows: 1

   * - Bits of ``prune_out_data``
     - Field
   * - 15 to 0
     - mask, bit 4i + j for row i, column j
   * - 79 to 16
     - the 8 kept values in row-major order, each row's two in increasing column order. Value n (0 to 7) is in bits 16 + 8n + 7 to 16 + 8n. Values are passed on unchanged, NaN codes and negative zero included
   * - 95 to 80
     - row index set. For row i, bits 80 + 4i + 3 to 80 + 4i hold the column indices of its two kept values as {second, first}, the lower first
   * - 111 to 96
     - column index set. For column j, bits 96 + 4j + 3 to 96 + 4j hold the row indices of its two kept values as {second, first}, the lower first

AXI4-Lite slave (north)
-----------------------

The slave follows AXI4-Lite with 12-bit addresses and 32-bit data on ``aclk``. Ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

- Every output is driven from a register.
- ``s_axi_awready`` and ``s_axi_wready`` rise together for one ``aclk`` cycle, in the cycle after the slave sees both valids high with no write response waiting to be accepted. ``s_axi_arready`` rises likewise in the cycle after the slave sees ``s_axi_arvalid`` high with no read data waiting to be accepted. ``s_axi_bvalid`` or ``s_axi_rvalid`` rises at the edge that takes the transfer.
- Address bits 1 and 0 are ignored. The protection bits are ignored.
- A write to an unmapped address or a read-only register has no effect and answers SLVERR (``2'b10``). A read of an unmapped address answers SLVERR with data 0. Every other access answers OKAY.
- Byte strobes apply to the read-write registers. A command bit in CONTROL acts only when ``s_axi_wstrb[0]`` is set.
- When a read and a write of the same register are taken in the same ``aclk`` cycle, the read returns the value from before the write.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CONTROL
     - W
     - 0
     - bit 0 START, bit 1 CLEAR_COUNTERS. Writing 1 to a bit issues the command once. Reads return 0
   * - 0x004
     - STATUS
     - R
     - 0
     - bit 0 BUSY, bit 1 DONE, bit 2 ERROR
   * - 0x008
     - DEPTH
     - RW
     - 256
     - K in bits 12 to 4, bits 3 to 0 read 0 (K is a multiple of 16). Bits 31 to 13 read 0
   * - 0x00C
     - BLOCKS
     - RW
     - 1
     - blocks in the next job, bits 15 to 0. Bits 31 to 16 read 0
   * - 0x010
     - BEAT_COUNT
     - R
     - 0
     - operand beats taken
   * - 0x014
     - BLOCK_COUNT
     - R
     - 0
     - blocks whose 16 result beats have all been sent
   * - 0x018
     - RESULT_COUNT
     - R
     - 0
     - result beats sent
   * - 0x01C
     - STALL_COUNT
     - R
     - 0
     - cycles in which BUSY was set, ``op_valid`` was high and ``op_ready`` was low
   * - 0x020
     - PRUNE_COUNT
     - R
     - 0
     - blocks taken by the pruning unit
   * - 0x024
     - CREDITS
     - R
     - 0
     - free result credits, bits 7 to 0. A credit shows from the second ``clk`` cycle after it arrives, a reservation from the cycle after the last beat that makes it
   * - 0x028
     - ID
     - R
     - 0x53544304
     - the characters "STC" and the number of tile columns

The counters are 32 bits wide, count ``clk`` events, and wrap. They live in the ``clk`` domain. Each event, and CLEAR_COUNTERS, reaches its counter two ``clk`` cycles after it happens. A command acts in the first ``clk`` cycle after the ``aclk`` edge at which its write is taken, and a read returns each register as it stood in the last ``clk`` cycle of the ``aclk`` cycle in which the read is taken.

Jobs
----

A job runs BLOCKS blocks of depth K. Software writes DEPTH and BLOCKS, then writes START. A job uses the DEPTH and BLOCKS that stood when its START write was taken, so later writes act only on the next job.

- START is taken when BUSY is low in the cycle in which it acts, K lies in 256 to 4,096 and BLOCKS is not zero. Any other START is ignored and sets ERROR.
- BUSY is set in the ``clk`` cycle after START acts and falls in the cycle after the job's last result beat. DONE is cleared in the cycle in which BUSY is set and is set in the cycle in which BUSY falls.
- The core tags the first and last beat of each block itself by counting beats.
- CLEAR_COUNTERS clears the five counters and ERROR. A counter event in the same cycle as the clear is lost. When one write carries both commands, the clear acts first and the job then starts.
- Each write of a command bit acts exactly once.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both are asynchronous and active low at the pins. Each passes through a two-flop synchronizer and a registered distribution tree, so its effect begins and ends a few cycles after the pin changes. Below, "in effect" means from the moment the internal reset has reached every register of its domain until it is released.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length at the pin
     - Takes effect
     - Released
   * - ``rst_n``
     - 16 ``clk`` cycles
     - within 6 ``clk`` cycles of the falling edge
     - within 6 ``clk`` cycles of the rising edge
   * - ``aresetn``
     - 8 ``aclk`` cycles
     - within 4 ``aclk`` cycles of the falling edge
     - within 4 ``aclk`` cycles of the rising edge

Both clocks must run during either reset. The minimum lengths cover the synchronizers, the distribution registers and the longest control pipeline that a reset must clear.

``rst_n`` alone:

- ends any job. BUSY, DONE and ERROR clear, the five counters clear, and the credit count becomes zero
- discards every beat and result in flight, and every block in the pruning unit
- holds ``op_ready``, ``prune_in_ready``, ``res_valid``, ``prune_out_valid`` and ``res_link_up`` low, and holds the AXI readies low
- leaves DEPTH and BLOCKS as they are. An AXI transfer already taken completes with its normal response

``aresetn`` alone:

- returns DEPTH to 256 and BLOCKS to 1, and drops any response not yet accepted (``s_axi_bvalid`` and ``s_axi_rvalid`` go low)
- holds the AXI readies and ``op_ready`` low, so a running job pauses and then goes on with the K and block count it started with
- leaves the ``clk`` domain otherwise running: results in flight are still sent, counters and credits are kept, and the pruning unit runs on

Both together reset everything. No reset ever issues a START or CLEAR_COUNTERS, whatever commands came before it. A command whose write was taken before a reset took effect acts exactly once, unless ``rst_n`` then ends the job it started. Every port accepts nothing while logic behind it is in reset, and takes a transfer normally from the first cycle after the readies rise again.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable of every scan flip-flop
   * - ``test_mode``
     - in
     - 1
     - forces every clock gate open
   * - ``scan_in``
     - in
     - 169
     - chain inputs (west)
   * - ``scan_out``
     - out
     - 169
     - chain outputs (east)

Chains 0 to 127 run through a tile row each: chain 32r + n enters tile (r, 0) as its chain n and leaves tile (r, 3), so it holds at most 4 x 62 = 248 flip-flops. Chains 128 to 167 hold the top's own ``clk`` flip-flops and chain 168 its ``aclk`` flip-flops, at most 250 each. In functional operation ``scan_en`` and ``test_mode`` are held at 0. For shift and capture ``test_mode`` is held at 1.

Tile ports
----------

``stc_tile`` has no parameters. Tile (r, c) computes rows 2r and 2r + 1 and columns 2c and 2c + 1 of C.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``w_in_data``, ``w_in_valid``, ``w_in_first``, ``w_in_last``
     - in
     - 160 + 3
     - west
     - weights of the tile row and the beat's tags
   * - ``w_out_data``, ``w_out_valid``, ``w_out_first``, ``w_out_last``
     - out
     - 160 + 3
     - east
     - the same, one cycle later
   * - ``a_in_data``
     - in
     - 256
     - north
     - activations of the tile column
   * - ``a_out_data``
     - out
     - 256
     - south
     - the same, one cycle later
   * - ``d_in_data``, ``d_in_valid``
     - in
     - 51 + 1
     - west
     - drain lane from the west neighbour
   * - ``d_out_data``, ``d_out_valid``
     - out
     - 51 + 1
     - east
     - drain lane to the east neighbour
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32, 32
     - west, east
     - scan chains of at most 62 flip-flops
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - ``rst_n`` is synchronous here, from a register of the top

``w_in_data`` holds the entries of local rows 0 and 1, entry (i, g, s) at bits ``10*(8*i + 2*g + s) +: 10`` as in ``op_weight``. ``a_in_data`` holds A[k][j] of local columns 0 and 1 at bits ``8*(16*j + k) +: 8``. A drain word is {NaN flag, sum[49:0]}, the sum in two's complement on the 2^-18 grid. Each tile sends its own four words in the order (0, 0), (0, 1), (1, 0), (1, 1) of its local outputs, after every word that reaches it from the west.
