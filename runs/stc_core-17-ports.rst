stc_core-17: buffers at the input ports for the flat reference
============================================================

The third ECO round (flow/stc_core/eco_last.tcl) with one step added, HOLD AT THE INPUT PORTS, in the flow of commit fbf7a4e. Run by ``make signoff SIGNOFF_CORES=12`` in a working tree whose build folder held the release run's stages. The stage stamps found the tile and the top up to the second ECO round unchanged, so only the third round, both sign-off runs and the own checks ran again. This is not a run from a clean clone. Figures are at SS unless marked.

.. image:: pictures/stc_core-17-eco.png

The routed top after the round (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco3 NAME=stc_core-17-eco``).

Cause
-----

In the release run, flat timing of both levels missed hold at SS by 0.5 ps on ``op_act[336]`` to ``u_operand_skew.act_q[336]``, a path that the sign-off reads at +5.4 ps. Both count the input delay from a reference clock arrival. Flat timing takes the mean over the registers of both levels, and the sign-off SDC takes the mean over the top's own registers. At SS the first lies 5.9 ps earlier, so every input path has 5.9 ps less hold flat than in the sign-off.

The path is short. The port drives a BUFx12f at the west edge (``wire7186``, 2.5 um from the pin), and that buffer drives 35 fF of routed wire to the register. Run stc_core-16 put a BUFx2 beside the register. This split the long net, whose new route came out 15 fF shorter, and the path lost more delay than the buffer added (-6.4 ps at FF).

Fix
---

After the slew repair, the round takes every input path with less than the hold margin plus 8 ps (13 ps) at SS. It puts a BUFx2 (RVT) between the port and the port's buffer, at the buffer's place. Only the two short nets at the port are touched. The long net keeps its wires, like every other untouched net of this round. A path with less than 50 ps of setup slack, or a port with more than one load, is left alone with a warning (FLW-0917). No such path was found.

The first try named the new nets after their buffers (``insert_buffer -net_name eco_port_hold``), so each buffer and its output net had the same name (``eco_port_hold23287``). The flow ran through, but the sign-off's netlist read stopped on the clash (yosys: "Cannot add cell ... because a signal with the same name was already created"), and its parasitics check found 8 nets with no parasitics. The nets are now named ``eco_port_net``. The run was made again from the third round, and that second try is the one reported here.

The round
---------

.. code-block:: text

   [INFO FLW-0978] ECO: setup pass 1: 30 endpoints under 10 ps, 172 cells one flavour faster; WNS -11.7 to 7.9 ps at SS on the extracted wires.
   [INFO FLW-0978] ECO: setup pass 2: 1 endpoints under 10 ps, 11 cells one flavour faster; WNS 7.9 to 10.9 ps at SS on the extracted wires.
   [INFO FLW-0918] ECO: input op_act[490] at -3.7 ps of hold at SS: eco_port_hold23287 ahead of wire7061, 20.6 ps after.
   [INFO FLW-0918] ECO: input op_act[336] at 5.9 ps of hold at SS: eco_port_hold23288 ahead of wire7186, 29.7 ps after.
   ...
   [INFO FLW-0918] ECO: input op_act[420] at 12.3 ps of hold at SS: eco_port_hold23296 ahead of wire13415, 35.6 ps after.
   [INFO FLW-0919] ECO: 10 input paths under 13.0 ps of hold at SS got a buffer at the port.
   [INFO RSZ-0032] Inserted 73 hold buffers.
   [INFO FLW-0980] ECO: 197 instances new, resized or moved, 0 removed; 393 nets touched.
   [INFO FLW-0984] ECO: wires of 196 signal nets taken up; 65631 untouched nets keep theirs; 65631 untouched nets keep their guides.
   detailed route: 515 violations, then 117, 110, 1, 0
   [INFO FLW-0971] routed func slow: setup WNS 11.0 ps, TNS 0.0 ps; hold WNS 6.8 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 179.4 ps, TNS 0.0 ps; hold WNS 4.7 ps, TNS 0.0 ps
   eco_moved: 40 of 65631 untouched nets changed capacitance by more than 0.5 fF, at most -6.68 fF (net6983, 28.68 fF before)

The hold repair that follows found 190 endpoints where run stc_core-15's round found 195, and inserted 73 buffers instead of 74. The new step touched 10 more nets than run stc_core-15's round (393 against 383). Setup did not move.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS stc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: ... setup_slack_ns=0.010967 hold_slack_ns=0.004692 ...
   SIGNOFF PASS stc_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's sign-off ran again on the unchanged tile. Each level passes one check more than in the release run, where the lock check had no locked limits to compare in a clone outside the project's folder. Hold at SS is +6.8 ps, on the scan path ``u_prune.balance_carry_s1[45]`` to ``u_operand_skew.g_row[3].data_stage[140]/SI``. No input path is the worst one now. In the flow's timing of the final layout, the worst input path at SS is ``op_valid`` at +13.9 ps, and the ten buffered paths read over 20 ps. ``runs/signoff.csv`` was not written again, and its figures pass the record check.

Own checks
----------

.. code-block:: text

   FIGURE flat_hold_ns_slow 0.0068                 CHECK PASS flat_hold_ns_slow
   FIGURE flat_setup_ns_slow 0.0110                CHECK PASS flat_setup_ns_slow
   FIGURE flat_hold_ns_fast 0.0001                 CHECK PASS flat_hold_ns_fast
   FIGURE flat_setup_ns_fast 0.1797                CHECK PASS flat_setup_ns_fast
   FIGURE top_tile_hold_ns_fast 0.0001             CHECK PASS top_tile_hold_ns_fast
   FIGURE level_skew_ns_slow 0.0349, level_skew_ns_fast 0.0415, neighbour_skew_ns_fast 0.0024   all PASS
   FIGURE hold_area_percent_stc_core 7.48          CHECK PASS
   FIGURE slvt_percent_stc_core 5.04               CHECK PASS
   FIGURE scan_longest_chain_stc_core 235          CHECK PASS scan_stc_core
   FIGURE ir_sum_VDD_pct 0.9390, ir_sum_VSS_pct 1.6998   CHECK PASS

Every own check in ``make signoff`` passes, and the command exited 0. Flat hold at SS is +6.8 ps, on the same scan path as in the sign-off. Flat hold at FF is still thin: +0.1 ps, into tile (0,0) from ``u_operand_skew.g_row[0].data_stage[14]`` (+0.2 ps in the release run). The new step does not touch that path.

.. list-table::
   :header-rows: 1

   * - Figure
     - release run (stc_core-15's layout)
     - stc_core-17
   * - setup, sign-off, SS
     - +11.0 ps
     - +11.0 ps
   * - hold, sign-off, SS / TT / FF
     - +5.4 / +9.0 / +4.7 ps
     - +6.8 / +9.0 / +4.7 ps
   * - hold, flat, SS
     - -0.5 ps (``op_act[336]``)
     - +6.8 ps (a scan path)
   * - hold, flat, FF
     - +0.2 ps
     - +0.1 ps
   * - hold buffers, share of cell area
     - 7.48%
     - 7.48%
   * - untouched nets moved by over 0.5 fF in the round
     - 39
     - 40

Not run
-------

No clean-clone run of this flow has been made yet. The stages before the third round are the release run's and were not rebuilt. The view checks ran on this layout afterwards (``make check-views-lef check-views-timing``). ``check-views-lef`` passes. ``check-views-timing`` fails as in the release run, with 69.6 ps at SS and 38.1 ps at FF against 5 ps, since the tile and its views did not change. That is the open item ``views_timing``.
