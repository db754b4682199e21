stc_core-08: a final driver for each tile pin, the pruning path on one tree, and the tile's own insertion delay
================================================================================================================

The top from its clock tree onwards (``make stc_core-eco``: clock tree, global route, detailed route, final and the routed ECO), on the placement of run stc_core-06, with 12 threads, with the flow of commit cd81426. The tile is that of run stc_tile-04, read as its routed views. Then ``signoff run signoff/stc_core.toml -j 12`` on the ECO's layout, and the project's own checks. Figures are at SS unless marked.

.. image:: pictures/stc_core-08-eco.png

The routed top after the ECO (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco NAME=stc_core-08-eco``). Its clock, with the H-tree nets white and the 16 final drivers' stubs west of the tile pins, is ``pictures/stc_core-08-clock.png`` (``GROUPS=clock``).

Changes from run stc_core-07
----------------------------

- Each tile clock pin has a final driver of its own (BUFx12), 3 um west of the pin in the channel and level with it (flow/stc_core/clock_htree.tcl). Each L1 buffer of the H-tree drove its four pins directly before, and the pins saw 108 to 119 ps of slew at SS in run stc_core-07 (read on that run's layout with its extracted parasitics).
- The pruning unit's registers and the top's ``prune_`` registers all join the south band's tap. In run stc_core-07, 870 of the unit's registers hung on the west tap, 1,182 on the south tap and 43 on the others (read by script on that run's database), and the worst setup path went from a south leaf at 587.7 ps to a west leaf at 483.4 ps after derating, sharing only the buffer beside the port.
- The bands' target is the tile's mean register insertion delay at the pins' slew, from a table that the new stage ``stc_tile-insertion`` writes from the routed tile at SS (flow/stc_tile/insertion.tcl), in place of the mean of the view's earliest and latest clock-tree arcs. Run stc_core-07's flat timing had the tiles' registers 202.9 ps after their pins against 169.2 ps from the arcs. Both the clock-tree stage and the ECO read the table.

The table of run stc_tile-04, late arrivals with the tile's 5% derates:

.. code-block:: text

   [INFO FLW-0992] Tile clock insertion at 0 ps of pin slew: 0 1650 177.60 170.42 192.61
   [INFO FLW-0992] Tile clock insertion at 30 ps of pin slew: 30 1650 186.99 179.81 201.99
   [INFO FLW-0992] Tile clock insertion at 80 ps of pin slew: 80 1650 197.93 190.77 212.84

Clock tree and global route
---------------------------

.. code-block:: text

   [INFO FLW-0906] H-tree: 42 buffers in the H-tree and the band chains; registers by band: west 2870 north 3249 south 2347 east 906.
   [INFO FLW-0964] H-tree: tile clock pins from 318.2 to 321.2 ps.
   [INFO FLW-0970] Tile clock pins at 19.1 ps of slew (SS mean): the tile's registers 183.6 ps after the pin.
   [INFO FLW-0966] clk_band_south sinks: 2356 from 459.9 to 629.8 ps, target 628.5 ps with tiles at +183.4 ps.
   [INFO FLW-0962] clk_trunk_delay: 4 delay buffers, mean arrival 427.4 ps against 431.2 ps.
   [INFO FLW-0962] clk_west_delay: 10 delay buffers, mean arrival 600.9 ps against 610.9 ps.
   [INFO FLW-0962] clk_south_delay: 0 delay buffers, mean arrival 613.9 ps against 610.9 ps.
   [INFO FLW-0962] aclk_delay: 20 delay buffers, mean arrival 619.9 ps against 610.0 ps.
   [INFO RSZ-0032] Inserted 6463 hold buffers.
   [INFO FLW-0971] clock tree slow: setup WNS -26.5 ps, TNS -26.5 ps; hold WNS 5.2 ps, TNS 0.0 ps
   [INFO FLW-0972] Clock arrival (ps): clk regs        9372     610.5     567.4     653.8
   [INFO FLW-0972] Clock arrival (ps): tile pins         16     427.1     425.4     428.4
   global route: no overflow (11.02% of the resources), 735,831 um
   [INFO RSZ-0032] Inserted 2092 hold buffers.
   [INFO FLW-0971] global route slow: setup WNS -60.4 ps, TNS -522.9 ps; hold WNS 5.3 ps, TNS 0.0 ps
   [INFO FLW-0971] global route fast: setup WNS 116.5 ps, TNS 0.0 ps; hold WNS -10.8 ps, TNS -65.5 ps

The H-tree as built reaches the pins at 318.2 to 321.2 ps, against 310 ps without the final drivers, and the pins' slew fell to 19.1 ps, so the tiles' registers come 183.6 ps after their pins. The south tree, which now also reaches the pruning unit's registers in the west band's foot and in the middle of the die, is the latest band (sinks to 629.8 ps), so the latency target rose from 586.6 ps (run stc_core-06) to 610.9 ps; 14 ps of that is the tile's real insertion delay.

Global route moved the setup miss from ``op_ready`` (-26.5 ps at the tree) to the operand input ports: ``op_act[106]`` to ``act_q[106]`` at -60.4 ps, through eight BUFx2 hold buffers, five of them placed at the clock tree and three at global route (read on the clock-tree database), with wires of 9 to 20 fF between them and slews up to 124 ps. Global route's hold repair spent most of its 1,781 s on scan shift paths into the pruning unit (``first_carry_s4[39]/SI`` at -8.3 ps for some 800 iterations). The detailed route was started at -60.4 ps, since the routed ECO repairs setup after it.

Detailed route and final: 19,259 violations, then 4,395, 2,888, 215, 90, 8, 4, 4, 0 (2,592 s).

.. code-block:: text

   [INFO FLW-0971] routed func slow: setup WNS -99.1 ps, TNS -1244.0 ps; hold WNS -5.7 ps, TNS -11.7 ps
   [INFO FLW-0971] routed func fast: setup WNS 147.7 ps, TNS 0.0 ps; hold WNS -17.4 ps, TNS -4139.0 ps
   [INFO FLW-0972] Clock arrival (ps): clk regs        9372     559.7     491.4     612.0
   [INFO FLW-0972] Clock arrival (ps): tile pins         16     408.9     406.6     411.2

The routed ECO
--------------

.. code-block:: text

   [INFO FLW-0970] Tile clock pins at 18.2 ps of slew (SS mean): the tile's registers 183.3 ps after the pin.
   [INFO FLW-0985] ECO before: clk_band_south registers mean 558.3 ps (522.8 to 611.7), 87 leaf nets with means 523.7 to 609.3 ps, clock slew up to 69.8 ps at SS.
   [INFO FLW-0985] ECO before: clk_band_east registers mean 527.6 ps (491.4 to 551.7), 36 leaf nets with means 492.2 to 551.7 ps, clock slew up to 51.3 ps at SS.
   [INFO FLW-0983] ECO: clk_band_east tap takes 2 delay buffers against a target of 592.2 ps.
   [INFO FLW-0987] ECO: 18 clock leaf buffers for split leaves, 182 clock delay buffers inserted.
   [INFO FLW-0985] ECO after: clk_band_south registers mean 612.2 ps (578.9 to 650.4), 93 leaf nets with means 581.4 to 650.0 ps, clock slew up to 60.1 ps at SS.
   repair_timing -setup: WNS -162.454 at the start, +2.207 at the end (u_operand_skew.act_q[106] first)
   [INFO RSZ-0051] Resized 208 instances: 37 up, 0 up match, 0 down, 171 VT
   [INFO RSZ-0032] Inserted 641 hold buffers.
   [INFO FLW-0984] ECO: wires of all 66215 signal nets taken up; the whole top is routed again.
   [INFO DRT-0199]   Number of violations = 19696.   (then 4236, ..., 20, 0)
   [INFO FLW-0971] routed func slow: setup WNS -75.8 ps, TNS -772.9 ps; hold WNS 3.0 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 168.3 ps, TNS 0.0 ps; hold WNS -7.4 ps, TNS -79.6 ps
   [INFO FLW-0972] Clock arrival (ps): clk regs        9372     593.4     565.9     624.5
   [INFO FLW-0972] Clock arrival (ps): aclk regs        107     607.9     605.9     609.5
   [INFO FLW-0972] Clock arrival (ps): tile pins         16     408.9     406.6     411.0
   stc_core eco: done in 2960 s

The ``clk`` registers' mean (593.4 ps) now meets the target (592.2 ps), and flat timing confirms it below. The setup repair saw the operand inputs fixed (+2.2 ps) by resizing, but each net that it resized was timed on its placement estimate, and the routed paths came out where they were before the ECO (-75.8 ps against -78.9 ps on ``act_q[154]``). The hold repair saw +5.0 ps, and the routed layout reads -7.4 ps at FF.

Sign-off
--------

``signoff run signoff/stc_core.toml -j 12 --out build/signoff/stc_core-08`` took 32 minutes (DRC 1,896 s). SIGNOFF FAIL, 27 checks passed:

.. code-block:: text

   PASS lock size structure placement design crossings grid equiv coverage bench macros parasitics corners
        gatesim power lvs ir rtl routing mutants exceptions clocks constrained sdc drc levels goals
   OPEN electrical slew/func/SS: 1 pins over; worst u_operand_skew.act_q[527]$_DFF_P_/D 0.3212 ns (at most 0.32)
   OPEN slack      setup/func/SS: -0.076404 ns (at least 0), op_act[154] to u_operand_skew.act_q[154]$_DFF_P_/D;
                   42 of 26814 endpoints miss, by 0.7864 ns in all
                   hold/func/FF: -0.007386 ns (at least 0), u_operand_skew.weight_data[544]$_DFF_P_/QN to
                   g_row[3].g_col[0].u_tile/w_in_data[64]; 18 of 26812 endpoints miss, by 0.07959 ns in all
   FAIL record     setup_slack_ns: -0.076404, recorded as -0.021247 (within 0.0167)
                   wire_length_um: 6.7079e+05, recorded as 6.4596e+05 (within 1.29e+04)

Hold passes at SS (+2.3 ps) and TT (+4.3 ps). Clock slew 49.7 ps at TT, port skew of ``clk`` 29.6 ps at SS and 31.0 ps at FF, IR drop 1.50% (10.5 mV), power 201.9 mW, DRC on the 320 of 1,600 windows that the command drew. The record check failed because this run's figures differ from those of run stc_core-07 in runs/signoff.csv. A second run, ``signoff run signoff/stc_core.toml --only size,slack,power,routing --record -j 12`` (13 minutes, SIGNOFF PARTIAL), wrote six of this run's figures there (setup and hold slack, power, wire length, period, synthesized cells); the cell area stays that of run stc_core-07 (7,997 um2, within 2% of this run's 7,987 um2).

The setup misses are of two kinds:

- Operand inputs (the 15 worst of the flow's 20): the port budget of 330 ps counts from the ``clk`` registers' mean (593.1 ps late), while ``act_q[154]`` sits on the earliest leaf of the west band (512.1 ps after the early derate). The path then has 80.5 ps of port wire (19.2 fF, 157 ps of slew at the port) and five BUFx2 hold buffers with up to 113 ps of slew. The operand inputs carry more hold buffers than in run stc_core-07, counted by script in both final netlists along each input's single-load buffer chain from the port: 1.98 an ``op_act`` input (up to 8) against 1.47, 4.29 an ``op_weight`` input against 3.84, 5.93 a ``prune_in_data`` input against 3.52; 5,535 of the 9,206 hold buffers against 4,417. On ``op_act[154]`` all five came from the clock-tree stage; why that stage put more on the inputs than in run stc_core-06 was not found.
- The pruning unit (to -17.2 ps): launch and capture now share the south tree down to ``clkbuf_0_clk_band_south`` (35.3 ps of reconvergence credit where run stc_core-07 had 7.1 ps), but the launch register's clock arrives at 606.1 ps (late) and the capture register's at 511.9 ps (early), about 38 ps apart before the derates. The south tree now reaches the unit's registers in the west band's foot and in the middle of the die, its leaves lie 581 to 650 ps after the ECO, and the leaf balance can delay an early leaf but cannot speed up a late one.

Own checks
----------

.. code-block:: text

   make check-cells-routed           FIGURE slvt_percent_stc_core 4.79, CHECK PASS
                                     CHECK FAIL hold_area_percent_stc_core: hold buffers are 8.40% of the cell area, not under 8%
                                     stc_core: 58847 standard cells of 7987.0 um2, 2816 SLVT, 9206 hold buffers of 671.1 um2
   make check-floorplan-core-routed  FLOORPLAN PASS stc_core (394.470 um square, 41 chains holding 9479 scan flip-flops)
   make check-scan-core              FIGURE scan_longest_chain_stc_core 235, CHECK PASS scan_stc_core
   make check-ir-sum                 VDD: tile 0.195% and top 0.783%, together 0.98%; VSS: tile 0.222% and top 1.500%, together 1.72%; CHECK PASS

``make check-flat-timing-slow CROSS_CORE_RUN=build/signoff/stc_core-08``:

.. code-block:: text

   CHECK FAIL flat_setup_ns_slow: worst setup slack -73.5 ps
   FIGURE flat_hold_ns_slow 0.0009
   FIGURE tile_top_setup_ns_slow 0.0251
   FIGURE top_tile_hold_ns_slow 0.0329
   FIGURE tile_tile_hold_ns_slow 0.0673
   CHECK FAIL level_skew_ns_slow: 159.6 ps of skew across both levels, over the 100 ps limit
   clk at 9372 top registers: 565.9 to 624.5 ps, mean 593.4 ps
   clk at 26400 tile registers: 581.7 to 608.3 ps, mean 591.2 ps
   FIGURE neighbour_skew_ns_slow 0.0022

and ``make check-flat-timing-fast``, in a run of its own:

.. code-block:: text

   FIGURE flat_setup_ns_fast 0.1699
   CHECK FAIL top_tile_hold_ns_fast: -13.5 ps from u_operand_skew.weight_data[544]$_DFF_P_/QN to g_row[3].g_col[0].u_tile/w_out_data[64]$_DFF_P_/D
   FIGURE tile_top_hold_ns_fast 0.0114
   FIGURE tile_tile_hold_ns_fast 0.0246
   FIGURE level_skew_ns_fast 0.0980, CHECK PASS
   FIGURE neighbour_skew_ns_fast 0.0023, CHECK PASS

``make check-views-timing`` (the tile's Liberty views against flat timing at every tile pin) on this run: 69.5 ps at SS (``a_in_data[94]`` of tile (0,3)) and 38.0 ps at FF (``w_out_data[108]`` of tile (3,1)) against 5 ps, CHECK FAIL at both corners (72.8 and 38.7 ps on run stc_core-04); the views are unchanged since run stc_tile-04.

The band and tile registers now meet in the mean (593.4 and 591.2 ps; 566.3 and 596.3 ps in run stc_core-07), and the tile-to-top setup rose from +5.3 to +25.1 ps. The skew across both levels did not fall, and its worst pair shows why the figure is not the registers' spread:

.. code-block:: text

   Clock clk
     510.0 source latency u_prune.block_q[76]$_DFF_P_/CLK ^
    -609.8 target latency u_prune.magnitude_s2[173]$_SDFF_PN0_/CLK ^
     -59.8 CRPR
   --------------
    -159.6 hold skew

The hold check of that pair (``report_checks -path_delay min`` on the ECO's database, a separate session) takes the capture edge at 609.83 ps and credits 59.79 ps of reconvergence pessimism against it, so the pair's skew is -40.0 ps. ``report_clock_skew -hold`` in this OpenSTA subtracts the credit instead, which scripts/level_skew.tcl takes as it comes. The setup side's worst pair (126.0 ps) is a tile register against a clock gate's enable check inside the tile (``drain_lane.shadow_gate.gate/CLK`` at 415.8 ps), not a register. Both are faults of the project's check, which is to measure register pairs with the credit on the right side; until then its figure stays a miss in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - stc_core-07
     - stc_core-08
   * - setup at SS, sign-off
     - -21.2 ps (47 endpoints, pruning unit)
     - -76.4 ps (42 endpoints, operand inputs and pruning unit)
   * - hold at FF, sign-off
     - -15.4 ps (35 endpoints, pruning unit)
     - -7.4 ps (18 endpoints, into the column-0 tiles)
   * - hold at SS and TT, sign-off
     - -2.5 ps, -7.3 ps
     - +2.3 ps, +4.3 ps
   * - tile clock pin slew, SS
     - 108 to 119 ps
     - 18.2 ps (mean)
   * - ``clk`` band registers against the tiles' registers (flat, SS means)
     - 566.3 against 596.3 ps
     - 593.4 against 591.2 ps
   * - top-to-tile hold, flat FF
     - -18.5 ps
     - -13.5 ps
   * - skew across both levels, flat (SS / FF)
     - 158.7 / 99.7 ps
     - 159.6 / 98.0 ps
   * - neighbour tile clock pins, FF
     - 3.5 ps
     - 2.3 ps
   * - port skew of ``clk``, SS / FF
     - 21.5 / 22.6 ps
     - 29.6 / 31.0 ps
   * - clock slew at TT
     - 50.0 ps
     - 49.7 ps
   * - slew pins over 320 ps at SS
     - 1
     - 1
   * - hold buffers (share of cell area)
     - 9,206 (8.39%)
     - 9,206 (8.40%)
   * - power
     - 201.6 mW
     - 201.9 mW

What follows
------------

- The operand input ports: their hold budget counts from the registers' mean, so each input needs about a tenth of the latency as delay at FF, and at SS those buffers break setup where the capture register is early. Hold delay placed beside the register rather than strung along the port wire, and a shorter tree (the H-tree reaches the pins at 409 ps routed, 4 trunk delay buffers of it to wait for the south band), would shrink both sides.
- The ECO's repair reads a resized cell's nets on placement estimates, which run under the routed wires at the west edge's crowded inputs; a second ECO round on this layout's extraction would read them routed.
- The pruning unit on one tree spreads that tree's leaves; a region that keeps the unit in the south band, or a tap of its own, would keep its leaves close.
- scripts/level_skew.tcl: register pairs only, with the reconvergence credit on the side that the timing check takes.

The skew check measured again
-----------------------------

scripts/level_skew.tcl now pairs every register with the register data pins, scan inputs included, that its fan-out reaches (a clock gate's enable is left out), and takes each pair's skew as the difference of the two clock pins' nominal latencies, the mean of the early and late arrival. ``make check-flat-timing-slow`` and ``-fast`` with ``CROSS_CORE_RUN=build/signoff/stc_core-08``, on this run's sign-off netlist and extraction:

.. code-block:: text

   register pairs timed for skew: 1089834, after 508 s
   skew top to top: 41.5 ps from u_clk_reset.rst_n_copies[19]$_DFF_P_ to u_result_stage.res_valid$_SDFF_PN0_
   skew top to tile: -34.6 ps from u_clk_reset.rst_n_copies[10]$_DFF_P_ to g_row[2].g_col[2].u_tile/rst_n_q$_DFF_P_
   skew tile to top: 33.9 ps from g_row[3].g_col[3].u_tile/drain_lane.d_out_valid$_SDFF_PN0_ to u_result_stage.valid_stage[0]$_SDFF_PN0_
   skew tile to tile: -17.9 ps from g_row[1].g_col[2].u_tile/drain_lane.shadow[198]$_DFF_P_ to g_row[1].g_col[2].u_tile/drain_lane.d_out_data[45]$_DFF_P_
   between clocks: 27.7 ps from u_clk_reset.rst_n_early$_DFF_P_ to u_axi_slave.s_axi_awready$_DFF_P_
   FIGURE level_skew_ns_slow 0.0415
   CHECK PASS level_skew_ns_slow
   (fast) skew top to top: 44.2 ps from u_operand_skew.weight_q[509]$_DFF_P_ to u_prune.block_q[51]$_DFF_P_
   FIGURE level_skew_ns_fast 0.0442
   CHECK PASS level_skew_ns_fast

The other figures of both runs are those above. Both runs still fail as a whole (setup at SS, top-to-tile hold at FF), so ``check_pair`` did not reach the spoiled twin; it was run by hand at SS (``SPOIL="spef clock"``, one tile clocked 300 ps late) and failed as it must: ``CHECK FAIL level_skew_ns_slow: -276.8 ps of skew across both levels from g_row[1].g_col[1].u_tile/drain_lane.shadow[154]$_DFF_P_ to g_row[1].g_col[2].u_tile/w_out_data[41]$_DFF_P_``. The pair count excludes pairs between ``clk`` and ``aclk``, whose worst is printed apart.
