stc_core-19: third ECO round with the parasitics read first
==========================================================

The third ECO round of commit 81d3c44 (flow/stc_core/eco_open.tcl reads the extracted parasitics before the SDC; flow/stc_core/eco_last.tcl buffers the load pins within 20 ps under the slew limit), run on the second round's layout of the release-1.2 run. The round and its final stage ran as the flow's rule for the eco3 variant runs them, at 12 threads, in a copy of the working tree at that commit whose build folder links the release-1.2 clone's tile, base, first-round and second-round results; the tile views are those of commit 02c93d8, without the slew limit of commit 2fa3964. The sign-off command and flat timing then ran on the result in that copy. The layout is a trial: the flow of commit 81d3c44 also changes the first and second rounds, which this run did not rerun.

Why
---

The release-1.2 run's top failed sign-off on hold at FF at four operand inputs (-3.0 ps) and on one slew pin (326.3 ps), after its third round had read the same layout at +1.6 ps of hold at FF (runs/release-1.2.rst). The round had picked the port budgets' reference register before the parasitics were read.

The round
---------

From the round's log:

.. code-block:: text

   [INFO FLW-0971] before the ECO slow: setup WNS -8.2 ps, TNS -15.1 ps; hold WNS -1.2 ps, TNS -1.2 ps
   [INFO FLW-0971] before the ECO fast: setup WNS 158.5 ps, TNS 0.0 ps; hold WNS -6.3 ps, TNS -16.4 ps
   [INFO FLW-0978] ECO: setup pass 1: 28 endpoints under 10 ps, 196 cells one flavour faster; WNS -8.2 to 9.4 ps at SS on the extracted wires.
   [INFO FLW-0978] ECO: setup pass 2: 1 endpoints under 10 ps, 12 cells one flavour faster; WNS 9.4 to 10.2 ps at SS on the extracted wires.
   [INFO FLW-0998] ECO: g_row[0].g_col[3].u_tile/a_in_data[193] at 447.40 ps of slew: eco_slew_123090 halfway from _47996_/Y.
   ...
   [INFO FLW-0919] ECO: 19 input paths under 13.0 ps of hold at SS got a buffer at the port.
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   [INFO FLW-0980] ECO: 90 instances new, resized or moved, 0 removed; 179 nets touched.
   [INFO FLW-0914] ECO: 208 instances changed flavour only, and their nets keep their wires.
   [INFO FLW-0984] ECO: wires of 89 signal nets taken up; 64737 untouched nets keep theirs; 64737 untouched nets keep their guides.
   [WARNING FLW-0999] ECO: route attempt 1 stopped at u_result_stage.g_row\[2\].u_convert.magnitude\[48\]$_DFF_P_/SE without access point; wires of 4 nets taken up (...), route again.
   [INFO FLW-0971] routed func slow: setup WNS 10.2 ps, TNS 0.0 ps; hold WNS 9.1 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 158.5 ps, TNS 0.0 ps; hold WNS 1.6 ps, TNS 0.0 ps

The round's reading of the second round's layout now equals that of the second round's final stage, figure for figure (the release-1.2 round had read +7.6 ps at SS and +1.6 ps at FF on it). The slew report, with the design's limit set to 300 ps, named 28 load pins from 301.6 to 447.4 ps: 9 buffers of the operand input stretch (``place*/A``), one operand register (``u_operand_skew.act_q[888]$_DFF_P_/D``) and 18 activation inputs of tile (0,3). Those tile inputs had not been named before, because the tile views of commit 02c93d8 give the tile's inputs no slew limit, so only the design's limit reached them; commit 2fa3964 gives them the cell pins' 320 ps. The same DRT-1231 stop and retry as in the release-1.2 round occurred. The round and its final stage took 39 minutes.

Sign-off and flat timing
------------------------

The first sign-off run in the copy failed only on levels and record: the copy had no sign-off run of the tile beside it, so the levels check failed and power counted the top alone (47.7 mW). With the release-1.2 clone's tile run linked in, the run was repeated in full with ``--record`` (26 minutes):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 164 s
   PASS  slack        30 of 30 items passed, 166 s
   PASS  clocks       16 of 16 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1545 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_dense_macs_per_cycle=1024 synth_cells=41497 die_area_um2=1.5561e+05 core_area_um2=1.5391e+05 cell_area_um2=7826.6 wire_length_um=6.5846e+05 power_mw=201.35 period_ns=0.8333 setup_slack_ns=0.010201 hold_slack_ns=0.001603 timed_endpoints=54550 exceptions=6 excepted_endpoints=8 max_delays_ns=0.4
   SIGNOFF PASS stc_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +10.2 ps at SS; hold +9.1 ps at SS, +7.1 ps at TT and +1.6 ps at FF (``u_operand_skew.g_row[0].data_stage[33]`` to ``w_in_data[33]`` of tile (0,0)); no pin over the slew limit (worst ``u_operand_skew.act_q[487]$_DFF_P_/D`` at 313.6 ps); port skew 20.4 ps at SS. DRC ran on the sampled windows, 320 of the top's 1,600. The run wrote its figures to runs/signoff.csv, which the repository now holds in place of the release-1.0 run's, since this is the last layout that passes the sign-off command; the record check was therefore not compared in this run. The sign-off of the tile that the levels check reads is the release-1.2 clone's (SIGNOFF PASS).

Flat timing of both levels (``make -k check-flat-timing`` in the copy, on the first sign-off run's layout and parasitics, which are the same files):

.. code-block:: text

   FIGURE flat_setup_ns_slow 0.0102                CHECK PASS
   FIGURE flat_hold_ns_slow 0.0091                 CHECK PASS
   FIGURE level_skew_ns_slow 0.0326, neighbour_skew_ns_slow 0.0035
   FIGURE flat_setup_ns_fast 0.1600                CHECK PASS
   FIGURE flat_hold_ns_fast 0.0014                 CHECK PASS
   FIGURE top_tile_hold_ns_fast 0.0014, tile_top_hold_ns_fast 0.0105, tile_tile_hold_ns_fast 0.0239   CHECK PASS
   FIGURE level_skew_ns_fast 0.0327, neighbour_skew_ns_fast 0.0034   CHECK PASS

What it decided
---------------

- The ECO rounds time the port budgets as the final stage and sign-off do once the parasitics come first. The four FF hold misses at the operand inputs and the slew pin are repaired on this layout, setup keeps +10.2 ps at SS, and the sign-off command passes.
- Hold at FF is thin: +1.6 ps in the flow's final timing, on ``u_operand_skew.g_row[0].data_stage[33]`` into tile (0,0), and +1.4 ps in flat timing on the same path (to the tile's register behind ``w_in_data[33]``); flat timing of the release-1.2 layout reads the same +1.4 ps there. The round's hold repair ended with every endpoint at 5.0 ps or more on its estimate, so its route took at least 3.4 ps from that path.
- The tiles' inputs need a slew limit in the views (commit 2fa3964).
- Neither change has run in a full build: the next release run of the flow rebuilds the top from its first stage, with the slew limit at the tile inputs from placement on, and reruns all three rounds with the parasitics read first.

Not run
-------

No picture was made of this trial layout, since it differs from the release-1.2 picture only by the round's 90 cells. The hand-off and its view checks did not run on it. Its first and second rounds are those of release-1.2, not those of the current flow.
