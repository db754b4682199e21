release-1.0: one make signoff from a clean clone
================================================

Both levels built from a clean clone of commit c820bc9 with an empty ``build/``, by one command, ``make signoff SIGNOFF_CORES=12``, then the views for integration and their checks. The flow of that commit is the one of run stc_core-15 (commit d2cc3b9); c820bc9 adds only run records and the pending list. Figures are at SS unless marked.

.. image:: pictures/release-1.0-stc_core.png

The routed top (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco3 NAME=release-1.0-stc_core`` in the clone). The file is byte for byte that of run stc_core-15.

.. image:: pictures/release-1.0-stc_tile.png

The routed tile (``make picture LEVEL=stc_tile STAGE=6_final NAME=release-1.0-stc_tile``).

The run
-------

``make signoff SIGNOFF_CORES=12`` took 264 minutes of wall time (``real 264m13.9s``): the tile to its timing views 16 minutes, the top's base layout (synthesis to the final stage, with the tile's insertion table) 80, the three ECO rounds with their final stages 48, 42 and 28, the two sign-off runs 4 and 26, and the own checks 20. The flow ran at 8 threads for the tile and 12 for the top, as flow/stc_tile/rules.mk and flow/stc_core/rules.mk pin them.

Every stage came out as in the runs that made the layouts before: the tile as run stc_tile-04, the top's base layout as run stc_core-08, its first two ECO rounds as run stc_core-11 and its third as run stc_core-15, with the same counts and slacks at each stage:

.. code-block:: text

   [INFO FLW-0971] routed func slow: setup WNS 4.4 ps, TNS 0.0 ps; hold WNS 12.1 ps, TNS 0.0 ps      (tile)
   [INFO FLW-0971] routed func fast: setup WNS 99.2 ps, TNS 0.0 ps; hold WNS 7.8 ps, TNS 0.0 ps      (tile)
   [INFO FLW-0971] clock tree slow: setup WNS -26.5 ps, TNS -26.5 ps; hold WNS 5.2 ps, TNS 0.0 ps    (top)
   [INFO GRT-0018] Total wirelength: 735831 um
   [INFO FLW-0971] routed func slow: setup WNS -99.1 ps, TNS -1244.0 ps; hold WNS -5.7 ps, TNS -11.7 ps
   [INFO FLW-0980] ECO: 1153 instances new, resized or moved, 0 removed; 2362 nets touched.
   [INFO FLW-0980] ECO: 249 instances new, resized or moved, 1465 removed; 1547 nets touched.
   [INFO FLW-0978] ECO: setup pass 1: 30 endpoints under 10 ps, 172 cells one flavour faster; WNS -11.7 to 7.9 ps at SS on the extracted wires.
   [INFO FLW-0978] ECO: setup pass 2: 1 endpoints under 10 ps, 11 cells one flavour faster; WNS 7.9 to 10.9 ps at SS on the extracted wires.
   [INFO FLW-0980] ECO: 192 instances new, resized or moved, 0 removed; 383 nets touched.
   [INFO FLW-0914] ECO: 183 instances changed flavour only, and their nets keep their wires.
   [INFO FLW-0971] routed func slow: setup WNS 11.0 ps, TNS 0.0 ps; hold WNS 5.8 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 179.4 ps, TNS 0.0 ps; hold WNS 4.7 ps, TNS 0.0 ps

Sign-off
--------

The tile (``build/signoff/stc_tile-full``) and the top (``build/signoff/stc_core-full``), from the run's log:

.. code-block:: text

   figures: bench_dense_macs_per_cycle=1024 synth_cells=19480 die_area_um2=5197 core_area_um2=4890.2 cell_area_um2=2630.9
            wire_length_um=1.0126e+05 power_mw=9.604 period_ns=0.8333 setup_slack_ns=0.004544 hold_slack_ns=0.007809
   SIGNOFF PASS stc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        30 of 30 items passed, 154 s
   PASS  electrical   13 of 13 items passed, 153 s
   PASS  lvs          7 of 7 items passed, 480 s
   PASS  drc          3 of 3 items passed, 1528 s
           note: the deck ran on 320 of the die's 1600 windows; --seed draws others
           note: 352768 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_dense_macs_per_cycle=1024 synth_cells=41497 die_area_um2=1.5561e+05 core_area_um2=1.5391e+05 cell_area_um2=7909.6
            wire_length_um=6.5896e+05 power_mw=201.52 period_ns=0.8333 setup_slack_ns=0.010957 hold_slack_ns=0.004694
   SIGNOFF PASS stc_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   stc_tile PASS
   stc_core PASS

The lock check is not applicable in the clone, which has no locked limits beside it; CI and the working checkout compare them. The tile's DRC ran on 36 of its 64 windows and the top's on 320 of 1,600, so the rest of each layout was not checked by DRC.

With ``--release`` (the release bars, nothing open), in the clone on the same build:

.. code-block:: text

   SIGNOFF PASS stc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stc_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``signoff run signoff/stc_core.toml --only size,slack,power,routing --record -j 4`` then renewed runs/signoff.csv from this layout (setup and hold slack, power, wire length, period and synthesized cells: ``N/A record 6 figures were written to runs/signoff.csv, not compared``; setup 0.010957 ns against run stc_core-12's 0.001703).

Own checks
----------

The same command then ran the project's own checks on the routed layouts (from its log):

.. code-block:: text

   FLOORPLAN PASS stc_tile        (72.090 um square, 54.3% utilization, 32 chains, 503 pin pairs)
   FLOORPLAN PASS stc_core        (394.470 um square, bands north 50.2, west 45.4, east 30.8, south 25.9 um)
   FIGURE slvt_percent_stc_tile 23.12              CHECK PASS
   FIGURE hold_area_percent_stc_tile 1.81          CHECK PASS
   FIGURE slvt_percent_stc_core 5.04               CHECK PASS
   FIGURE hold_area_percent_stc_core 7.48          CHECK PASS
   FIGURE scan_longest_chain_stc_core 235          CHECK PASS scan_stc_core
   FIGURE xprop_unknown_samples 0                  CHECK PASS xprop
   FIGURE flat_setup_ns_slow 0.0110                CHECK PASS
   FIGURE flat_hold_ns_slow -0.0005                CHECK FAIL flat_hold_ns_slow: worst hold slack -0.5 ps
   FIGURE top_tile_hold_ns_slow 0.0425, tile_top_hold_ns_slow 0.0438, level_skew_ns_slow 0.0349, neighbour_skew_ns_slow 0.0024
   FIGURE flat_setup_ns_fast 0.1795                CHECK PASS
   FIGURE flat_hold_ns_fast 0.0002                 CHECK PASS
   FIGURE top_tile_hold_ns_fast 0.0002, tile_top_hold_ns_fast 0.0102, tile_tile_hold_ns_fast 0.0243   CHECK PASS
   FIGURE level_skew_ns_fast 0.0415, neighbour_skew_ns_fast 0.0024   CHECK PASS
   FIGURE ir_sum_VDD_pct 0.9390                    CHECK PASS ir_sum_VDD
   FIGURE ir_sum_VSS_pct 1.6997                    CHECK PASS ir_sum_VSS
   eco_moved: 1467 of 64734 untouched nets changed capacitance by more than 0.5 fF, at most -13.09 fF (net10254, 25.65 fF before)
   eco_moved: 1230 of 64280 untouched nets changed capacitance by more than 0.5 fF, at most +13.24 fF (net10254, 12.56 fF before)
   eco_moved: 39 of 65636 untouched nets changed capacitance by more than 0.5 fF, at most -6.68 fF (net6983, 28.68 fF before)

Each check also ran on its spoiled input and failed there, as it must. Flat timing misses hold at SS by 0.5 ps on the input path ``op_act[336]`` to ``u_operand_skew.act_q[336]``, as in run stc_core-15: flat timing counts the port budgets from the register nearest the mean clock arrival over the registers of both levels, the sign-off from the one nearest the mean over the top's own registers, 5.9 ps later at SS. Every other own check passes.

The command's exit status was 0 in spite of the flat-timing failure: the recipe of that commit ignored the own checks' status and judged only the two sign-off verdicts (``make: [Makefile:123: signoff] Error 2 (ignored)``). The recipe now fails at the end when any step failed.

Views for integration
---------------------

In the clone after the run: ``make handoff HANDOFF_RUNS=release-1.0`` (19 files in build/handoff/manifest.txt), then ``make check-views-lef`` and ``make check-views-timing``, each of which builds the views again first.

.. code-block:: text

   CHECK PASS views_lef_floorplan, views_lef_pins, views_lef_sides, views_lef_power, views_lef_obstructions, views_lef_neighbours
   stc_tile: 32 chains of 51 to 52 flip-flops, 1650 flip-flops, clocks clk
   stc_core: 169 chains of 107 to 235 flip-flops, 35879 flip-flops, clocks aclk, clk
   CHECK FAIL views_timing_slow: the Liberty view differs from flat timing by +69.6 ps at g_row[0].g_col[3].u_tile/a_in_data[94], over the 5 ps bound, in 6 of 6 groups
   CHECK FAIL views_timing_fast: the Liberty view differs from flat timing by +38.1 ps at g_row[3].g_col[1].u_tile/w_out_data[108], over the 5 ps bound, in 5 of 6 groups
   fast: the worst slack of each group in the Liberty view and flat:
     band to tile hold      5.4 against     0.1 ps, +5.3 ps
     tile to band hold     13.9 against    10.2 ps, +3.7 ps
     tile to tile hold     33.3 against    24.3 ps, +9.0 ps

The views check fails as on run stc_core-08 (69.5 and 38.0 ps); it is the open item ``views_timing``. The manifest written by the two checks' own rebuild of the views names no run, since they do not pass ``HANDOFF_RUNS``.

Result
------

Both levels give SIGNOFF PASS from a clean clone, and the layouts are those of runs stc_tile-04 and stc_core-15. The design is not signed off as a whole: flat timing of both levels misses hold at SS by 0.5 ps (``flat_timing``), and the tile's timing views differ from flat timing by more than 5 ps (``views_timing``). Both stay in signoff/pending with their figures and causes.
