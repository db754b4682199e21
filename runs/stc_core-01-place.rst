stc_core-01: first placement of the top
=======================================

The first full-size placement of ``stc_core`` with its 16 tiles as hardened blocks (placed views of run stc_tile-01), from ``make stc_core-place`` at commit c6c8c8e, 4 threads. Timing is at SS with ideal clocks and placement parasitics.

.. image:: pictures/stc_core-01-place.png

The picture shows the tiles (dark blue), the weight skew registers in the west band in front of each tile row (red), the activation route pipeline along the north band (orange), the pruning unit in the south-west corner and along the south band (yellow), the result stage in the east band (violet), and the sequencer (green) and AXI slave (cyan) together in the middle of the north edge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top's own synthesized cells
     - 41,513
   * - top's own flip-flops
     - 9,452, in 41 chains
   * - die
     - 395.82 um square
   * - bands
     - north 50.2, west 43.6, east 28.6, south 25.9 um
   * - channels
     - 10 um, every tile in orientation R0
   * - setup WNS, TNS (func)
     - -113.9 ps, -1,497 ps
   * - hold WNS (ideal clocks)
     - +11.0 ps
   * - shift mode setup WNS
     - +257.1 ps

Cause and fix
-------------

The first placement missed by 447 ps. The worst paths ran from ``prune_in_valid`` and ``op_valid`` straight into 32-bit incrementers of the event counters:

.. code-block:: text

   prune_in_valid -> u_sequencer.prune_count[31]   -447.3
   op_valid       -> u_sequencer.beat_count[31]    -314.4
   op_valid       -> u_sequencer.stall_count[30]   -309.9

Every counter now counts registered events (commit b183391). The next placement then missed by 382 ps inside the pruning unit, on the final compare of the tournament (``u_prune.second_carry_s5`` to ``u_prune.mask_s6``), mapped mostly in RVT and timed before any setup repair. We added setup repair at placement, which resized and swapped the pruning paths to meet. It first ran as the flow's stock step after detailed placement (``3_6_place_repair_timing``, -113.9 ps) and now runs before detailed placement in the resize stage's hook (commit 7fffeba, -113.8 ps), so the placement checks cover its result.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - first
     - -447.3
     - -29,670
     - ``u_sequencer.prune_count[31]``
   * - counters on registered events
     - -382.3
     - -37,546
     - ``u_prune.mask_s6[6]``
   * - with setup repair after placement
     - -113.9
     - -1,497
     - ``u_operand_skew.valid_q``

What is left misses the -42 ps target. Every remaining path starts at ``op_valid``, which arrives 330 ps into the cycle at the middle of the west edge, and ends at ``u_operand_skew.valid_q``, ``u_sequencer.op_ready`` or ``u_sequencer.blocks_left``. The placer put the sequencer about 370 um away, beside the AXI registers that read its counters, and ``op_ready``, a register of the sequencer, makes the same trip back to its pin. A placement region that holds the sequencer in the west band beside the ``op_`` pins is the fix we intend. A first attempt with an OpenROAD region of 36 x 60 um stopped global placement (GPL-0304, diverged at the first iteration), so it is not in this run. Moving the counters into the AXI slave's module, so that only a few event bits cross the core, would weaken the pull as well.

Not checked here
----------------

Clock tree, hold repair, routing, IR drop and the sign-off run of the top are not done.
