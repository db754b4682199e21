release-1.2: one make signoff from a clean clone of 02c93d8
===========================================================

Both levels built from a clean clone of commit 02c93d8 with an empty ``build/``, by one command, ``make signoff SIGNOFF_CORES=12``. It is the first run of the flow in which the top is built against the tile views that the flow writes from the tile's own timing (commit 71c8935, run stc_tile-05), and with the third ECO round's hold repair at the tiles' clock pins of commit c85266c. Figures are at SS unless marked.

.. image:: pictures/release-1.2-stc_core.png

The routed top after the third ECO round (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco3 NAME=release-1.2-stc_core`` in the clone). The tile's picture (``make picture LEVEL=stc_tile STAGE=6_final NAME=release-1.2-stc_tile``) came out byte for byte equal to pictures/release-1.1-stc_tile.png, and is not committed again.

The run
-------

``make signoff SIGNOFF_CORES=12`` took 242 minutes of wall time (``real 241m46.9s``) and ended with an error (``make: *** [Makefile:123: signoff] Error 1``), since the top's sign-off failed: the tile to its timing views 25 minutes, the top's base layout 64, the three ECO rounds with their final stages 36 each, the two sign-off runs 25 (the top's 21) and the own checks 19. The tile's routed netlist and its four views are identical to those of run stc_tile-05's build, so the tile is that of runs stc_tile-04 and stc_tile-05.

The top is new. The flow's own timing at each stage, against the release-1.1 run (views of ``write_timing_model`` alone):

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing)
     - release-1.1
     - release-1.2
   * - clock tree: hold buffers, setup SS, hold SS / FF
     - 6,463; -26.5; +5.2 / +0.1 ps
     - 6,744; -18.1; -3.6 / -5.1 ps
   * - global route: hold buffers, setup SS, hold SS / FF
     - 2,092; -60.4; +5.3 / -10.8 ps
     - 1,318; -39.6; +7.3 / +2.9 ps
   * - routed, before the ECO: setup SS, hold SS / FF
     - -99.1; -5.7 / -17.4 ps
     - -35.1; -5.6 / -16.3 ps
   * - first ECO round: setup SS, hold SS / FF
     - -46.8; -1.9 / -6.7 ps
     - -20.0; +4.0 / -4.7 ps
   * - second ECO round: setup SS, hold SS / FF
     - -11.7; -3.3 / +1.2 ps
     - -8.2; -1.2 / -6.3 ps
   * - third ECO round: setup SS, hold SS / FF
     - +11.0; +6.8 / +4.7 ps
     - +10.2; +6.4 / -3.1 ps

From the third round's log:

.. code-block:: text

   [INFO FLW-0971] before the ECO slow: setup WNS -8.2 ps, TNS -8.8 ps; hold WNS 7.6 ps, TNS 0.0 ps
   [INFO FLW-0971] before the ECO fast: setup WNS 168.2 ps, TNS 0.0 ps; hold WNS 1.6 ps, TNS 0.0 ps
   [INFO FLW-0919] ECO: 1 input paths under 13.0 ps of hold at SS got a buffer at the port.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   [INFO FLW-0980] ECO: 40 instances new, resized or moved, 0 removed; 79 nets touched.
   [WARNING FLW-0999] ECO: route attempt 1 stopped at u_result_stage.g_row\[2\].u_convert.magnitude\[48\]$_DFF_P_/SE without access point; wires of 4 nets taken up (...), route again.
   [INFO FLW-0971] routed func slow: setup WNS 10.2 ps, TNS 0.0 ps; hold WNS 6.4 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 158.5 ps, TNS 0.0 ps; hold WNS -3.1 ps, TNS -7.1 ps

The round read the second round's layout at +7.6 ps of hold at SS and +1.6 ps at FF, where the second round's final stage had read the same layout at -1.2 and -6.3 ps. The route stopped once with DRT-1231, and its retry (commit b1b0dc5) took up the wires of four nets and routed again; sign-off's routing and DRC checks pass on the result.

Sign-off
--------

From the run's log:

.. code-block:: text

   SIGNOFF PASS stc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   FAIL  electrical   11 of 13 items passed, 132 s
           fail slew/func/SS: 1 pins over; worst place12169/A 0.3263 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place12169/A 0.3263 ns (at most 0.32)
   FAIL  slack        28 of 30 items passed, 132 s
           fail hold/func/FF: -0.003046 ns (at least 0), op_weight[151] to u_operand_skew.weight_q[151]$_DFF_P_/D; 4 of 26812 endpoints miss, by 0.006807 ns in all
           fail hold/shift/FF: -0.003046 ns (at least 0), op_weight[151] to u_operand_skew.weight_q[151]$_DFF_P_/D; 4 of 26828 endpoints miss, by 0.006807 ns in all
   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 7822.3, recorded as 7997 (within 160)
   figures: bench_dense_macs_per_cycle=1024 synth_cells=41497 die_area_um2=1.5561e+05 core_area_um2=1.5391e+05 cell_area_um2=7822.3 wire_length_um=6.5754e+05 power_mw=201.34 period_ns=0.8333 setup_slack_ns=0.010201 hold_slack_ns=-0.003046 timed_endpoints=54550 exceptions=6 excepted_endpoints=8 max_delays_ns=0.4
   SIGNOFF FAIL stc_core (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

Setup passes at +10.2 ps at SS; hold passes at SS (+6.5 ps, ``op_act[331]``) and TT (+3.1 ps, ``op_weight[151]``) and fails at FF on four operand inputs (``op_weight[151]`` -3.0 ps, ``op_act[100]`` -2.6 ps, ``op_act[116]`` -0.6 ps, ``op_act[224]`` -0.5 ps). Clock slew (49.2 ps at TT against 60) and port skew (20.5 ps at SS against 41.7) pass; so do DRC on the sampled windows (36 of the tile's 64, 320 of the top's 1,600), LVS, IR drop, power, gate-level simulation, equivalence and mutants. The record check fails because the top has 175 um2 less cell area than runs/signoff.csv (release-1.0) holds, most of it fewer hold buffers; the figure is not renewed from a failing layout.

Own checks
----------

From the run's log (each check also ran on its spoiled input and failed there, as it must):

.. code-block:: text

   FLOORPLAN PASS stc_tile
   FLOORPLAN PASS stc_core
   FIGURE slvt_percent_stc_tile 23.12              CHECK PASS
   FIGURE hold_area_percent_stc_tile 1.81          CHECK PASS
   FIGURE slvt_percent_stc_core 5.38               CHECK PASS
   FIGURE hold_area_percent_stc_core 6.55          CHECK PASS
   FIGURE scan_longest_chain_stc_core 235          CHECK PASS scan_stc_core
   FIGURE xprop_unknown_samples 0                  CHECK PASS xprop
   FIGURE flat_setup_ns_slow 0.0102                CHECK PASS
   FIGURE flat_hold_ns_slow 0.0041                 CHECK PASS
   FIGURE level_skew_ns_slow 0.0326, neighbour_skew_ns_slow 0.0035
   FIGURE flat_setup_ns_fast 0.1600                CHECK PASS
   FIGURE flat_hold_ns_fast -0.0030                CHECK FAIL flat_hold_ns_fast: worst hold slack -3.0 ps
   FIGURE top_tile_hold_ns_fast 0.0014, tile_top_hold_ns_fast 0.0105, tile_tile_hold_ns_fast 0.0239   CHECK PASS
   FIGURE level_skew_ns_fast 0.0327, neighbour_skew_ns_fast 0.0034   CHECK PASS
   FIGURE ir_sum_VDD_pct 0.9943                    CHECK PASS ir_sum_VDD
   FIGURE ir_sum_VSS_pct 1.7331                    CHECK PASS ir_sum_VSS
   eco_moved: 1317 of 64246 untouched nets changed capacitance by more than 0.5 fF, at most +11.33 fF (net6616, 19.52 fF before)
   eco_moved: 1072 of 62283 untouched nets changed capacitance by more than 0.5 fF, at most +12.93 fF (net7082, 23.73 fF before)
   eco_moved: 56 of 64787 untouched nets changed capacitance by more than 0.5 fF, at most -8.49 fF (net7082, 36.66 fF before)
   stc_tile PASS
   stc_core FAIL
   real    241m46.895s          (make signoff: a sign-off run or an own check failed)

Flat timing fails hold at FF on the same input paths as the sign-off. Hold buffers fell from 7.48% to 6.55% of the top's cell area.

Views for integration
---------------------

In the clone after the run, ``make handoff HANDOFF_RUNS=release-1.2 check-views-lef check-views-timing`` (6 minutes) wrote the hand-off and passed both view checks on this run's layouts, each of which also failed on its spoiled input:

.. code-block:: text

   CHECK PASS views_lef_floorplan, views_lef_pins, views_lef_sides, views_lef_power, views_lef_obstructions, views_lef_neighbours
   FIGURE views_timing_difference_ps_slow 4.5
   CHECK PASS views_timing_slow
   FIGURE views_timing_difference_ps_fast 3.3
   CHECK PASS views_timing_fast

This is the first top built by the flow against these views, so the views check, which the pending item ``views_timing`` had held open until such a top passed it, now passes as the flow makes it.

Cause of the misses
-------------------

Both misses come from the routed ECO's own reading, not from the views.

- Hold at FF. The port budgets count from the register nearest the mean clock arrival (``at_mean_arrival`` in the SDC), which the SDC picks when it is read. The ECO rounds (flow/stc_core/eco_open.tcl) read the SDC before the extracted parasitics, so they picked that register on unextracted wires; the final stage and the sign-off read the parasitics first. On the second round's layout, the third round's reference arrived at 314.7 ps at FF and the final stage's at 306.1 ps, so the round read ``op_act[198]`` at +2.3 ps of hold where the final stage read -6.3 ps, and the four operand inputs that miss at FF read above the round's 5 ps hold margin there (``op_weight[151]`` at about +5.5 ps), so that the round left them alone. In release-1.1 the same fault had gone the other way (the third round read -0.7 ps at FF where the final stage read +1.2 ps). The second round's trim of the input ports' hold buffers was judged from the same reference in both runs.
- Slew. ``place12169/A`` is a load of net3442 from the buffer at ``op_act[795]``. The third round did not touch that net, but after its route the net's extracted capacitance was 34.2 fF instead of 32.2 fF, and the pin went from under the limit to 326.3 ps. The round buffers only the pins over the limit.

Commit 81d3c44 reads the parasitics before the constraints in every ECO round and buffers the load pins within 20 ps under the slew limit in the third round. Run stc_core-19 reruns the third round with that commit on this run's second-round layout: the round's reading then equals the final stage's, and the misses are repaired there, and the top gives SIGNOFF PASS.

Found after the run
-------------------

The tile views of this commit give the tile's inputs no slew limit (``write_timing_model`` writes none, and OpenSTA applies no library default to a macro's inputs), so neither the top's repair nor the sign-off's electrical check holds the wires into the tiles to one. Read with views that carry the cell pins' 320 ps on each input (commit 2fa3964), this run's layout has 10 tile inputs over the limit, all activation inputs of tile (0,3), the worst ``a_in_data[193]`` at 447.4 ps at SS; run stc_core-17's layout, which the release-1.1 run rebuilt and signed off, has one, ``a_in_data[94]`` of tile (0,3) at 325.0 ps. The sign-off's slew figures above do not include these pins.

Result
------

The tile gives SIGNOFF PASS. The top gives SIGNOFF FAIL on hold at FF (-3.0 ps, four operand inputs), on one slew pin (326.3 ps against 320) and on the record of its cell area, and flat timing fails hold at FF with it; every other own check passes, and both view checks pass. Ten tile inputs are over the slew limit beside it, which no check of this commit reads. The release-1.1 run (commit b1b0dc5) remains the last one in which both levels give SIGNOFF PASS, with the views of ``write_timing_model`` alone.
