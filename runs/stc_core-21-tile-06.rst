stc_core-21: the top against the views of run stc_tile-06
=========================================================

The top's flow from synthesis at 12 threads, in the working build of run stc_tile-06 at commit d2e7b5e. It is the first build of the top with the clock-gated drain register, the tile's new hop budgets and the 72.36 um tile. The build ran in two parts: ``make stc_core-eco`` to the second ECO round, stopped in the third, and then ``make signoff SIGNOFF_CORES=12``, which resumed at the third round from the saved second-round stage (the stage stamps hash the inputs' content, and none had changed), ran the third and fourth rounds, both sign-off runs and the own checks. The working tree had the same flow, constraints and RTL as d2e7b5e in both parts; the commits between changed only records and documents. This is not a clean-clone build.

.. image:: pictures/stc_core-21-eco4.png

The picture shows the routed top after the fourth ECO round (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco4 NAME=stc_core-21-eco4``), in the colours of the README's picture. pictures/stc_core-21-base.png shows the base layout before the ECO rounds.

Floorplan
---------

The floorplan follows the tile by query. From the floorplan stage's log:

.. code-block:: text

   Floorplan: channels 9.720 um between columns, 9.720 um between rows
   Floorplan: bands north 50.220 west 45.360 east 30.780 south 25.920 um
   Floorplan: die 394.740 x 394.740 um, core margin 1.080 um

The die is 155,820 um2 against the specification's 157,000 um2. The channels came down from 9.99 to 9.72 um, since the tiles' pin grid moved with their side.

The stages
----------

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing)
     - release-1.3
     - stc_core-21
   * - clock tree: hold buffers inserted, setup SS, hold SS / FF
     - 4,306; -45.2; +4.3 / +3.5 ps
     - 6,981; -6.4; +7.1 / +3.4 ps
   * - global route: hold buffers inserted, setup SS, hold SS / FF
     - 1,318; -25.2; +3.8 / +4.9 ps
     - 1,140; -44.8; +5.6 / +4.2 ps
   * - routed: setup SS, hold SS / FF
     - -30.8; -26.2 / -21.9 ps
     - -79.6; -10.6 / -11.6 ps
   * - first ECO round: hold insertions, setup SS, hold SS / FF
     - 482; -7.6; -1.6 / -4.9 ps
     - 481; -21.2; -6.4 / -4.7 ps
   * - second ECO round: buffers trimmed, setup SS, hold SS / FF
     - 1,317; -3.9; -3.0 / +1.7 ps
     - 1,057 (53 inserted); -5.6; +4.0 / +2.7 ps
   * - third ECO round: setup SS, hold SS / FF
     - +5.8; +5.2 / +1.7 ps
     - +10.2; +4.9 / +4.7 ps
   * - fourth ECO round: setup SS, hold SS / FF
     - not run
     - +10.2; +10.9 / +5.0 ps

Global routing had no overflow (10.81% of the resources used). Each detailed route ended with 0 violations but the third round's (below).

What limits it
--------------

- At global route the worst path was the reset tree, ``u_clk_reset.rst_n_early`` to ``rst_n_copies[9]`` (-44.8 ps): 640 ps of buffered wire across the die, with the capture clock 126 ps earlier than the launch. After the first ECO round it is no longer among the 20 worst endpoints of the report, all in the pruning unit, the 20th at -5.6 ps.
- After the detailed route the worst was ``scan_out[157]`` in ``func`` (-79.6 ps). Its chain ends on ``u_operand_skew.weight_data[506]`` in the west band, and three BUFx16f carry the path across the die to the east edge, as in runs stc_core-05 and -06. It is not among those 20 either.
- After the first round every path of the report under 0 ps ends in the pruning unit (``u_prune.bottom_order_s1``, ``top_order_s1``, ``first_carry_s4``, ``candidate_sum_s3``), from the ``prune_data_q`` input registers. The worst, -21.2 ps, has 742 ps of logic and wire, and its capture clock arrives 101.4 ps before its launch clock with the 5% derates (516.3 against 617.7 ps), 66.2 ps after 35.2 ps of reconvergence credit. Release-1.3's first round left -7.6 ps. After the second round the same endpoints are the worst, at -5.6 ps (TNS -31.4 ps). The pruning unit's logic is the top's own and did not change, so the difference lies in its placement on the new floorplan. We did not compare the two placements.
- Hold buffers after the first round: 9,019, 8.31% of the top's cell area (``scripts/check_cells.tcl`` on the round's final database). After the second round's trim, which removed 1,057 of them from 738 input ports (release-1.3: 1,317), 8,234, 7.64% (7,856.9 um2 of cells, 2,649 SLVT, 4.63%). Release-1.3's last round ended at 8.26%.

The third and fourth rounds
---------------------------

From the third round's log:

.. code-block:: text

   [INFO FLW-0971] before the ECO slow: setup WNS -5.6 ps, TNS -31.4 ps; hold WNS 4.0 ps, TNS 0.0 ps
   [INFO FLW-0978] ECO: setup pass 1: 28 endpoints under 10 ps, 259 cells one flavour faster; WNS -5.6 to 3.8 ps at SS on the extracted wires.
   [INFO FLW-0978] ECO: setup pass 2: 4 endpoints under 10 ps, 40 cells one flavour faster; WNS 3.8 to 7.1 ps at SS on the extracted wires.
   [INFO FLW-0978] ECO: setup pass 3: 1 endpoints under 10 ps, 10 cells one flavour faster; WNS 7.1 to 10.2 ps at SS on the extracted wires.
   [INFO FLW-0915] ECO: u_clk_reset.rst_n_copies[11]$_DFF_P_/CLK at 57.3 ps of clock slew: eco_clock_sink_122717 beside it, 14.1 ps after.
   [INFO FLW-0915] ECO: u_clk_reset.rst_n_copies[5]$_DFF_P_/CLK at 126.2 ps of clock slew: eco_clock_sink_222718 beside it, 14.5 ps after.
   [INFO FLW-0998] ECO: place11774/A at 336.53 ps of slew: eco_slew_122721 halfway from wire3590/Y.
   [INFO FLW-0919] ECO: 12 input paths under 13.0 ps of hold at SS got a buffer at the port.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [INFO FLW-0980] ECO: 41 instances new, resized or moved, 0 removed; 82 nets touched.
   [INFO FLW-0914] ECO: 309 instances changed flavour only, and their nets keep their wires.

The setup passes took the pruning unit's paths from -5.6 to +10.2 ps on the extracted wires by 309 threshold-voltage swaps. The clock-pin step gave the west band's lone reset register ``rst_n_copies[5]`` (126.2 ps of clock slew at SS after the second round) and one other a buffer of its own. The resizer added 2 slew buffers and the round 5 more halfway along the wires of pins at 305.7 to 336.5 ps, 12 input ports got a hold buffer and the resizer 20 more. The fourth round found 3 hold endpoints and added 3 buffers; its setup pass had nothing under 10 ps, and it changed no clock pin.

The third round's route did not end clean. Its first attempt stopped in the third iteration with DRT-1231 (no access point) on ``u_axi_slave.s_axi_rdata[11]``'s SI pin, a cell that the round did not touch. The flow took up the wires of that cell's four signal nets and routed again; the second attempt started with 807 violations and stayed at 132 from its fourth iteration to its 65th, the last (126 metal spacing, 5 shorts, 1 cut spacing; most on M1 and M2 between H-tree or band clock nets and the rails, and around the clock-balance buffers ``clock_balance_312511`` and ``clock_balance_412512``). The flow went on with them. The fourth round's route started from that layout, held 113 violations after three iterations and 0 after its fourth, and its report lists none. We did not find why the second attempt could not clear them; the third round's layout is not one to sign off, and a round whose route ends with violations does not stop the flow.

``make report-eco-moved`` (untouched nets whose extracted capacitance changed by more than 0.5 fF):

.. code-block:: text

   eco_moved: 62 of 65389 untouched nets changed capacitance by more than 0.5 fF, at most -7.15 fF (net3650, 30.99 fF before); 82 nets touched; 0 nets of the first file are not in the second (nets that the round deleted).
   eco_moved: 0 of 65468 untouched nets changed capacitance by more than 0.5 fF; 6 nets touched; 0 nets of the first file are not in the second (nets that the round deleted).

The first line is the third round, the second the fourth.

Sign-off
--------

``make signoff`` reran the tile's sign-off on the tile of run stc_tile-06 (``SIGNOFF PASS stc_tile: 28 passed``) and then ran the top's. The top's run failed only its record:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 6.3843e+05, recorded as 6.5846e+05 (within 1.32e+04)
   SIGNOFF FAIL stc_core (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The wire is 3.0% shorter than the figure recorded from release-1.3's layout; the cell area (7,860.6 um2 against 7,826.6 recorded) is within its 2%. ``signoff run signoff/stc_core.toml -j 8 --record --out build/signoff/stc_core-record`` then ran every check again on the same layout and wrote the top's rows of runs/signoff.csv:

.. code-block:: text

   figures: bench_dense_macs_per_cycle=1024 synth_cells=41497 die_area_um2=1.5582e+05 core_area_um2=1.5412e+05 cell_area_um2=7860.6 wire_length_um=6.3843e+05 power_mw=201.15 period_ns=0.8333 setup_slack_ns=0.01017 hold_slack_ns=0.005025 timed_endpoints=54550 exceptions=6 excepted_endpoints=8 max_delays_ns=0.4
   SIGNOFF PASS stc_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the top's sign-off (report.json of build/signoff/stc_core-full):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, ``func``, SS / TT / FF
     - +10.2 ps (``u_prune.candidate_mask_s3[86]`` to ``first_sum_s4[62]``) / +113.9 / +173.1 ps
   * - hold, SS / TT / FF
     - +10.9 / +7.7 / +5.0 ps (FF: ``g_column[3].data_stage[520]`` to ``act_data[776]``)
   * - setup, ``shift``, SS
     - +352.3 ps
   * - slew, capacitance
     - 0 pins over; worst data pin ``u_operand_skew.act_q[546]/D`` 298.6 ps at SS against 320
   * - register clock slew at TT
     - 49.1 ps at ``u_clk_reset.sync_first`` against 60; 0 of 9,479 pins over
   * - port skew at SS
     - ``clk`` 25.8 ps against 41.7 (``prune_data_q[122]``), ``aclk`` 2.6 ps
   * - mean clock arrival of the port registers, SS
     - ``clk`` 555.0 ps, ``aclk`` 571.3 ps
   * - static drop
     - VDD 0.73% (5.1 mV), VSS 1.36% (9.5 mV), at 16 um bumps 40 um apart
   * - power (``test=workload``, TT)
     - 201.2 mW, 153.8 mW of it in the 16 tiles
   * - routing, DRC
     - 0 violations, 0 opens, 0 shorts; DRC on 320 of 1,600 windows, 0 markers judged
   * - placed cells, cell area, utilization
     - 57,229, 7,860.6 um2, 59.8%
   * - mutants
     - 29 of 30; control 18 of 20

Own checks
----------

From the log of ``make signoff``:

.. code-block:: text

   FLOORPLAN PASS stc_tile
   FLOORPLAN PASS stc_core
   FIGURE hold_area_percent_stc_core 7.66  CHECK PASS
   FIGURE slvt_percent_stc_core 4.73       CHECK PASS
   FIGURE ungated_flops_stc_tile 0         CHECK PASS
   scan stc_core: 169 chains, 169 shifted, 35879 of 35879 scan flip-flops on chains, 107 to 235 long
   FIGURE xprop_unknown_samples 0          CHECK PASS
   FIGURE flat_setup_ns_slow 0.0102        CHECK PASS
   FIGURE flat_hold_ns_slow 0.0098         CHECK PASS
   FIGURE level_skew_ns_slow 0.0560        CHECK PASS
   FIGURE flat_setup_ns_fast 0.1724        CHECK PASS
   FIGURE flat_hold_ns_fast 0.0034         CHECK PASS
   FIGURE tile_tile_hold_ns_fast 0.0368    CHECK PASS
   FIGURE level_skew_ns_fast 0.0508        CHECK PASS
   FIGURE neighbour_skew_ns_fast 0.0029    CHECK PASS
   FIGURE ir_sum_VDD_pct 0.9223            CHECK PASS
   FIGURE ir_sum_VSS_pct 1.5836            CHECK PASS

The routed tile reads 54.9% utilization and 503 pin pairs; the top 394.740 um and bands of 50.2, 45.4, 30.8 and 25.9 um (north, west, east, south). Each check also failed on its spoiled input, as it must. The top's hold buffers are 8,257 cells of 601.9 um2 in 7,860.6 um2 (``scripts/check_cells.tcl``), 2,707 cells SLVT. ``make signoff`` exited with an error only because the top's sign-off verdict was FAIL on the record.

The views checks ran afterwards, ``make check-views-lef check-views-timing``, on the same build:

.. code-block:: text

   FIGURE views_lef_aligned_pairs 6036     CHECK PASS views_lef_neighbours
   FIGURE views_timing_difference_ps_slow 2.8   CHECK PASS
   FIGURE views_timing_difference_ps_fast 1.9   CHECK PASS

Over 28,450 pin slacks the largest difference between the Liberty views and flat timing is +2.8 ps at SS (setup at ``g_row[0].g_col[0].u_tile/a_in_data[86]``) and -1.9 ps at FF (setup at ``g_row[2].g_col[3].u_tile/d_out_data[49]``), and the worst slack of each group differs by at most 1.2 ps. Both checks failed on their spoiled inputs.

What this run did not do
------------------------

- It is not a clean-clone build: the base layout and the first two ECO rounds were built by ``make stc_core-eco`` and resumed by ``make signoff`` in the same working build.
- The third round's route ended with 132 violations, cleared by the fourth round's route; why its second attempt could not clear them was not read.
- DRC ran on the 320 windows of 1,600 that the sign-off command draws.
- The pruning unit's paths are again the top's worst (+10.2 ps after 309 threshold-voltage swaps); the placement that made them 13.6 ps worse than release-1.3's after the first round was not compared.
