stc_core-21: the top against the views of run stc_tile-06 (stopped after the second ECO round)
================================================================================================

The top's flow from synthesis, ``make stc_core-eco`` at 12 threads, in the working build of run stc_tile-06 at commit d2e7b5e. It is the first build of the top with the clock-gated drain register, the tile's new hop budgets and the 72.36 um tile. The run was stopped in its third ECO round, so it has no sign-off and no own-check figures. Its stages are kept in the build for the next run to resume from.

.. image:: pictures/stc_core-21-base.png

The picture shows the routed base layout, before the ECO rounds, in the colours of the README's picture.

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

Global routing had no overflow (10.81% of the resources used), and each detailed route ended with 0 violations.

What limits it
--------------

- At global route the worst path was the reset tree, ``u_clk_reset.rst_n_early`` to ``rst_n_copies[9]`` (-44.8 ps): 640 ps of buffered wire across the die, with the capture clock 126 ps earlier than the launch. After the first ECO round it is no longer among the 20 worst endpoints of the report, all in the pruning unit, the 20th at -5.6 ps.
- After the detailed route the worst was ``scan_out[157]`` in ``func`` (-79.6 ps). Its chain ends on ``u_operand_skew.weight_data[506]`` in the west band, and three BUFx16f carry the path across the die to the east edge, as in runs stc_core-05 and -06. It is not among those 20 either.
- After the first round every path of the report under 0 ps ends in the pruning unit (``u_prune.bottom_order_s1``, ``top_order_s1``, ``first_carry_s4``, ``candidate_sum_s3``), from the ``prune_data_q`` input registers. The worst, -21.2 ps, has 742 ps of logic and wire, and its capture clock arrives 101.4 ps before its launch clock with the 5% derates (516.3 against 617.7 ps), 66.2 ps after 35.2 ps of reconvergence credit. Release-1.3's first round left -7.6 ps. After the second round the same endpoints are the worst, at -5.6 ps (TNS -31.4 ps). The pruning unit's logic is the top's own and did not change, so the difference lies in its placement on the new floorplan. We did not compare the two placements.
- Hold buffers after the first round: 9,019, 8.31% of the top's cell area (``scripts/check_cells.tcl`` on the round's final database). After the second round's trim, which removed 1,057 of them from 738 input ports (release-1.3: 1,317), 8,234, 7.64% (7,856.9 um2 of cells, 2,649 SLVT, 4.63%). Release-1.3's last round ended at 8.26%.

Not run: the third and fourth ECO rounds, the sign-off of the top, the views checks, flat timing and every own check of the routed top.
