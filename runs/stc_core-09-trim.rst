stc_core-09: a second ECO round that trims the input ports' hold buffers
=========================================================================

A second round of the routed ECO (flow/stc_core/eco_data.tcl) on the first round's layout of run stc_core-08, then the final stage, GDS and ``signoff run signoff/stc_core.toml -j 12``, 12 threads. The round was run by ``make -o stc_core-eco1 stc_core-eco``, so run stc_core-08's first round was not repeated. The flow is that of commit 00f62f5, the round's first version, which run stc_core-10 then changed: 15 ps of hold margin for the trim, 2 ps of setup margin and 5 ps of hold margin for the repair, and every signal net routed again, clock nets included. Figures are at SS unless marked.

.. image:: pictures/stc_core-09-eco.png

The routed top after the second round (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco2 NAME=stc_core-09-eco``).

Why a second round
------------------

Run stc_core-08 missed setup by 76.4 ps on the operand inputs. On that run's sign-off, ``op_act[154]`` to ``u_operand_skew.act_q[154]`` ran through five hold buffers (BUFx2, 40 to 90 ps each at SS) and kept +151.1 ps of hold slack at FF: the buffers were placed at the clock tree and at global route, where the band trees are timed on placement estimates (the west band's leaf ``clkbuf_leaf_47`` read 118.4 ps at FF on the clock-tree database, with the platform's clock wire resistance), and the ECO's clock balance moved every band afterwards. Across the 1,024 ``op_act`` inputs, hold at FF had a median of +52.5 ps and a largest value of +160.3 ps.

The first round also timed its own clock changes on estimates: its hold repair read ``weight_data[544]`` into tile (3,0) at +5.0 ps, and the extracted layout gave -7.4 ps at FF.

What the round does
-------------------

- It walks each input port's buffer chain to the first net that fans out or ends on a non-buffer (flow/stc_core/input_trim.tcl) and removes hold buffers (``hold<N>``) while the port's hold slack at FF, less each removed buffer's delay to the next pin of the chain, stays above the margin. A port under 25 ps of setup slack sheds its slowest buffers at SS first, the others their fastest at FF. The figures are read on the extracted layout before any change.
- The buffers are removed by hand (loads moved to the net in front, the buffer and its output net deleted), since the resizer's ``remove_buffers`` stopped with ``GRT-0703`` inside the incremental global route.
- Slew, setup and hold repair follow, with no clock change.
- The first attempt kept the ECO's incremental global route open, as the first round did in run stc_core-08. Its ``global_route -end_incremental`` spent 38 minutes in maze routing (``FastRouteCore::mazeRouteMSMD``, read with gdb) and was stopped. The ECO now routes the top globally anew, with the global-route stage's arguments: 90 s, no overflow, 752,104 um.

.. code-block:: text

   [INFO FLW-0995] ECO: 1582 hold buffers on 720 of 1866 input ports to remove; worst setup slack on them -76.4 ps.
   [INFO FLW-0996] ECO: op_act[154] sheds 4 hold buffers: hold 150.3 to 15.5 ps at FF, setup -76.4 to 221.2 ps at SS, read before the removal; -2.7 and 235.8 ps on estimates after it.
   [INFO FLW-0996] ECO: op_act[106] sheds 6 hold buffers: hold 159.5 to 17.1 ps at FF, setup -75.2 to 238.1 ps at SS, read before the removal; -11.8 and 252.0 ps on estimates after it.
   [INFO RSZ-0038] Inserted 5 buffers in 23 nets.
   repair_timing -setup: 25 endpoints, WNS -17.241 to +2.817 (u_prune.candidate_carry_s3[5] first); 14 resized, 12 of them VT
   repair_timing -hold: 144 endpoints, WNS -14.213 to +5.065; 11 hold buffers
   [INFO FLW-0980] ECO: 165 instances new, resized or moved, on 345 nets; 1582 removed.
   [INFO GRT-0303] Global routing runtime = 00:01:30
   detailed route: 11,793 violations, then 3,119, 1,623, 36, 10, 10, 0; the stage with final and GDS 3,679 s

Sign-off
--------

``signoff run signoff/stc_core.toml -j 12 --out build/signoff/stc_core-09``: SIGNOFF FAIL, 27 checks pass. The record check failed on the setup slack and wire length, which moved from run stc_core-08's.

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 3 pins over; worst _48218_/Y 0.3349 ns (at most 0.32), _48089_/Y 0.3274 ns
   OPEN  slack        fail setup/func/SS: -0.021682 ns, u_prune.candidate_sum_s3[102]$_DFF_P_/QN to u_prune.first_mask_s4[39]$_DFF_P_/D; 40 of 26814 endpoints miss
                      fail hold/func/SS: -0.020304 ns, op_act[336] to u_operand_skew.act_q[336]$_DFF_P_/D; 22 of 26812 endpoints miss
                      fail hold/func/TT: -0.015392 ns, op_act[479] to u_operand_skew.act_q[479]$_DFF_P_/D; 24 of 26812 endpoints miss
                      fail hold/func/FF: -0.016558 ns, op_act[479] to u_operand_skew.act_q[479]$_DFF_P_/D; 33 of 26812 endpoints miss
   FAIL  record       fail setup_slack_ns: -0.021682, recorded as -0.076404; fail wire_length_um: 6.5574e+05, recorded as 6.7079e+05

Clock slew 49.1 ps at TT, port skew 36.2 ps, IR drop 1.48%, power 201.4 mW, 57,415 placed cells of the top's own, 7,883 um2. ``make check-cells-routed``: hold buffers 7.18% of the top's cell area (pass, against 8.40% in run stc_core-08), SLVT 4.88%. ``make check-floorplan-core-routed`` passes.

The trimmed ports came out near the trim's figures and far above the estimates (hold at FF in sign-off): ``op_act[154]`` +29.6 ps (15.5 planned, -2.7 estimated), ``op_act[106]`` +23.0 ps (17.1, -11.8), ``op_act[273]`` +27.6 ps (16.2, -14.2), and ``op_act[236]`` +5.5 ps (25.9 planned). The setup misses on the inputs are gone.

What went wrong
---------------

The new misses are on paths that the round did not change. ``op_act[479]`` has no hold buffer; its hold at FF went from +18.6 ps (first round's layout) to -16.6 ps. Both paths read with ``report_checks -corner fast`` on the two layouts, in separate sessions:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - First round (stc_core-08)
     - Second round (this run)
   * - port budget's reference register (the helper's choice nearest the mean)
     - ``u_operand_skew.g_column[3].data_stage[610]``, 319.6 ps
     - ``u_result_stage.g_row[2].u_convert.magnitude[47]``, 321.6 ps
   * - port net ``op_act[479]``
     - 20.6 fF, 38.4 ps
     - 14.1 fF, 22.1 ps
   * - input buffer ``wire7082``
     - 23.8 ps
     - 19.1 ps
   * - wire into ``act_q[479]/D``
     - 16.6 ps
     - 9.7 ps
   * - capture clock at ``act_q[479]/CLK``
     - 368.5 ps
     - 376.6 ps (net of ``htree_north_4`` 14.2 fF before, 18.3 fF after)

Routing every signal net again from new guides moved the H-tree's and the band trees' wires and the long input wires, by 8.1 ps later at the capture clock and 27.9 ps faster on the data side here (and 2.0 ps at the reference, 1.2 ps of hold time). The repair had read the first round's wires. The pruning unit's setup went the same way: +2.8 ps after the repair, -21.7 ps routed, on ``first_mask_s4`` endpoints that the repair had not touched. Run stc_core-10 keeps the clock nets' wires and gives the data paths margins for the new routes.

Own checks across both levels
-----------------------------

``make check-flat-timing-slow`` and ``-fast`` with ``CROSS_CORE_RUN=build/signoff/stc_core-09``, and ``make check-ir-sum`` on the same run:

.. code-block:: text

   CHECK FAIL flat_setup_ns_slow: worst setup slack -21.7 ps
   CHECK FAIL flat_hold_ns_slow: worst hold slack -25.0 ps
   FIGURE top_tile_setup_ns_slow 0.1950, tile_top_setup_ns_slow 0.0237, top_tile_hold_ns_slow 0.0375, tile_top_hold_ns_slow 0.0450 (all PASS)
   skew top to top: -42.6 ps from u_prune.block_q[53]$_DFF_P_ to u_prune.magnitude_s2[115]$_DFF_P_
   CHECK PASS level_skew_ns_slow (0.0426)
   CHECK PASS flat_setup_ns_fast (0.1785)
   CHECK FAIL flat_hold_ns_fast: worst hold slack -17.2 ps
   CHECK FAIL top_tile_hold_ns_fast: -3.4 ps from u_operand_skew.weight_data[251]$_DFF_P_/QN to g_row[1].g_col[0].u_tile/w_out_data[91]$_DFF_P_/D
   FIGURE tile_tile_hold_ns_fast 0.0247 (PASS)
   skew top to top: 45.5 ps from u_operand_skew.weight_q[509]$_DFF_P_ to u_prune.block_q[51]$_DFF_P_
   CHECK PASS level_skew_ns_fast (0.0455)
   CHECK PASS neighbour_skew_ns_fast (0.0023)
   VDD: tile 0.195% and top 0.737%, 6.52 mV together; VSS: tile 0.222% and top 1.477%, 11.89 mV together (both PASS)

Flat timing reads hold at SS 4.7 ps under the sign-off run, which times the tiles through their views; the views' own error is the open item ``views_timing``, which was not measured again on this run.

The record
----------

``signoff run signoff/stc_core.toml --only size,slack,power,routing --record -j 12 --out build/signoff/stc_core-09-record`` (SIGNOFF PARTIAL) wrote six of this run's figures into runs/signoff.csv: setup and hold slack, power, wire length, period and synthesized cells. The cell area stays that of run stc_core-07 (7,997 um2, within 2% of this run's 7,883 um2). ``make check-scan-core`` on this layout passes (169 chains, the longest 235).
