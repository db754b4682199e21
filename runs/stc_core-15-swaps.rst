stc_core-15: setup by threshold-voltage swaps on the kept wires
==============================================================

The third ECO round (flow/stc_core/eco_last.tcl) on run stc_core-11's second-round layout, with the flow of commit d2cc3b9, run by hand at 12 threads into the eco3 variant (``make run RUN_SCRIPT=flow/stc_core/eco_last.tcl`` with the round's variables, then the final stage and GDS, as ``make stc_core-eco`` runs them), then ``signoff run signoff/stc_core.toml -j 12 --out build/signoff/stc_core-15`` and the project's own checks on the routed layout. Figures are at SS unless marked.

.. image:: pictures/stc_core-15-eco.png

The routed top after the round (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco3-15 NAME=stc_core-15-eco``, from a copy of the variant).

What changed
------------

Runs stc_core-13 and -14 showed that the route moved the repaired paths through the nets that the repair touched (the 19-load net of ``place11546``, 61 to 102 ps to its far load). The round now:

- repairs setup first, by threshold-voltage swaps alone: each pass moves every logic cell on the paths under 10 ps of slack one flavour faster (R to L, L to SL) with ``replace_cell``, then reads the extracted parasitics again, so that the next pass times the kept wires and not the resizer's placement estimate. ``repair_timing -setup -sequence vt_swap`` run first in the session stopped with a segmentation fault in the global router's net callback (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), so the swaps are the round's own;
- counts a cell whose flavour alone changed as untouched, since the flavours share their layout but for the implant layers (the kit's LEF macros differ only in the RVT/LVT/SLVT layers), so its nets keep their wires;
- keeps the wires of every untouched net (``keep_wires`` in flow/stc_core/eco_close.tcl), with a retry on DRT-1231 that was not needed;
- then repairs slew (``repair_design``, and a BUFx4 halfway along the wire for each load pin still over the limit), and hold, with 12 ps of hold uncertainty at the tiles' clock pins in place of 8, since the tile's fast view reads hold at its data inputs up to 7.2 ps better than flat timing (run stc_core-12, 588 top-to-tile endpoints compared).

The round
---------

.. code-block:: text

   [INFO FLW-0971] before the ECO slow: setup WNS -11.7 ps, TNS -28.0 ps; hold WNS -3.7 ps, TNS -3.7 ps
   [INFO FLW-0978] ECO: setup pass 1: 30 endpoints under 10 ps, 172 cells one flavour faster; WNS -11.7 to 7.9 ps at SS on the extracted wires.
   [INFO FLW-0978] ECO: setup pass 2: 1 endpoints under 10 ps, 11 cells one flavour faster; WNS 7.9 to 10.9 ps at SS on the extracted wires.
   [INFO RSZ-0038] Inserted 3 buffers in 20 nets.
   [INFO FLW-0998] ECO: u_operand_skew.act_q[527]$_DFF_P_/D at 322.20 ps of slew: eco_slew_123286 halfway from wire6987/Y.
   [INFO RSZ-0046] Found 195 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 74 hold buffers.
   [INFO FLW-0980] ECO: 192 instances new, resized or moved, 0 removed; 383 nets touched.
   [INFO FLW-0914] ECO: 183 instances changed flavour only, and their nets keep their wires.
   [INFO FLW-0984] ECO: wires of 191 signal nets taken up; 65636 untouched nets keep theirs; 65636 untouched nets keep their guides.
   detailed route: 482 violations, then 110, 103, 0 (24.7 min, 31.4 GB peak); the round 29 min, with final stage and GDS 36 min
   [INFO FLW-0971] routed func slow: setup WNS 11.0 ps, TNS 0.0 ps; hold WNS 5.8 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 179.4 ps, TNS 0.0 ps; hold WNS 4.7 ps, TNS 0.0 ps
   eco_moved: 39 of 65636 untouched nets changed capacitance by more than 0.5 fF, at most -6.68 fF (net6983, 28.68 fF before)

The routed setup slack (+11.0 ps) is the one that the last pass read (+10.9 ps). In run stc_core-12, 566 untouched nets had changed capacitance by more than 0.5 fF. The 39 here are nets that the router took up and laid again around the touched ones.

Sign-off
--------

``signoff run signoff/stc_core.toml -j 12 --out build/signoff/stc_core-15``: SIGNOFF FAIL, 29 checks pass.

.. code-block:: text

   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row stc_core:electrical:slew/*: remove the row
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: ... setup_slack_ns=0.010957 hold_slack_ns=0.004694 ...

The one failure is the pending row for the slew pin, which no longer fails; the row is removed. No sign-off run of this layout was made after that.

Setup +11.0 ps at SS, +126.3 ps at TT, +179.1 ps at FF; hold +5.4 ps at SS, +9.0 ps at TT, +4.7 ps at FF. Clock slew 48.7 ps, port skew 33.7 ps, clock skew 55.7 ps, IR drop 1.48% (10.3 mV), power 201.5 mW, 57,770 placed cells of the top's own, 7,909.7 um2, wire 658,963 um, no DRC violation in the sampled windows (352,768 markers in rules that the kit's cells also break).

Own checks
----------

``make check-cells-routed check-floorplan-core-routed check-scan-core`` on this layout, ``make check-flat-timing-slow``, ``-fast`` and ``check-ir-sum`` with ``CROSS_CORE_RUN=build/signoff/stc_core-15``:

.. code-block:: text

   FIGURE hold_area_percent_stc_core 7.48          CHECK PASS
   FIGURE slvt_percent_stc_core 5.04               CHECK PASS
   FLOORPLAN PASS stc_core
   FIGURE scan_longest_chain_stc_core 235          CHECK PASS scan_stc_core
   CHECK PASS ir_sum_VDD (0.9390), ir_sum_VSS (1.6997)
   CHECK PASS flat_setup_ns_slow (0.0110), and every boundary figure at SS
   CHECK FAIL flat_hold_ns_slow: worst hold slack -0.5 ps
   FIGURE level_skew_ns_slow 0.0349, neighbour_skew_ns_slow 0.0024
   CHECK PASS flat_setup_ns_fast (0.1795), flat_hold_ns_fast (0.0002)
   CHECK PASS top_tile_hold_ns_fast (0.0002), tile_top_hold_ns_fast (0.0102), tile_tile_hold_ns_fast (0.0243)
   CHECK PASS level_skew_ns_fast (0.0415), neighbour_skew_ns_fast (0.0024)

Flat timing at FF now passes: the hold into tile (0,0), -2.3 ps in run stc_core-12, is +0.2 ps. At SS it misses by 0.5 ps on an input port path, ``op_act[336]`` to ``u_operand_skew.act_q[336]``, which the sign-off reads at +5.4 ps. The difference is the reference of the port budgets: flat timing takes the register nearest the mean clock arrival over the registers of both levels (``g_row[3].g_col[0].u_tile/carry_word_q[23]``, at 519.1 ps early at SS), the sign-off the register nearest the mean over the top's own (``u_operand_skew.act_q[819]``, at 525.0 ps). The input delay counts from that arrival. Run stc_core-16 tried buffers on such input paths and made this one worse; the miss stays open.
