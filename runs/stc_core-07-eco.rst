stc_core-07: the routed ECO balances the band trees leaf by leaf
=================================================================

The routed ECO (``make stc_core-eco``) on the routed layout of run stc_core-06 (flow variant ``base``, unchanged), with 12 threads, in three attempts: the first with the ECO script of commit a2a142e, the second with that of commit bb8a154, the third with that of commit 965e299. The first and the third had a sign-off run, ``signoff run signoff/stc_core.toml -j 12`` (the layout of the flow variant ``eco``). The tile is that of run stc_tile-04, read as its routed views. Figures are at SS unless marked.

.. image:: pictures/stc_core-07-eco.png

The routed top after the third attempt, in the colours of run stc_core-04 (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco NAME=stc_core-07-eco``). Its clock, with the H-tree nets white and the ECO's delay and split buffers among the band trees' buffers, is ``pictures/stc_core-07-clock.png`` (``GROUPS=clock``).

Changes from run stc_core-06's ECO
----------------------------------

- The band trees are balanced leaf by leaf, not tap by tap. Each leaf net (a net that drives registers' clock pins) needs round((target - mean) / 24 ps) delay buffers, where the target is the tiles' registers (tile pin mean plus the tile's mean insertion delay, 562.1 ps) and the mean is that of its registers on the extracted parasitics. Every branch of a band tree takes in front of its buffer the least that the leaves below it need, less what the branches above it took, from the band tap down. A BUFx4 in front of a clock buffer adds about 24 ps.
- Leaf nets whose registers see more than 55 ps of clock slew at SS: the first attempt upsized their driver to BUFx16f; the second splits them in two halves, each with a BUFx8 at its centre.
- Routed nets keep their extracted parasitics; the nets that the ECO makes or changes are estimated from placement (``est::set_parasitics_src placement`` after ``read_spef``), where before they were timed with no wire (EST-0027). Clock wires are estimated as M6, the layer that the tree runs on, in place of the platform's 51 ohm/um: with that default, the changed clock nets read up to 124 ps late on a copy of run stc_core-06.
- The second attempt routed incrementally and, when that stopped with DRT-1231, took up every signal net's wires and routed again in the same session. The third takes up every signal net's wires before it routes, and routes the whole top from its global-route guides.

The first attempt
-----------------

.. code-block:: text

   [INFO FLW-0985] ECO before: clk_band_west registers mean 540.5 ps (510.7 to 570.0), 139 leaf nets with means 514.9 to 570.0 ps, clock slew up to 78.4 ps at SS.
   [INFO FLW-0985] ECO before: clk_band_north registers mean 543.6 ps (518.2 to 570.3), 124 leaf nets with means 518.4 to 566.3 ps, clock slew up to 65.3 ps at SS.
   [INFO FLW-0985] ECO before: clk_band_south registers mean 526.9 ps (493.3 to 568.0), 49 leaf nets with means 494.2 to 568.0 ps, clock slew up to 79.8 ps at SS.
   [INFO FLW-0985] ECO before: clk_band_east registers mean 506.5 ps (475.8 to 525.4), 37 leaf nets with means 476.7 to 520.6 ps, clock slew up to 61.6 ps at SS.
   [INFO FLW-0983] ECO: clk_band_east tap takes 2 delay buffers against a target of 562.1 ps.
   [INFO FLW-0987] ECO: 9 leaf drivers upsized, 206 clock delay buffers inserted.
   [INFO RSZ-0038] Inserted 23 buffers in 34 nets.
   [INFO RSZ-0051] Resized 52 instances: 13 up, 0 up match, 0 down, 39 VT
   [INFO RSZ-0032] Inserted 544 hold buffers.
   [INFO FLW-0980] ECO: 1367 instances new, resized or moved; wires of 24406 nets taken up.
   [INFO DRT-0199]   Number of violations = 18829.   (then 1603, 806, 45, 4, 4, 0)
   [INFO FLW-0971] routed func slow: setup WNS -12.5 ps, TNS -126.0 ps; hold WNS 4.4 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 168.7 ps, TNS 0.0 ps; hold WNS -11.3 ps, TNS -94.2 ps
   [INFO FLW-0972] Clock arrival (ps): clk regs        9372     567.0     541.8     597.9
   [INFO FLW-0972] Clock arrival (ps): aclk regs        107     581.1     579.1     582.6
   [INFO FLW-0972] Clock arrival (ps): tile pins         16     392.6     388.7     395.5

The incremental route converged with no DRT-1231, and the whole ECO took 3,219 s. The ``clk`` registers moved from 475.8 to 570.3 ps (mean 536.1) to 541.8 to 597.9 ps (mean 567.0), against 562.1 ps for the tiles' registers, and ``aclk`` came within 14.1 ps of them.

Its sign-off run took 40 minutes (DRC 2,376 s of it), SIGNOFF FAIL, 26 checks passed (DRC on the command's sampled windows, LVS, routing, IR, power and gatesim among them):

.. code-block:: text

   FAIL slack      setup/func/SS: -0.012491 ns, u_prune.candidate_sum_s3[106]/QN to u_prune.first_mask_s4[35]/D;
                   27 of 26814 endpoints miss, by 0.126 ns in all
                   hold/func/FF: -0.011309 ns, u_operand_skew.weight_q[18]/QN to u_operand_skew.weight_q[85]/SI;
                   21 of 26812 endpoints miss
                   hold/func/TT: -7.6e-05 ns, the same path; 2 endpoints miss
                   pending/output_setup/func/SS: nothing fails under the pending row (scan_out[147] +11.7 ps)
   FAIL clocks     slew/func/TT: 60.941 ps (at most 60), u_prune.block_q[665]/CLK; 4 of 9479 pins over
                   pending/port_skew/func/SS/clk: nothing fails under the pending row (28.9 ps, at most 41.7)
   OPEN electrical slew/func/SS: 1 pins over; worst u_operand_skew.act_q[969]/D 0.3207 ns (at most 0.32)
   FAIL record     setup_slack_ns: -0.012491, recorded as -0.056992

Port skew passes at every corner (28.9 ps at SS), and so does ``scan_out[144]``: the setup repair buffered its 300 um wire.

- The remaining setup misses are inside the pruning unit: the launch register's leaf at 569.1 ps, the capture register's early arrival 485.0 ps after derating. The two share only the first levels of the south band's tree, so the 5% derates on the unshared 500 ps and the skew that the delay buffers left between the two leaves both count. The path is mostly logic: 16 cells after the launch register, and 91.5 ps at an OR2 behind a 49-load net that a BUFx16f drives (44.0 fF), that net's wire included.
- The hold misses at FF are scan shift paths between neighbouring operand registers (``weight_q[18]`` to ``weight_q[85]/SI``), which the repair saw with 5 ps of margin. The repair timed the clock nets that the delay buffers changed on estimates, which read later than the routed wires; the capture leaf came out later than the repair assumed.
- The clock slew: upsizing the driver of the south band's leaf 27 to BUFx16f took its worst register from 79.8 to about 63 ps at SS, but that leaf spans 67 um (x 78 to 145 um) with 15.5 fF of wire, so the slew comes from the wire.
- The electrical slew pin ``act_q[969]/D`` lies at the end of a net that the repair's ``wire6602`` (BUFx12f) drives with 34.1 fF: its placement estimate was under the routed wire.

The second attempt
------------------

Split leaves in place of upsized drivers, and delay buffers placed east of their cell near the die's west edge (the first try of this attempt stopped with RSZ-0086 on a negative location, for a split leaf's buffer at the edge).

.. code-block:: text

   [INFO FLW-0986] ECO: clknet_leaf_27_clk_band_south (30 registers) at 79.8 ps of clock slew split in two.
   [INFO FLW-0987] ECO: 18 clock leaf buffers for split leaves, 216 clock delay buffers inserted.
   [INFO FLW-0985] ECO after: clk_band_south registers mean 575.0 ps (549.4 to 596.8), 50 leaf nets with means 551.3 to 596.0 ps, clock slew up to 52.1 ps at SS.
   [INFO RSZ-0032] Inserted 1085 hold buffers.
   [INFO FLW-0980] ECO: 1407 instances new, resized or moved; wires of 24242 nets taken up.
   [INFO DRT-0199]   Number of violations = 18356.   (then 1525)
   [ERROR DRT-1231] Pin u_result_stage.g_row\[1\].u_convert.fine_shift\[0\]$_DFF_P_/D does not have access point
   [WARNING FLW-0984] ECO: ... wires of all 41553 signal nets taken up, routing the whole top again.
   [INFO DRT-0199]   Number of violations = 19331.   (then 4753, 3001, 1239, and 1226 in every pass from the 5th to the 19th)

The incremental route stopped in its third pass on an untouched pin, as in run stc_core-06. Routed again in the same session with every wire taken up, the router stalled at 1,226 violations, its passes taking under a minute each, and the attempt was stopped. The whole-top route of run stc_core-06, from the same kind of guides in a fresh session, had converged, so the third attempt routes the whole top from the start. Its repair inserted twice the first attempt's hold buffers (1,085 against 544), with the same margin; the split leaves' buffers moved those leaves by about a buffer, and the repair read the changed clock nets on estimates.

The third attempt
-----------------

The same clock changes and repair as the second attempt (the estimates and the repair read the same database), then every signal net's wires taken up and the whole top routed from its guides in the same session, before any incremental route:

.. code-block:: text

   [INFO FLW-0987] ECO: 18 clock leaf buffers for split leaves, 216 clock delay buffers inserted.
   [INFO RSZ-0038] Inserted 23 buffers in 34 nets.
   [INFO RSZ-0040] Inserted 6 buffers.
   [INFO RSZ-0032] Inserted 1085 hold buffers.
   [INFO FLW-0980] ECO: 1407 instances new, resized or moved, on 2531 nets.
   [INFO FLW-0984] ECO: wires of all 65802 signal nets taken up; the whole top is routed again.
   [INFO DRT-0199]   Number of violations = 18077.   (then 3668, 1669, 44, 7, 6, 6, 0)
   [INFO FLW-0971] routed func slow: setup WNS -21.2 ps, TNS -442.1 ps; hold WNS -2.5 ps, TNS -2.5 ps
   [INFO FLW-0971] routed func fast: setup WNS 172.5 ps, TNS 0.0 ps; hold WNS -15.4 ps, TNS -127.6 ps
   [INFO FLW-0972] Clock arrival (ps): clk regs        9372     566.3     544.9     592.7
   [INFO FLW-0972] Clock arrival (ps): aclk regs        107     581.5     579.6     582.9
   [INFO FLW-0972] Clock arrival (ps): tile pins         16     393.4     389.3     396.4
   stc_core eco: done in 3145 s

The whole-top route converged in eight passes, and the ECO took 3,145 s, no longer than the first attempt's incremental one. The ``clk`` registers lie within 47.8 ps (544.9 to 592.7 ps, mean 566.3 ps against the tiles' 562.1 ps), against 94.5 ps before the ECO, and ``aclk`` 15.2 ps after their mean.

Every setup and hold miss left is inside the pruning unit in the south band: stage 2 to 3 and stage 3 to 4 and 5, and scan shift between its registers. Its registers hang on many leaves of the south band's tree whose means the ECO left between 551.3 and 596.0 ps (its estimate after the clock changes), and the split leaves and the delay buffers sit on branches that two such registers do not share, so both the skew between leaves and the derates on the unshared part count. The leaf balance brings every leaf up to the target but cannot make a late leaf earlier, so the south band's spread stays. The hold repair saw those clock nets on estimates, with 5 ps of margin, which the misses (up to 15.4 ps at FF) exceed. Setup came out 8.7 ps worse than in the first attempt, which differed also in its upsized leaves, its incremental route and half the hold buffers; the share of the whole-top route alone was not measured.

Sign-off of the third attempt
-----------------------------

``signoff run signoff/stc_core.toml -j 12 --record`` took 38 minutes (DRC 2,246 s of it). SIGNOFF FAIL, 26 checks passed:

.. code-block:: text

   PASS lock size design placement structure equiv coverage bench crossings grid parasitics corners
        macros gatesim power lvs ir mutants rtl routing exceptions constrained sdc drc levels goals
   OPEN electrical slew/func/SS: 1 pins over; worst u_operand_skew.act_q[969]/D 0.3208 ns (at most 0.32)
   FAIL slack      setup/func/SS: -0.021247 ns, u_prune.candidate_mask_s3[120]/QN to u_prune.first_carry_s4[85]/D;
                   47 of 26814 endpoints miss, by 0.4421 ns in all
                   hold/func/SS: -0.002537 ns, u_prune.candidate_carry_s3[7]/QN to u_prune.candidate_carry_s3[6]/SI
                   hold/func/TT: -0.007279 ns, the same path; 4 endpoints miss
                   hold/func/FF: -0.015364 ns, u_prune.candidate_mask_s2[4]/QN to u_prune.candidate_mask_s3[4]/D;
                   35 of 26812 endpoints miss
                   pending/output_setup/func/SS: nothing fails under the pending row (scan_out[147] +8.6 ps)
   FAIL clocks     pending/port_skew/func/SS/clk: nothing fails under the pending row
                   pending/slew/*: nothing fails under the pending row
   N/A  record     14 figures were written to runs/signoff.csv, not compared

The clock slew passes at 50.0 ps at TT (against 60; 67.9 ps before the ECO) and the port skew at 21.5 ps at SS and 22.6 ps at FF (against 41.7; 53.4 ps before the ECO), so their pending rows, and the output row, are removed. DRC passed on the 320 of 1,600 windows that the command drew. Power 201.6 mW. The figures of this run are in runs/signoff.csv.

Own checks of the routed layout:

.. code-block:: text

   make check-cells-routed           FIGURE slvt_percent_stc_core 5.12, CHECK PASS
                                     FIGURE hold_area_percent_stc_core 8.39
                                     CHECK FAIL hold_area_percent_stc_core: hold buffers are 8.39% of the cell area, not under 8%
                                     stc_core: 58924 standard cells of 7997.0 um2, 3016 SLVT, 9206 hold buffers of 671.1 um2
   make check-floorplan-core-routed  FLOORPLAN PASS stc_core (394.470 um square, 41 chains holding 9479 scan flip-flops)
   make check-scan-core              FIGURE scan_longest_chain_stc_core 235, CHECK PASS scan_stc_core
   make check-ir-sum                 VDD: tile 0.195% and top 0.774%, together 0.97%; VSS: tile 0.222% and top 1.403%, together 1.63%; CHECK PASS

``make check-flat-timing CROSS_CORE_RUN=build/signoff/stc_core-07`` (flat timing of both netlists and both SPEF files), at SS:

.. code-block:: text

   FIGURE flat_setup_ns_slow -0.0212
   FIGURE flat_hold_ns_slow -0.0025
   FIGURE tile_top_setup_ns_slow 0.0053
   FIGURE top_tile_hold_ns_slow 0.0101
   FIGURE tile_tile_hold_ns_slow 0.0674
   CHECK FAIL level_skew_ns_slow: 158.7 ps of skew across both levels, over the 100 ps limit
   clk at 9372 top registers: 544.9 to 592.7 ps, mean 566.3 ps
   clk at 26400 tile registers: 584.2 to 615.0 ps, mean 596.3 ps
   FIGURE neighbour_skew_ns_slow 0.0036

and at FF (``make check-flat-timing-fast``, run alone, since make stops after the slow corner's failure):

.. code-block:: text

   FIGURE flat_setup_ns_fast 0.1621
   CHECK FAIL top_tile_hold_ns_fast: -18.5 ps from u_operand_skew.g_row[0].data_stage[148]$_DFF_P_/QN
     to g_row[0].g_col[0].u_tile/w_out_data[148]$_DFF_P_/D
   FIGURE flat_hold_tns_ns_fast -4.6401
   FIGURE tile_tile_hold_ns_fast 0.0240
   FIGURE level_skew_ns_fast 0.0997
   CHECK PASS level_skew_ns_fast
   FIGURE neighbour_skew_ns_fast 0.0035
   CHECK PASS neighbour_skew_ns_fast

The drain paths from the tiles into the result stage now pass flat (+5.3 ps at SS; -41.3 ps before the ECO), and so do the skew across both levels at FF (99.7 ps against 100), the neighbour tile clock pins (3.5 ps) and tile-to-tile hold (+24.0 ps). Flat timing shows what the ECO's target missed: the tiles' registers lie at 584.2 to 615.0 ps, mean 596.3 ps, 202.9 ps after their pins (mean 393.4 ps), while the target came from the clock-tree arcs of the tile's slow view, 155.0 and 183.4 ps, which give 562.1 ps. The band registers therefore stand about 30 ps before the tiles' (level skew 158.7 ps at SS with derates, top-to-tile hold -18.5 ps at FF flat, which the sign-off run reads through the tile's view and does not see). The target should come from the tile's own register arrivals (its sign-off reports 202.5 ps of insertion at SS), not from its view.

The hold buffers pass 8% of the top's cell area: 8,121 came from the tree and global-route stages of run stc_core-06, and this ECO added 1,085.

.. list-table::
   :header-rows: 1

   * - Figure
     - stc_core-06, before its ECO
     - stc_core-07, first attempt
     - stc_core-07, third attempt
   * - setup at SS, sign-off
     - -16.0 ps (-24.3 ps on ``scan_out[144]``)
     - -12.5 ps (27 endpoints)
     - -21.2 ps (47 endpoints)
   * - hold at FF, sign-off
     - -19.6 ps (609 endpoints)
     - -11.3 ps (21 endpoints)
     - -15.4 ps (35 endpoints)
   * - port skew of ``clk``, SS
     - 53.4 ps
     - 28.9 ps
     - 21.5 ps
   * - clock slew at TT
     - 67.9 ps (29 pins)
     - 60.9 ps (4 pins)
     - 50.0 ps
   * - slew pins over 320 ps at SS
     - 7
     - 1
     - 1
   * - ``clk`` registers, flow, SS
     - 475.8 to 570.3 ps
     - 541.8 to 597.9 ps
     - 544.9 to 592.7 ps
   * - ``aclk`` mean after ``clk`` mean, flow, SS
     - 45.4 ps
     - 14.1 ps
     - 15.2 ps
   * - hold buffers
     - -
     - 544 added
     - 1,085 added (8.39% of cell area)

What follows
------------

- The pruning unit's registers on one subtree of the south band's tree, or the unit kept compact (a region or a wider south band), so that its stage-to-stage paths share their clock down to the last levels; then setup and hold there lose the derates and the skew that the leaf balance leaves.
- A second ECO round on this layout's extraction, with no clock change, so that the repair reads every clock net as routed; it needs the hold buffers' share kept under 8%, by resizing rather than inserting where the misses are a few ps.
- The band trees balanced on parasitics that match extraction before routing, so that the ECO's clock changes stay small.
- The incremental route: DRT-1231 struck untouched pins in three of four attempts, so the ECO routes the whole top again (52 minutes with final and GDS).
