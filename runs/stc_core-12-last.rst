stc_core-12: a third ECO round repairs what the second round's route left
========================================================================

A third round of the routed ECO (flow/stc_core/eco_last.tcl) on the second round's layout of run stc_core-11, by ``make stc_core-eco`` at 12 threads (the first two rounds were up to date), then ``signoff run signoff/stc_core.toml -j 12 --out build/signoff/stc_core-12``, the project's own checks on the routed layout, and the record. The flow is that of commit 51ac670. Figures are at SS unless marked.

.. image:: pictures/stc_core-12-eco.png

The routed top after the third round (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco3 NAME=stc_core-12-eco``).

The round
---------

It reads the second round's extracted layout, repairs slew, setup (to 10 ps) and hold (to 5 ps) with no trim and no clock change, and closes as the other rounds do: untouched nets keep their guides, untouched clock nets their wires.

.. code-block:: text

   [INFO FLW-0971] before the ECO slow: setup WNS -11.7 ps, TNS -28.0 ps; hold WNS -3.7 ps, TNS -3.7 ps
   [INFO FLW-0971] before the ECO fast: setup WNS 177.2 ps, TNS 0.0 ps; hold WNS -0.7 ps, TNS -0.8 ps
   repair_design: 20 slew violations, 3 buffers inserted in 20 nets
   repair_timing -setup: 30 endpoints, WNS -11.7 to +10.1 ps; 33 resized, 28 of them VT, 4 pin swaps
   repair_timing -hold: 34 endpoints, WNS -3.7 to +5.0 ps; 18 hold buffers
   [INFO FLW-0980] ECO: 67 instances new, resized or moved, 0 removed; 160 nets touched.
   [INFO FLW-0984] ECO: wires of 64997 signal nets taken up; 830 untouched clock nets keep theirs; 65701 untouched nets keep their guides.
   [INFO FLW-0977] ECO: 513918 guides of 65701 untouched nets restored over the new global route.
   detailed route: 16,731 violations, then 2,865, 1,376, 24, 9, 9, 0 (36 min, 30.0 GB peak); the stage with final and GDS 2,979 s
   routed func slow: setup WNS 1.7 ps; hold WNS 6.9 ps        (flow's timing)
   routed func fast: hold WNS 3.1 ps
   eco_moved: 566 of 65701 untouched nets changed capacitance by more than 0.5 fF, at most +7.07 fF (net3684, 22.32 fF before)

Sign-off
--------

``signoff run signoff/stc_core.toml -j 12 --out build/signoff/stc_core-12``: SIGNOFF FAIL, 27 checks pass.

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 1 pins over; worst u_operand_skew.act_q[527]$_DFF_P_/D 0.3222 ns (at most 0.32)
   FAIL  slack        fail pending/setup/func/SS: nothing fails under the pending row stc_core:slack:setup/func/SS: remove the row
                      fail pending/hold/*: nothing fails under the pending row stc_core:slack:hold/*: remove the row
   FAIL  record       fail hold_slack_ns: 0.003076, recorded as -0.020304 (within 0.0167)
                      fail setup_slack_ns: 0.001703, recorded as -0.021682 (within 0.0167)
   PASS  drc          3 of 3 items passed (320 of 1,600 windows)

Setup and hold pass at every corner: setup +1.7 ps at SS, hold +6.9 ps at SS, +8.6 ps at TT and +3.1 ps at FF. The slack check fails only because the pending rows for setup and hold named misses that no longer exist; both rows are removed. The record check fails because runs/signoff.csv held run stc_core-09's slacks; it is renewed from this run (below).

Other figures: clock slew 48.7 ps at TT, port skew 33.7 ps, clock skew 55.5 ps, IR drop 1.48% (10.4 mV), power 201.5 mW, 57,612 placed cells of the top's own, 7,898 um2, wire 658,955 um, no DRC violation in the sampled windows.

The one open item at the top is the slew pin. ``net6985`` runs 151 um along the west band from the operand input's buffer ``wire6987`` (BUFx12f, at x = 33 um) to ``act_q[527]/D`` (x = 184 um), 32.8 fF. No round touched it after the first, and it came out 3.1 fF longer in the second round (run stc_core-11). A session opened as the third round opens its layout reads the pin at 322.18 ps on the extracted parasitics (``report_check_types -max_slew -violators``), so the round's ``repair_design`` had the miss in view and left the net as it was. Why is not yet found.

Own checks
----------

``make check-cells-routed``, ``check-floorplan-core-routed`` and ``check-scan-core`` on this layout, and ``make check-flat-timing-slow`` and ``-fast`` with ``CROSS_CORE_RUN=build/signoff/stc_core-12``:

.. code-block:: text

   FIGURE hold_area_percent_stc_core 7.35          CHECK PASS
   FIGURE slvt_percent_stc_core 5.04               CHECK PASS
   FLOORPLAN PASS stc_core
   FIGURE scan_longest_chain_stc_core 235          CHECK PASS scan_stc_core
   CHECK PASS flat_setup_ns_slow (0.0017), flat_hold_ns_slow (0.0008), and every boundary figure at SS
   FIGURE tile_tile_setup_ns_slow 0.2855, tile_tile_hold_ns_slow 0.0669
   CHECK PASS level_skew_ns_slow (0.0360), neighbour_skew_ns_slow (0.0024)
   CHECK PASS flat_setup_ns_fast (0.1803)
   CHECK FAIL flat_hold_ns_fast: worst hold slack -2.3 ps
   CHECK FAIL top_tile_hold_ns_fast: -2.3 ps from u_operand_skew.g_row[0].data_stage[87]$_DFF_P_/QN to g_row[0].g_col[0].u_tile/w_out_data[87]$_DFF_P_/D
   FIGURE flat_hold_tns_ns_fast -0.0137
   CHECK PASS tile_top_hold_ns_fast (0.0104), tile_tile_hold_ns_fast (0.0242)
   CHECK PASS level_skew_ns_fast (0.0414), neighbour_skew_ns_fast (0.0024)

Flat timing of both levels passes at SS and misses hold at FF by 2.3 ps on paths from the west band's weight registers into tile (0,0), where the sign-off, which times the tiles through their Liberty views, reads +3.1 ps at FF for the whole top. The difference is the views' error (the open item ``views_timing``).

The flat check at SS first failed on its own self-test: its spoiled twin (one tile clocked 300 ps late, with that tile's parasitics left out) no longer failed tile-to-tile setup, since the good run has 285.5 ps of slack there and the missing parasitics speed the late tile's paths up. The spoil is now 500 ps (scripts/flat_timing.tcl). Run again, the check passes at SS with the figures above, and its spoiled twin fails every expected figure, tile-to-tile setup by 98.8 ps. At FF the good run fails, so make does not run the twin; it was run by hand with ``SPOIL=clock`` and failed neighbour skew (526.0 ps), level skew (514.5 ps) and tile-to-tile hold (-489.0 ps).

The record
----------

``signoff run signoff/stc_core.toml --only size,slack,power,routing --record -j 12 --out build/signoff/stc_core-12-record`` wrote this run's figures into runs/signoff.csv.
