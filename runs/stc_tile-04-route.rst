stc_tile-04: tile sized for 54% and routed again
=================================================

The whole tile flow from synthesis to the final views after the side was derived from the growth measured on run stc_tile-03: ``make stc_tile-final-views`` at commit 612817c, 8 threads, then ``signoff run signoff/stc_tile.toml``.

.. image:: pictures/stc_tile-04-route.png

The picture shows the outgoing weight registers along the west edge (red), the outgoing activation registers along the north edge (orange), the product registers (green), the accumulators (blue), the sum words (violet) and the drain lane (pink). Grey is the rest of the logic, the clock tree and the hold buffers.

Cause and fix
-------------

Run stc_tile-03 ended at 52.2% utilization against the 54% target, because the side assumed that the cell area would grow by 15% from synthesis to routing and it grew by 10.7%. ``flow/stc_tile/floorplan.tcl`` now uses 1.107:

.. code-block:: text

   [INFO FLW-0902] Synthesized cell area 2376.7 um2, 19480 instances.
   [INFO FLW-0903] Core side sqrt(2376.7 x 1.107 / 0.54) = 69.801 um, rounded to 69.930 um.
   [INFO FLW-0904] Die side 72.090 um, core area 1.080 1.080 71.010 71.010.

The M6 straps moved with the smaller core, so the sign-off power sources are now written from the routed tile by ``scripts/tile_power_sources.tcl`` (52 points on each net, every 20 um along each M6 strap).

.. list-table::
   :header-rows: 1

   * - Figure
     - stc_tile-03
     - stc_tile-04
   * - die
     - 73.44 um square
     - 72.09 um square
   * - routed utilization
     - 52.2%
     - 54.3%
   * - setup WNS, SS
     - +13.7 ps
     - +4.5 ps
   * - hold WNS, FF
     - +7.2 ps
     - +7.8 ps
   * - clock latency, SS / TT / FF
     - 207.9 / 149.2 / 116.0 ps
     - 202.5 / 145.6 / 113.2 ps
   * - clock skew
     - 29.7 ps
     - 20.2 ps
   * - power (workload, TT)
     - 9.59 mW
     - 9.60 mW
   * - static drop, worst net
     - 0.23%
     - 0.22% (VSS, 1.56 mV)
   * - detailed route
     - 0 violations
     - 0 violations, 827 s

The denser tile keeps 4.5 ps of setup margin at SS. Its worst paths are the accumulate loops, as before.

Sign-off
--------

``signoff run signoff/stc_tile.toml`` passed every check but one on the first try: the mutant check failed because the pruning vectors in ``tests/cases`` were being regenerated during the run, so its run with no mutant read a truncated file. The record check wrote the new figures to ``runs/signoff.csv``. The repeat on the committed vectors gave SIGNOFF PASS (27 checks passed, the rest not applicable), with 30 of 30 mutants over all modules and 19 of 20 in control logic caught. The survivor is the drain lane's reset of its word pointer, which no port can show (see doc/design_review.rst).

The routed-utilization check (``make check-floorplan-tile-routed``) reads 54.3% and fails on a copy with a tenth of the cells removed (48.8%).

Not checked
-----------

DRC ran on 36 of the 64 windows that the command samples. Hold inside the tile is 7.8 ps at FF, and flat timing at the top is expected to read it a few ps lower.
