release-1.1: one make signoff from a clean clone of b1b0dc5
===========================================================

Both levels built from a clean clone of commit b1b0dc5 with an empty ``build/``, by one command, ``make signoff SIGNOFF_CORES=12``. The flow of that commit is the one of run stc_core-17 (commit fbf7a4e) with the repaired DRT-1231 retry of the ECO's route, which this run never needed. The views of that commit are the ones of ``write_timing_model`` alone; the views written since commit 71c8935 (run stc_tile-05) are not in this run. Figures are at SS unless marked.

.. image:: pictures/release-1.1-stc_core.png

The routed top (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco3 NAME=release-1.1-stc_core`` in the clone). The file is byte for byte that of run stc_core-17.

.. image:: pictures/release-1.1-stc_tile.png

The routed tile (``make picture LEVEL=stc_tile STAGE=6_final NAME=release-1.1-stc_tile``), byte for byte that of the release-1.0 run.

The run
-------

``make signoff SIGNOFF_CORES=12`` took 279 minutes of wall time (``real 279m20.1s``): the tile to its timing views 13 minutes, the top's base layout (synthesis to the final stage, with the tile's insertion table) 67, the three ECO rounds with their final stages 46, 47 and 38, and the two sign-off runs and the own checks together 68 (the top's DRC alone 35). The flow ran at 8 threads for the tile and 12 for the top, as flow/stc_tile/rules.mk and flow/stc_core/rules.mk pin them. Other work ran on the machine at the same time (the studies of run stc_tile-05, one CI run and one timing sign-off of the top at 2 threads), so the ECO rounds took longer than in the release-1.0 run (48, 42 and 28 minutes); the thread counts, and with them the results, were the same.

The layouts are those of run stc_core-17: the routed netlists of the tile, of the top's base layout and of the third ECO round are identical to that run's files, and so are their extracted parasitics apart from the date line. The flow's own timing of the third round:

.. code-block:: text

   [INFO FLW-0919] ECO: 10 input paths under 13.0 ps of hold at SS got a buffer at the port.
   [INFO FLW-0980] ECO: 197 instances new, resized or moved, 0 removed; 393 nets touched.
   [INFO FLW-0914] ECO: 183 instances changed flavour only, and their nets keep their wires.
   [INFO FLW-0971] routed func slow: setup WNS 11.0 ps, TNS 0.0 ps; hold WNS 6.8 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 179.4 ps, TNS 0.0 ps; hold WNS 4.7 ps, TNS 0.0 ps

Sign-off
--------

From the run's log:

.. code-block:: text

   figures: bench_dense_macs_per_cycle=1024 synth_cells=19480 die_area_um2=5197 core_area_um2=4890.2 cell_area_um2=2630.9
            wire_length_um=1.0126e+05 power_mw=9.604 period_ns=0.8333 setup_slack_ns=0.004544 hold_slack_ns=0.007809
   SIGNOFF PASS stc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 2098 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_dense_macs_per_cycle=1024 synth_cells=41497 die_area_um2=1.5561e+05 core_area_um2=1.5391e+05 cell_area_um2=7910
            wire_length_um=6.5897e+05 power_mw=201.52 period_ns=0.8333 setup_slack_ns=0.010967 hold_slack_ns=0.004692
   SIGNOFF PASS stc_core: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in the clone, which has no locked limits beside it; CI and the working checkout compare them. The record check compares against runs/signoff.csv of the release-1.0 run and passes. DRC ran on the windows that the command samples, 36 of the tile's 64 and 320 of the top's 1,600, so the rest of each layout was not checked by DRC. The mutation check names the same three reset-copy survivors as before (doc/design_review.rst).

With ``--release`` (the release bars, nothing open), in the clone on the same build at 6 threads, beside a CI run: the tile gives ``SIGNOFF PASS stc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults``. The top's run was stopped during its DRC check, about 55 minutes in, to land within the session, after 25 checks had passed (frozen, rebuilt, lock and antenna not applicable) and before DRC and the record check had run; it gave no verdict, so the top has no ``--release`` result in this run.

Own checks
----------

The same command then ran the project's own checks on the routed layouts (from its log; each also ran on its spoiled input and failed there, as it must):

.. code-block:: text

   FLOORPLAN PASS stc_tile
   FLOORPLAN PASS stc_core
   FIGURE slvt_percent_stc_tile 23.12              CHECK PASS
   FIGURE hold_area_percent_stc_tile 1.81          CHECK PASS
   FIGURE slvt_percent_stc_core 5.04               CHECK PASS
   FIGURE hold_area_percent_stc_core 7.48          CHECK PASS
   FIGURE scan_longest_chain_stc_core 235          CHECK PASS scan_stc_core
   FIGURE xprop_unknown_samples 0                  CHECK PASS xprop
   FIGURE flat_setup_ns_slow 0.0110                CHECK PASS
   FIGURE flat_hold_ns_slow 0.0068                 CHECK PASS
   FIGURE tile_top_setup_ns_slow 0.0264, top_tile_hold_ns_slow 0.0425, tile_tile_hold_ns_slow 0.0672, level_skew_ns_slow 0.0349, neighbour_skew_ns_slow 0.0024
   FIGURE flat_setup_ns_fast 0.1797                CHECK PASS
   FIGURE flat_hold_ns_fast 0.0001                 CHECK PASS
   FIGURE top_tile_hold_ns_fast 0.0001, tile_top_hold_ns_fast 0.0102, tile_tile_hold_ns_fast 0.0243   CHECK PASS
   FIGURE level_skew_ns_fast 0.0415, neighbour_skew_ns_fast 0.0024   CHECK PASS
   FIGURE ir_sum_VDD_pct 0.9390                    CHECK PASS ir_sum_VDD
   FIGURE ir_sum_VSS_pct 1.6998                    CHECK PASS ir_sum_VSS
   eco_moved: 1467 of 64734 untouched nets changed capacitance by more than 0.5 fF, at most -13.09 fF (net10254, 25.65 fF before)
   eco_moved: 1230 of 64280 untouched nets changed capacitance by more than 0.5 fF, at most +13.24 fF (net10254, 12.56 fF before)
   eco_moved: 40 of 65631 untouched nets changed capacitance by more than 0.5 fF, at most -6.68 fF (net6983, 28.68 fF before)
   stc_tile PASS
   stc_core PASS
   real    279m20.123s          (exit status 0)

Flat timing here is that of commit b1b0dc5, which reads the tiles' parasitics without grounding their coupling. The grounded reading of commit 2f7317b gave the same worst figures on these layouts (run stc_tile-05).

Views for integration
---------------------

The hand-off and its two view checks were not run in the clone. The layouts are those of run stc_core-17, on which ``make check-views-lef`` passes, and on which the views check of commit 2f7317b reads 69.6 ps at SS and 38.1 ps at FF with this commit's views, and 4.5 and 3.3 ps with the views of run stc_tile-05 (runs/stc_tile-05-views.rst).

Result
------

Both levels give SIGNOFF PASS from a clean clone, every own check of ``make signoff`` passes, and the command exits 0; the layouts are those of runs stc_tile-04 and stc_core-17. Flat hold at FF is thin: +0.1 ps, into tile (0,0) from ``u_operand_skew.g_row[0].data_stage[14]``.

The design is not signed off as a whole. The top's sign-off times the tiles through the views of this commit, which differ from flat timing by up to 69.6 ps at SS and 38.1 ps at FF at the tile pins (``views_timing``). The views written since commit 71c8935 agree to 4.5 and 3.3 ps on these layouts, and the top's timing sign-off through them passes (hold +0.3 ps at FF, on the path above). The top closes against the views, so the flow of that commit rebuilds the top from its first stage, and commit c85266c also changes the third ECO round's hold repair at the tiles; no run of that flow has been made. The next release run is that one.

Found later
-----------

The tile views of this commit give the tile's inputs no slew limit, so neither the top's repair nor the sign-off's electrical check read the wires into the tiles against one. Read with views that carry the cell pins' 320 ps on each input (commit 2fa3964, runs/release-1.2.rst), this run's top layout has one tile input over the limit: ``a_in_data[94]`` of tile (0,3) at 325.0 ps at SS. The sign-off's "no pin over the slew limit" above does not include the tiles' inputs.
