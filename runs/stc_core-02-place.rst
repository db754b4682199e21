stc_core-02: top placed within the target after retiming the sequencer
======================================================================

``make stc_core-place`` at commit 5836f45 with the routed tile views of run stc_tile-04, 8 threads. Timing is at SS with ideal clocks and placement parasitics.

.. image:: pictures/stc_core-02-place.png

The tiles (dark blue) sit in the south-east. The weight skew registers (red) lie in the west band in front of each tile row, the activation route pipeline (orange) along the north band, the pruning unit (yellow) in the south-west corner and along the south band, and the result stage (violet) in the east band. The sequencer (green), the AXI slave (cyan) and the event counters (blue) sit together at the middle of the north edge.

Cause and fix
-------------

Run stc_core-01 missed by 113.8 ps on paths from ``op_valid`` into the sequencer's beat state, which the placer put beside the AXI registers, about 370 um from the pin. Two attempts to hold the sequencer in the west band failed:

- An OpenROAD placement region of 36 x 60 um beside the pins stopped global placement at its first iteration:

  .. code-block:: text

     [INFO GPL-0015] Region area:                  2160.000 um^2
     [INFO GPL-0017] Fixed instances area:        18182.499 um^2
     [INFO GPL-0019] Utilization:                    -0.156 %
     [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  The placer counts fixed area in the region that is not there, so the region has no room.
- Moving the five 32-bit event counters into a module of their own did not move the sequencer: after global placement its registers still sat at (195, 372) um, because its job registers, status and credit count are read by the AXI registers.

The fix is in the RTL (commit 5836f45). The sequencer's beat state is retimed: its registers hold the previous cycle's state with that cycle's acceptance, start and grant, and the current state is rebuilt from them. ``op_valid`` now reaches only ``op_ready`` and the acceptance register, and the state logic has a whole cycle to reach the west band. The bench passes unchanged at both levels. The event counters stay in their own module (``stc_event_counters``).

.. list-table::
   :header-rows: 1

   * - Figure
     - stc_core-01
     - stc_core-02
   * - setup WNS, TNS (func)
     - -113.9 ps, -1,497 ps
     - -21.4 ps, -36.4 ps
   * - worst endpoint
     - ``u_operand_skew.valid_q``
     - ``u_operand_skew.valid_q``
   * - hold WNS (ideal clocks)
     - +11.0 ps
     - +11.4 ps
   * - shift mode setup WNS
     - +257.1 ps
     - +200.6 ps
   * - die
     - 395.82 um square
     - 394.47 um square
   * - bands (north, west, east, south)
     - 50.2, 43.6, 28.6, 25.9 um
     - 50.2, 45.4, 30.8, 25.9 um
   * - channels
     - 10 um
     - 9.99 um
   * - own placed cells, cell area
     - about 42,000
     - 48,262, 7,083 um2
   * - own flip-flops, chains
     - 9,452 in 41 chains
     - 9,479 in 41 chains of at most 235

The -21.4 ps is within the -42 ps target. The two remaining misses are ``op_valid`` to the operand valid register beside the pins, which the tree and the repair after it take up.

Cell count
----------

Sixteen tiles of 20,919 placed cells and 48,262 of the top's own make 382,966 placed cells, against the planned 402,000.

Not checked here
----------------

Clock tree, hold repair, routing and the top's sign-off run follow in later runs.
