Dazhou-STC implementation plan
==============================

Dazhou-STC is one 2:4 structured-sparse FP8 matrix core of a training accelerator. It computes an 8x8 FP32 block C = W x A over a reduction depth K of 256 to 4,096, where W arrives compressed (two nonzeros in every group of four along K, with 2-bit indices) and A arrives dense. We build it in ASAP7 at 1.2 GHz as 16 copies of one hardened tile, ``stc_tile``, in a 4x4 array under a control top, ``stc_core``. There are no macros other than the tiles. What is seen at the ports and registers is specified in doc/interface.rst.

Data flow
---------

One operand beat enters per cycle on the west edge. A beat carries 16 consecutive K positions for all 8 rows and all 8 columns:

- weights: 8 rows x 4 groups x 2 nonzeros x (8-bit value + 2-bit index) = 640 bits
- activations: 8 columns x 16 positions x 8 bits = 1,024 bits

A block is K/16 beats (16 to 256). Each beat is 8 x 8 x 16 = 1,024 dense-equivalent multiply-accumulates, so the core reaches 1,024 MACs per cycle, 256 per tile column, when it takes a beat every cycle.

Tile (r, c) owns rows 2r and 2r + 1 and columns 2c and 2c + 1 of C. The 160 weight bits of tile row r enter its west tile and move east, and the 256 activation bits of tile column c enter its north tile and move south. Each tile registers both streams once at its entry edge and passes them on from those registers, so a hop is one cycle in every tile and direction, and 416 bits cross each tile as feedthrough. The top delays the weights of tile row r by r cycles and the activations of tile column c by c cycles, on top of an equal base latency, so both halves of a beat meet in tile (r, c) at cycle base + r + c.

Three tags (valid, first, last) travel with the weights. A bubble on the west port becomes a beat with valid low and travels through the array like data. Nothing in the array ever stalls, so there is no global stall net. Instead the sequencer takes a block's last beat only after reserving 16 result credits for it, and the result stream needs no backpressure.

Number formats
--------------

- E4M3 (OCP): bias 7, largest normal 448, subnormals down to 2^-9, NaN at S.1111.111, no infinity.
- A product is exact. Its magnitude lies between 2^-18 and 448^2 < 2^18, so on a grid of 2^-18 it is an integer below 2^36, 37 bits with the sign.
- A sum of 8 products needs 40 bits signed. At K = 4,096 each output accumulates 2,048 products, so the sum stays below 2^47 in magnitude and fits 48 bits signed. The 50-bit accumulator leaves two bits spare and never overflows.
- A NaN flag travels with every product, tree sum, accumulator, shadow and drain word.
- The converter rounds the exact sum once to FP32, round to nearest even. Every nonzero sum lies between 2^-18 and 2^47, so it is a normal FP32 number, and an exact zero gives +0.0.

Tile
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Contents
   * - hop
     - entry registers for weights and tags (163 bits) and activations (256 bits), at the entry edges, driving ``w_out_*`` and ``a_out_data``
   * - select and multiply
     - 32 index-driven 4:1 selects (each weight entry picks one activation of its four-wide window, in both columns) and 32 E4M3 multipliers. NaN detect on the 8 weights of each row and the 16 activations of each column
   * - align and reduce
     - each product shifted onto the 2^-18 grid in two's complement, four 8-input carry-save trees, one per output
   * - accumulate
     - four 50-bit accumulators, the loop that sets the period
   * - drain
     - four shadow registers and one register of the row's drain lane

The accumulate loop holds only the 3:2 merge of the tree's carry-save pair into the sum, the 50-bit carry-propagate adder and the clear. The clear is an AND on the fed-back sum, applied on the first beat of a block, and the hold on a bubble is the accumulator's clock gate, so no hold multiplexer sits in the loop. A loop with one register bounds the period by its own delay, and no retiming can move another register into it ("Scheduling and Optimal Register Placement for Synchronous Circuits Derived Using Software Pipelining Techniques", Chabini et al., ACM TODAES 10(2), 2005, section 2.3). We therefore pipeline everything outside the loop and keep the loop short and compact. It must close at 833 ps with no timing exception.

On the last beat of a block the four final sums are loaded into the shadow registers, and the accumulators clear on the next block's first beat. The drain lane of a tile row is 51 data bits and a valid bit with one register in each tile. Each tile forwards what arrives from the west and puts its own four words into the lane when its input is empty. The tiles of a row load their shadows in consecutive cycles (T to T + 3), so the row's 16 words leave the east tile contiguously, west tile first, in cycles T + 4 to T + 19. At K = 256 with no bubbles the lane is exactly full, and the east tile loads its next shadows in the cycle its last old word leaves. Bubbles only lengthen a block, and K >= 256 rules out a block of fewer than 16 cycles.

Each tile has six clock gates behind the ``stc_clock_gate`` wrapper. One for each accumulator holds it on bubbles, one holds the four shadows between loads, and one lets the drain register take an edge only when a word is to leave in the next cycle (``d_in_valid`` high or an own word pending). Their test enable is ``test_mode`` alone (see D1 in doc/design_review.rst).

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
     - Clock
   * - AXI4-Lite slave and registers
     - DEPTH, BLOCKS, command toggles, read mux
     - ``aclk``
   * - sequencer
     - job start from the toggle, K and block count copied at start, beat counting, first and last tags, ``op_ready``, credit reservation, status, registered events
     - ``clk``
   * - event counters
     - the five 32-bit counters that the AXI registers read, counting the sequencer's registered events
     - ``clk``
   * - input and skew registers
     - registers at the pins, weight skew per tile row, activation route pipeline and skew per tile column
     - ``clk``
   * - converters
     - four, one per tile row, each rounding a 50-bit sum to FP32, pipelined
     - ``clk``
   * - result stage
     - row de-skew, the 128-bit beat, output registers
     - ``clk``
   * - pruning unit
     - transposable 2:4 mask search on 4x4 blocks, one block per cycle, pipelined as a folded tournament
     - ``clk``
   * - reset synchronizers
     - one for each clock, each followed by a registered distribution tree
     - ``clk``, ``aclk``

Row r's drain words reach the east band r cycles after row 0's, so rows 0 to 2 are delayed 3, 2 and 1 cycles, and result beat b then carries word b of every tile row.

The pruning unit computes exact magnitude sums on a 2^-9 grid (21 bits for 8 values) and searches the 90 transposable masks through shared row-pair sums. The top half of a mask (rows 0 and 1) fixes how many of the block's two kept values per column remain for the bottom half. There are 19 such column-count vectors, and for each one the best top half and the best complementary bottom half are chosen apart, each with the tie rule on its own byte of the mask. A tournament over the 19 totals then applies the full tie rule. Each compare sits beside its two sums, so no pipeline cut carries much more than 600 bits through the south band.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 0.8333 ns
     - tiles and top, a quarter of the 4.8 Gb/s HBM3 pin rate
   * - ``aclk``
     - ``aclk``
     - 1.6667 ns
     - AXI4-Lite, the same source divided by two outside the core

Both clocks are timed together as synchronous clocks, so AXI-to-core transfers are ordinary single-cycle paths of 833 ps and need no synchronizer. The pins may differ by 20 ps, which the constraints add to the uncertainty between the two clocks. The ``aclk`` tree is balanced to the latency of the top's ``clk`` registers.

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Each goes through a two-flop synchronizer wrapper and then a registered distribution tree, and every register that needs a reset takes it synchronously, because ASAP7's scan flip-flops have no asynchronous reset. The top drives each tile's ``rst_n`` from a register of its own, and the tile registers it once more. Datapath registers have no reset.

Modes are ``func`` (both clocks at speed, ``scan_en`` and ``test_mode`` held at 0) and ``shift`` (both clocks at 10 ns, ``scan_en`` held at 1, ``test_mode`` left free so that the gated registers keep their clock in the timer). The flow's own constraints leave both pins free, so shift paths get hold repair with the rest. From the clock tree on, the flow times ``scan_en`` against the 10 ns shift cycle (12 ``clk`` or 6 ``aclk`` cycles for setup, hold at the launch edge), because the tester changes it only between shift and capture. Timed at speed, its fanout showed -143.9 ps at global route and drew repair away from functional paths. The scan shift simulation of every chain, which holds ``scan_en`` steady while it shifts at 10 ns, is the evidence for this exception. The sign-off modes hold ``scan_en`` constant, so no sign-off mode times its network.

Uncertainty is 25 ps for setup and 8 ps for hold, with 5% on-chip variation early and late on cells and nets. Setup is signed off at SS (0.63 V, 100 C), hold at SS and FF.

Port budgets
------------

The top's port budgets are counted from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay
     - Reason
   * - ``op_*``, ``prune_in_*``
     - 330 ps
     - the operand buffers abut the west edge
   * - ``res_*``, ``prune_out_*``
     - 375 ps
     - the writeback sits across the core
   * - ``s_axi_*``
     - 830 ps of the 1,667 ps ``aclk`` period
     - the AXI fabric

Every top output is driven from a register, and every input passes at most a couple of gates before one.

The tile's budgets come from one tile-to-tile hop. The entry register of the sending tile sits at its entry edge, so the hop carries the full tile width of wire to the far edge, then the channel, then a short path to the receiving tile's entry register. Each tile's own timing takes the 25 ps of uncertainty again, so the output delay and the input delay must add up to the hop plus the channel. Of the 833 ps less 25 ps we give 498 ps to the sending tile, 50 ps to the channel and 258 ps to the receiving tile, and of the 10 ns shift cycle 4,875 ps to each tile:

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Input delay (min, max)
     - Output delay (min, max)
   * - ``w_in_*``, ``a_in_data``, ``d_in_*``, ``scan_in``
     - 25 ps, 550 ps (shift: 5,100 ps)
     -
   * - ``w_out_*``, ``a_out_data``, ``d_out_*``, ``scan_out``
     -
     - -40 ps, 310 ps (shift: 5,100 ps)
   * - ``rst_n``, ``scan_en``, ``test_mode``
     - 25 ps, 500 ps
     -

The 25 ps minimum input delay assumes that a neighbour's output changes no earlier than 40 ps after its clock, less the 15 ps that neighbouring tile clock pins may differ. The output minimum of -40 ps holds every output to that. Hold that the receiver still needs is repaired inside it, on its inputs.

Floorplan
---------

The tile is square, with a core of 260 rows (70.20 um) on a side and a margin of four rows around it. The side is fixed, because the top is built around the tile and a new synthesis moves the cell area by a few percent. It puts the routed tile near the 54% utilization target, which the floorplan check holds to 53 to 55% on the final layout, and the die under the specification's 5,250 um2. The growth from synthesis to the routed layout is about 1.107 (clock tree, repair and hold buffers, run stc_tile-03). Every bus leaves on the edge opposite its entry, at the same offset and in the same order, so copies placed side by side in one orientation face each other's pins across the channel:

.. list-table::
   :header-rows: 1

   * - Edge
     - Tile pins
   * - west
     - ``w_in_*`` (163), ``d_in_*`` (52), ``scan_in`` (32), ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
   * - east
     - ``w_out_*`` (163), ``d_out_*`` (52), ``scan_out`` (32)
   * - north
     - ``a_in_data`` (256), ordered by window: the 64 bits of K positions 4g to 4g + 3 of both columns for window g, west to east
   * - south
     - ``a_out_data`` (256), at the same x positions

The tile's four window slices sit under the north pins of their windows, west to east, so each slice's activations drop straight in. The trees, accumulators, shadows and the drain register lie along the south and east, next to ``d_out_*``.

The top is square with the array in its south-east part and channels of 10 um between tiles. Around the array:

- north band (about 50 um): the 1,024-bit activation bus from the west edge to the north edge of each tile column, with its route stages and column skew registers. Only M2, M4 and M6 run east and west, and the tiles block the top below M7, so the band needs about 40 um of horizontal tracks. The AXI pins, slave and registers sit in the middle of the north edge.
- west band (about 40 um): input registers, weight skew registers in front of each tile row, and the sequencer beside ``op_valid`` and ``op_ready``. The placer still pulls most of the sequencer to the AXI registers in the middle of the north band, because more of its wires go there. Its beat state is therefore retimed, so that ``op_valid`` reaches only ``op_ready`` and the acceptance register, and the rest of the state may sit anywhere within a cycle of the pins. Its event counters are a module of their own beside the AXI registers, and only the registered event bits cross the core.
- east band (about 25 um): the four converters in front of the tile rows' drain outputs, the result stage and the ``res_`` pins.
- south band (about 25 um): the pruning unit, pipelined west to east between ``prune_in_`` at the south end of the west edge and ``prune_out_`` at the south end of the east edge. It grows to 45 um, with the west and east bands grown to keep the die square, if placement shows its cuts need more tracks.

The top's ports by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``op_*``, ``prune_in_*``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - 1,969
   * - east
     - ``res_*``, ``prune_out_*``, ``scan_out``
     - 413
   * - north
     - ``s_axi_*``, ``aclk``, ``aresetn``
     - 114

``clk`` enters at the middle of the west edge. Skew is held to 100 ps across both levels, checked by flat timing. Neighbouring tiles exchange 215 bits west to east and 256 north to south, flop to flop, so their clock pins must agree within 15 ps at FF.

The 16 tile clock pins sit at the middle of each tile's west edge, on a grid of the tile pitch (82.08 um, a whole number of sites and rows). A strong buffer beside the port feeds two trees:

- The H-tree to the tile pins. A trunk buffer in the channel between tile rows 1 and 2 drives the root, midway between the column pairs. The root drives two L0 buffers one pitch east and west in the same channel. Each L0 drives two L1 buffers one pitch north and south over the tiles on M7, and each L1 sits in a channel between two tile rows and drives the four final drivers of its 2 x 2 block, half a pitch away in each direction. Each final driver stands in the channel west of its tile, 3 um west of the tile's clock pin and level with it, and drives that pin alone. Every pin thus sees the same wire and the same buffers. Until run stc_core-08 each L1 drove its four pins directly, and the pins saw 108 to 119 ps of slew at SS (run stc_core-07), which put the tiles' registers 16 ps later than at 30 ps. The buffers are placed and fixed by the flow (flow/stc_core/clock_htree.tcl), the nets get a rule of double width and spacing, and neither is touched by repair.
- Four band taps, one in the middle of each band, each fed by its own chain of fixed buffers at most 100 um apart. Each register joins the tap of its band, and the tree builder builds a short tree below each tap. The pruning path is the exception: the pruning unit's registers and the top's ``prune_`` registers all join the south tap. The unit lies along the south band from the west band's foot, and in run stc_core-07, 870 of its registers hung on the west tap and 1,182 on the south tap; its stage-3 to stage-4 paths then shared only the buffer beside the port, and the 5% derates on the rest of about 500 ps of latency made all of that run's setup and hold misses. One tree for the whole ring of bands had left its registers 130 ps apart after balancing, because its branch points fell over the tiles.

The band trees are evened out branch by branch, and each tap is then delayed until its registers meet the mean of the tiles' registers: the tile pin plus the tile's mean register insertion delay at SS, read at the pins' slew from a table that the tile flow writes from the routed tile (flow/stc_tile/insertion.tcl: 177.6 ps at an ideal edge, 187.0 ps at 30 ps and 197.9 ps at 80 ps of pin slew, run stc_tile-04). Until run stc_core-08 the target took the mean of the earliest and latest clock-tree arcs of the tile's slow view (155.0 and 183.4 ps), 34 ps under the registers' arrivals that flat timing of both levels read in run stc_core-07. The ``aclk`` tree is delayed at its pin to the mean of the ``clk`` registers. The latency budget at SS in run stc_core-08, at the clock tree and global route on the flow's parasitics, routed on the extracted ones, and after its routed ECO (flow timing):

.. list-table::
   :header-rows: 1

   * - Segment
     - Clock tree
     - Global route
     - Routed
     - After the ECO
   * - port to tile pin, H-tree as built with its final drivers
     - 318.2 to 321.2 ps
     - -
     - -
     - -
   * - tile pins, with 4 trunk delay buffers
     - 425.4 to 428.4 ps
     - 434.7 to 436.7 ps
     - 406.6 to 411.2 ps
     - 406.6 to 411.0 ps
   * - tile insertion, mean register at the pins' slew (tile's table)
     - 183.6 ps at 19.1 ps
     - -
     - -
     - 183.3 ps at 18.2 ps
   * - band registers below their taps before the tap delays (means)
     - west 329, north 536, south 614, east 552 ps
     - -
     - -
     - -
   * - ``clk`` band registers after the tap delays
     - 567.4 to 653.8 ps, mean 610.5 ps
     - 558.6 to 660.6 ps, mean 607.9 ps
     - 491.4 to 612.0 ps, mean 559.7 ps
     - 565.9 to 624.5 ps, mean 593.4 ps
   * - ``aclk`` registers after 20 buffers at the pin
     - 621.0 ps
     - 630.4 ps
     - 608.4 ps
     - 607.9 ps

The balance holds to global route and not after extraction. Routed, the band trees come out faster than the tile pins, so the bands end before the tiles' registers (run stc_core-08: mean 559.7 ps, the east band earliest with a mean of 527.6 ps, against 592.2 ps), and within each band the leaf nets' means spread over 46 to 86 ps. The routed ECO therefore balances the band trees again on the extracted parasitics, leaf by leaf: each leaf net needs round((target - its registers' mean) / 24 ps) BUFx4 delay buffers, and each branch takes in front of its buffer the least that the leaves below it need, from the tap down (run stc_core-08: 182 buffers, 2 at the east tap). Leaf nets over 55 ps of clock slew at SS are split in two halves with a BUFx8 each (9 leaves). Flat timing of both levels after that ECO puts the band registers' mean at 593.4 ps and the tiles' at 591.2 ps. The leaf balance can delay an early leaf but not speed up a late one, so the south tree, which reaches the whole pruning unit, keeps its leaves 581 to 650 ps apart. The south band's tree is the longest at the tree stage, so it sets the latency of everything else. More taps along the south and east bands would shorten every path that two registers do not share.

The ECO has a second round (flow/stc_core/eco_data.tcl) on the first round's extracted layout, which changes no clock net, so that its data repair reads every launch and capture latency as extracted. The input ports' hold delay is placed at the clock tree and at global route against band trees timed on placement estimates, which the balance moves afterwards: in run stc_core-08 ``op_act[154]`` kept five hold buffers and +151.1 ps of hold slack at FF and missed setup by 76.4 ps. The round walks each input's buffer chain and removes hold buffers while the port's hold slack at FF, less each buffer's delay read on the extracted layout, stays above 15 ps (flow/stc_core/input_trim.tcl). In run stc_core-09 it removed 1,582 buffers and the inputs' setup misses went. Routing every data net again, as both rounds do, then moves the slack of paths that the round leaves alone, by 35.2 ps of hold at FF on ``op_act[479]`` in that run (27.9 ps on its data wires, 8.1 ps on its capture clock). Larger margins did not hold it (run stc_core-10).

Each round therefore routes the nets that it did not touch inside their old global-route guides (flow/stc_core/eco_close.tcl). The guides stay in the database after detailed routing. The closing finds the touched nets (those of new, resized or moved cells, and those whose pins changed, such as a removed buffer's input net), saves the guides of all others, takes up every signal wire but those of the untouched clock nets, routes the whole top globally for the touched nets' guides and puts the saved guides back before the detailed route. Keeping the untouched nets' wires as well would leave them as they were, but that route stopped with DRT-1231 in three of four attempts (runs stc_core-06 and -07). In run stc_core-18 the first round with kept wires stopped with it in each of its route attempts, each time on the scan input of another untouched flip-flop, so the retry that takes up one cell's wires did not converge there. That run also showed that the retry had never worked: the router's error holds only its code, and the retry now reads the pin from the round's log. In run stc_core-11, 1,230 of 64,280 untouched nets changed their extracted capacitance by more than 0.5 fF in the second round (at most 13.2 fF), against 4,525 nets, touched ones included, and 35.5 fF in run stc_core-09 (``make report-eco-moved``, scripts/eco_moved.py), and the sign-off's misses fell from -21.7 ps of setup, -20.3/-15.4/-16.6 ps of hold and 3 slew pins to -11.7 ps of setup, -3.5 ps of hold at SS alone and one slew pin. Routed again inside its guides, a net with many loads still moves its per-load delays: the worst setup path of run stc_core-11 lost 5.6 ps on a 19-load net whose capacitance changed by under 0.5 fF. A third round (flow/stc_core/eco_last.tcl) repairs what the second round's route left, with no trim and no clock change.

In the third round the route has to leave the repaired paths as the repair timed them. Two runs showed where it did not. With guides kept (runs stc_core-12 and -13, the same repair but for one slew buffer) the worst setup path came out +1.7 ps and -25.1 ps, and with every untouched net's wires kept as well (run stc_core-14) -31.9 ps, each time on the same step: the 19-load net of ``place11546`` in the pruning unit, which the repair touched through a load that it resized or whose pins it swapped, and which it therefore timed on a placement estimate; routed anew, its far load's wire took 61 to 102 ps. The third round therefore repairs setup by threshold-voltage swaps alone. The flavours of an ASAP7 cell share their layout but for the implant layers, so a swap leaves every pin and wire in place, and the closing counts a swapped cell's nets as untouched. Each pass moves every logic cell on the paths under 10 ps of slack one flavour faster and reads the extracted parasitics again, so that the next pass times the wires that the layout keeps. Slew and hold repair follow, and the closing keeps the wires of every untouched net (``keep_wires``). In run stc_core-15 two passes swapped 183 cells and read +10.9 ps; routed, the flow's own extracted timing read +11.0 ps, and 39 of 65,636 untouched nets changed capacitance by more than 0.5 fF (566 in run stc_core-12). Up to run stc_core-17 the round's hold repair gave the checks at the tiles' clock pins 4 ps more hold uncertainty than the SDC's 8 ps, since the tile's fast view read hold at its data inputs up to 7.2 ps better than flat timing. The views that the flow writes since run stc_tile-05 agree with flat timing to 3.3 ps at FF on run stc_core-17's layouts, within the repair's 5 ps margin, and with them the extra 4 ps would have put 310 tile-input endpoints under the margin at FF instead of 84, with the top's hold buffers already at 7.48% of its cell area against 8%; so the repair now keeps the SDC's uncertainty at the tiles. Flat timing of both levels counts the port budgets from the mean clock arrival over the registers of both levels, 5.9 ps earlier at SS than the mean over the top's own registers that the sign-off uses, so an input path that the sign-off passes by less than that misses flat. A hold buffer that the round put beside an input's register (run stc_core-16) split a long routed input net. Routed again, the net came out 15 fF shorter and the path 6.4 ps short of hold at FF. The round therefore puts a BUFx2 between the port and the port's buffer, on each input path within 13 ps of hold at SS (the margin and 8 ps more), so that only the two short nets at the pin are routed again and the long net keeps its wires. In run stc_core-17 it buffered ten ``op_act`` inputs, and flat hold at SS went from -0.5 ps to +6.8 ps.

The route of each round still moves some untouched nets where they pass the pins of its new cells, so a fourth round runs the third round's script again on the third round's extracted layout. In the release-1.3 run the third round put three slew buffers halfway along operand input wires on the west edge. Its route moved ``net3508``, an untouched wire of the same stretch, from 28.0 to 35.4 fF, and its load ``place12334/A`` went from 230.5 to 329.0 ps, over the 320 ps limit. The round's 20 ps reading margin cannot cover a change of that size; only a reading after the route can. Both rounds also give a BUFx4 of its own, beside the register, to each register clock pin over 55 ps at SS whose net drives fewer than 4 registers. The first round's leaf split does not reach such a register. In the release-1.3 run, the tree builder had hung ``prune_out_valid`` 168 um from its south-band leaf, and the clock tree stage's repair_design had split that wire with two buffers; the register's clock pin read 87.3 ps at SS, and 85.2 ps at TT in sign-off against 60. Run stc_core-20 ran the fourth round on that run's third-round layout. It buffered three such clock pins, read at 11.9 to 14.4 ps on placement estimates after the buffer, and two data pins (runs/stc_core-20-fourth-round.rst). Run stc_core-21 is the first full build with both (runs/stc_core-21-tile-06.rst). Its third round buffered the clock pins of two reset-copy registers, one of them at 126.2 ps at SS, and its fourth round added 3 hold buffers and no other cell; sign-off found no data pin over 320 ps (worst 298.6 ps at SS) and no register clock pin over 60 ps at TT (worst 49.1 ps).

Sizes
-----

The first synthesis of each level set the sizes below (runs stc_tile-01 and stc_tile-04 for the tile, stc_core-02 for the top). The tile's row is that of run stc_tile-06, with the drain gate.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Flip-flops
     - Cell area
     - Placed cells
   * - ``stc_tile``
     - 20,147
     - 1,650
     - 2,429 um2 synthesized, 2,680 um2 routed
     - 21,532 routed
   * - ``stc_core``, own logic
     - 41,513
     - 9,479
     - 7,083 um2 placed
     - 48,262

The tile has 1,650 flip-flops against the 1,984 that 32 chains of 62 allow. Its core is 260 rows (70.20 um) on a side, and a margin of four rows on each side gives a die of 72.36 um (5,236 um2). The routed tile stands at 54.9% utilization (run stc_tile-06).

The top's own logic is larger than the 18,000 cells of the first estimate and the 30,000 of the plan: the pruning unit alone is about 16,000 cells and 2,100 flip-flops, and the skew and route pipelines hold 4,200 flip-flops.

COLUMNS is 4. Sixteen tiles of 21,532 cells and the top's 48,262 make 392,774 placed cells, and three columns would make about 295,000, so four columns come nearest the planned 402,000. Four columns also give the 1,024 dense MACs per cycle that the workload measures.

With 72.36 um tiles and channels of 9.72 um (10 um rounded down to the tiles' pin grid) the array is 4 x 72.36 + 3 x 9.72 = 318.6 um square. Bands of about 50 um (north), 45 um (west), 31 um (east) and 26 um (south), rounded to the grid, give a die of 394.74 um square (0.156 mm2).

Power
-----

There is one supply, VDD and VSS. The tile uses M1 to M6, with followpins on M1 and M2, straps on M5 and M6, and its power pins on M6. The top routes signals on M1 to M7 and power on M8 and M9, with via stacks down to the tiles' M6 straps at most 20 um apart along each strap.

The 3% static drop per rail is shared out: 1% inside the tile and 2% at the top, because the two levels' drops add. The tile's own sign-off is fed at the top's via-stack points, not along the whole strap, so its figure includes the drop between stacks. The top is fed at bump sites on M9 at most 40 um apart per rail. The first power estimate, about 0.5 W at 1.2 GHz, is 2.5 W/mm2 over the die and nearer 3.5 W/mm2 over the array. The workload's power replaces it once it exists, and the split is checked against it.

DFT
---

Every flip-flop is a scan flip-flop. The tile has 32 chains of at most 62 flip-flops, so it may hold at most 1,984 flip-flops, and the four tiles of a row, joined by abutment from ``scan_out`` to the next ``scan_in``, form core chains of at most 248. The top's own ``clk`` flip-flops form 40 chains of at most 250 and its ``aclk`` flip-flops one more. The clock gates' test enable is ``test_mode``.

RTL freeze
----------

The RTL is frozen at commit 5836f45, the last change being the retimed sequencer that the placed top's timing called for (run stc_core-02). Since then a change to ``rtl/`` needs a reason from a report, a review or a failing test, named in its commit. The one change since is the clock gate of the tile's drain register (commit 6bd9b62), which the requirements' clock gating of the drain registers asks for. Two open results may give such a reason: the beat counter's setup miss at global route, and the hold-buffer share of the top (run stc_core-03).
