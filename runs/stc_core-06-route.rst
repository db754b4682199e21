stc_core-06: the H-tree routed, with the bands rebalanced in the ECO
=====================================================================

The flow of run stc_core-05 taken through detailed routing, extraction and the routed ECO, from the placed database of run stc_core-04 (the placement inputs did not change), ``make stc_core-final`` at commit a41c913 with 12 threads; the ECO attempts ran at commits e6f04f9 and 13bca03, and the sign-off run at 43a3f19. The tile is that of run stc_tile-04, read as its routed views, and gives SIGNOFF PASS again with the installed sign-off command (``make signoff-tile``, 3 cores, 28 checks pass). Figures are at SS unless marked.

.. image:: pictures/stc_core-06-route.png

The routed top before the ECO, in the colours of run stc_core-04 (``make picture LEVEL=stc_core STAGE=6_final NAME=stc_core-06-route``). The clock of the same database, with the H-tree nets white, is ``pictures/stc_core-06-clock.png`` (``GROUPS=clock``).

Changes from run stc_core-05
----------------------------

- The flow's constraints give ``scan_in`` and ``scan_out`` the shift-rate multicycle of ``scan_en``.
- The delay buffers at the taps and the ``aclk`` pin stand 2 um apart, and each round inserts seven tenths of the buffers still missing before it measures again. Two attempts of the clock tree were stopped before this one: with the assumed 25 ps step ten buffers overshot the west band by 23 ps, and a step measured on one buffer overshot ``aclk`` by 195 ps, since the first buffer at the pin also unloads the port's driver.
- Detailed routing gives the H-tree nets a rule of double spacing at the default width (``flow/stc_core/pre_detail_route.tcl``). With the double width of global routing, the first routing attempt stalled for 15 passes at 120 to 166 markers, every one a Rect Only marker on M3 to M5 on an H-tree net where a wide wire meets a via, and was stopped.
- The routed ECO delays each band tap on the extracted parasitics, repairs setup with 2 ps of margin before hold, and rewires the nets within 3 um and two rows of every touched cell.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 21 min
     - tile pins 415.8 to 418.0 ps, ``clk`` registers 554.4 to 625.6 ps (mean 588.4), ``aclk`` registers 592.4 to 594.6 ps; 7,017 hold buffers
   * - global route
     - about 20 min
     - no overflow (10.9% of the resources); 1,104 more hold buffers; setup -18.8 ps (``u_sequencer.op_ready/D``), hold +5.7 ps SS, +4.5 ps FF
   * - detailed route
     - 2,399 s
     - violations by pass 18,184, 3,529, 1,650, 21, 0
   * - final, GDS, routed timing
     - 550 s
     - see below

.. code-block:: text

   [INFO FLW-0962] clk_west_delay: 9 delay buffers, mean arrival 582.2 ps against 586.6 ps.
   [INFO FLW-0962] aclk_delay: 19 delay buffers, mean arrival 592.7 ps against 587.9 ps.
   [INFO FLW-0971] global route slow: setup WNS -18.8 ps, TNS -18.8 ps; hold WNS 5.7 ps, TNS 0.0 ps
   [INFO FLW-0972] Clock arrival (ps): clk regs        9372     582.6     538.9     610.9
   [INFO FLW-0972] Clock arrival (ps): aclk regs        107     602.4     600.3     604.4
   [INFO FLW-0972] Clock arrival (ps): tile pins         16     419.8     418.1     421.6
   [INFO FLW-0909] H-tree: 18 nets routed at default width with double spacing.
   [INFO FLW-0971] routed func slow: setup WNS -28.6 ps, TNS -242.2 ps; hold WNS -10.4 ps, TNS -21.4 ps
   [INFO FLW-0971] routed func fast: setup WNS 150.2 ps, TNS 0.0 ps; hold WNS -19.6 ps, TNS -1655.0 ps
   [INFO FLW-0972] Clock arrival (ps): clk regs        9372     536.1     475.8     570.3
   [INFO FLW-0972] Clock arrival (ps): aclk regs        107     581.5     579.5     583.0
   [INFO FLW-0972] Clock arrival (ps): tile pins         16     392.9     388.8     395.9

Routed, before the ECO
----------------------

The balance made at the tree did not survive extraction. The tile pins stayed within 7.1 ps, but the band trees came out faster than at global route, by 46 ps on average against 27 ps for the tile pins, and unevenly. Measured on the extracted parasitics (band registers, ps):

.. list-table::
   :header-rows: 1

   * - Band
     - Registers
     - Mean
     - Earliest
     - Latest
   * - west
     - 3,879
     - 540.5
     - 510.7
     - 570.0
   * - north
     - 3,272
     - 543.6
     - 518.2
     - 570.3
   * - south
     - 1,269
     - 526.9
     - 493.3
     - 568.0
   * - east
     - 991
     - 506.5
     - 475.8
     - 525.4

The tiles' registers lie at 392.9 ps plus 155.0 to 183.4 ps, 562.1 ps in the middle. With the bands 18 to 56 ps early, band registers launched into the tiles too soon (hold -19.6 ps at FF, 1,655 ps in all, on ``rst_n``, ``scan_in``, ``w_in_data`` and ``a_in_data`` of the tiles), the tile drain into the result stage's converter missed setup by 16.0 ps, and ``aclk`` came 45.4 ps after the ``clk`` mean. The ``aclk`` tree and the H-tree changed less from global route to extraction than the band trees, whose many short leaf nets the global-route estimate overstates.

Two setup misses are not skew:

- ``scan_out[144]`` (-28.6 ps): the last flip-flop of its chain, ``u_operand_skew.g_row[0].data_stage[148]``, stands about 300 um of wire from the port, three BUFx16f in between. The sign-off ``func`` mode times the scan outputs at the operand budget, so the chain's stitch must end near its port.
- The pruning unit's stage-3 sums (``candidate_sum_s3``, -10.6 ps), inside the south band.

Routed ECO, stopped
-------------------

``make stc_core-eco`` ran twice on this layout and was stopped both times in detailed routing, so no ECO'd layout exists for this run. Its repair, before routing:

.. code-block:: text

   [INFO FLW-0983] ECO: clk_band_west mean 540.5 ps against 562.1 ps, 1 delay buffers.
   [INFO FLW-0983] ECO: clk_band_north mean 543.6 ps against 562.1 ps, 1 delay buffers.
   [INFO FLW-0983] ECO: clk_band_south mean 526.9 ps against 562.1 ps, 1 delay buffers.
   [INFO FLW-0983] ECO: clk_band_east mean 506.5 ps against 562.1 ps, 2 delay buffers.
   [INFO RSZ-0034] Found 47 slew violations.
   [INFO RSZ-0038] Inserted 22 buffers in 34 nets.
   [INFO RSZ-0094] Found 98 endpoints with setup violations.
   [INFO RSZ-0051] Resized 91 instances: 19 up, 0 up match, 0 down, 72 VT
   [INFO RSZ-0046] Found 339 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 425 hold buffers.
   [INFO FLW-0980] ECO: 552 instances new, resized or moved; wires of 6782 nets taken up.

The repair's own figures were read on extracted parasitics for the untouched nets and with no wire on the new ones, so they are estimates. Setup repair could not fix ``scan_out[144]``, which stood at -38.4 ps once the north band was delayed.

The first attempt stopped in the third routing pass with ``DRT-1231`` (a pin with no access point) on ``u_operand_skew.g_column[2].data_stage[442]/D``. The second took up the wires of every net within 3 um and two rows of a touched cell (13,710 nets), and on that error took up the named pin's net and started the router again. It stopped at the same pin in the same pass, and was stopped there, since a third pass would not have left time for sign-off.

That flip-flop and its neighbours are the same cells at the same places as in the routed layout, and no new cell stands within 1 um of it. Its D net (``data_stage[186]``) lost its wires because a cell on it was touched, and the pin's access points are now taken by the kept wires of other nets that pass over it. Taking up only the cells' own nets near a change does not cover that. The ECO must also take up the nets whose wires pass over each pin of every net that it reroutes.

Sign-off of the layout before the ECO
-------------------------------------

``signoff run signoff/stc_core.toml -D layout=base -j 12`` on the routed layout before the ECO took 37 minutes. SIGNOFF FAIL:

.. code-block:: text

   PASS lock size placement design structure equiv crossings grid coverage parasitics bench corners
        macros gatesim power lvs ir rtl mutants routing exceptions constrained sdc drc levels goals
   OPEN electrical slew/func/SS: 7 pins over; worst _48206_/Y 0.368 ns (at most 0.32)
   OPEN slack      setup/func/SS: -0.015974 ns, g_row[0].g_col[3].u_tile/d_out_data[0] to
                   u_result_stage.g_row[0].u_convert.magnitude[41]; 37 of 26814 endpoints miss
                   output_setup/func/SS: -0.024321 ns, u_operand_skew.g_row[0].data_stage[148] to scan_out[144]
                   hold/func/SS: -0.00939 ns, op_act[963] to u_operand_skew.act_q[963]; 6 endpoints miss
                   hold/func/FF: -0.01957 ns, u_clk_reset.rst_n_copies[11] to g_row[2].g_col[3].u_tile/rst_n;
                   609 of 26812 endpoints miss
   FAIL clocks     slew/func/TT: 67.87 ps (at most 60), u_prune.block_q[665]/CLK; 29 of 9479 pins over
                   port_skew/func/SS/clk: 0.053417 ns (at most 0.041665), u_result_stage.g_row[2].lane[5]/CLK
                   at 0.4496, mean 0.503; 34 of 2068 port registers over
   FAIL record     setup_slack_ns: -0.024321, recorded as -0.056992

The record item fails because runs/signoff.csv holds the figures of run stc_core-04's ECO'd layout, which the configuration signs off by default; this run's figures were not recorded over them. DRC passed on the 320 of 1,600 windows that the command drew, and LVS, routing, IR drop, power (200.5 mW) and the gate-level simulation passed (``FIGURE dense_macs_per_cycle 1024``).

Setup, hold, port skew and most of the level skew below come from the early band trees, which the stopped ECO was to delay by 26 to 52 ps. The clock slew at TT is on the leaves of the south band's tree, which the tree builder drove from a tap in the middle of a 394 um band; run stc_core-04's tree passed this after its ECO.

Own checks on the layout before the ECO
---------------------------------------

``make check-flat-timing CROSS_CORE_RUN=build/signoff/stc_core-06-base`` (flat timing of both netlists and both SPEF files):

.. code-block:: text

   FIGURE flat_setup_ns_slow -0.0413
   CHECK FAIL tile_top_setup_ns_slow: -41.3 ps from g_row[0].g_col[3].u_tile/drain_lane.d_out_data[0]$_DFF_P_/QN
     to u_result_stage.g_row[0].u_convert.magnitude[41]$_DFF_P_/D
   CHECK FAIL top_tile_hold_ns_slow: -9.0 ps from u_clk_reset.rst_n_copies[11]$_DFF_P_/QN to g_row[2].g_col[3].u_tile/rst_n_q$_DFF_P_/D
   FIGURE tile_tile_hold_ns_slow 0.0674
   FIGURE level_skew_ns_slow 0.1681
   CHECK FAIL level_skew_ns_slow: 168.1 ps of skew across both levels, over the 100 ps limit
   FIGURE clock_spread_ns_slow 0.1386
   FIGURE neighbour_skew_ns_slow 0.0036

The worst pair is a tile drain register at 592.7 ps (late, derated) against a result-stage register of the east band at 417.5 ps (early, derated). Flat setup on the drain path is 25.3 ps worse than the sign-off run reads it through the tile's view, which agrees with the optimism of the views found on run stc_core-04. The neighbouring tile clock pins lie within 3.6 ps at SS.

At FF:

.. code-block:: text

   FIGURE flat_setup_ns_fast 0.1495
   CHECK FAIL top_tile_hold_ns_fast: -37.4 ps from u_clk_reset.rst_n_copies[11]$_DFF_P_/QN to g_row[2].g_col[3].u_tile/rst_n_q$_DFF_P_/D
   FIGURE flat_hold_tns_ns_fast -20.4922
   FIGURE tile_tile_hold_ns_fast 0.0240
   FIGURE level_skew_ns_fast 0.1143
   CHECK FAIL level_skew_ns_fast: 114.3 ps of skew across both levels, over the 100 ps limit
   FIGURE neighbour_skew_ns_fast 0.0035
   CHECK PASS neighbour_skew_ns_fast

The H-tree closes the neighbour tile pins (3.5 ps at FF against 15 ps; 55.0 ps in run stc_core-04) and tile-to-tile hold (+24.0 ps at FF; -17.9 ps in run stc_core-04). Hold from the band registers into the tiles misses by 37.4 ps flat at FF, against 19.6 ps through the tile's view.

.. list-table::
   :header-rows: 1

   * - Figure
     - stc_core-04, after its ECO
     - stc_core-06, before its ECO
   * - setup at SS, sign-off
     - -57.0 ps
     - -16.0 ps (-24.3 ps on ``scan_out[144]``)
   * - hold at FF, sign-off
     - -14.1 ps
     - -19.6 ps (609 endpoints)
   * - port skew of ``clk``, SS
     - 44.3 ps
     - 53.4 ps
   * - clock slew at TT
     - pass
     - 67.9 ps (29 pins)
   * - skew across both levels, flat, SS and FF
     - 184.1, 112.7 ps
     - 168.1, 114.3 ps
   * - neighbour tile clock pins, flat, FF
     - 55.0 ps
     - 3.5 ps
   * - tile-to-tile hold, flat, FF
     - -17.9 ps
     - +24.0 ps
   * - ``aclk`` mean after ``clk`` mean, flow, SS
     - 74 ps
     - 45.4 ps

The ECO'd layout of this run does not exist, so the floorplan, cell-share, scan and IR-sum checks of the routed layout were not run on it.

What follows
------------

- The ECO must take up the wires that pass over each pin of every net it reroutes, so that the router finds the pins' access again; then delay the band taps as this run's ECO did, and repair hold.
- Balance the band trees on parasitics that match the extraction: the global-route estimate overstates the bands' short leaf nets by about 20 ps more than the H-tree's.
- More taps along the south and east bands, or a stronger leaf drive, for the clock slew at TT.
- Stitch each chain so that it ends near its ``scan_out`` pin (``scan_out[144]``).
