stc_tile-01: first placement of the tile
=========================================

The first full-size synthesis and placement of ``stc_tile`` at 1.2 GHz, with scan flip-flops swapped in after the floorplan, 32 chains stitched by location after global placement, and the clock gates in place. Flow: ``make stc_tile-place`` at commit c4fccfa, 8 threads.

.. image:: pictures/stc_tile-01-place.png

The picture shows the entry registers of the activations along the north edge (red) and of the weights along the west edge (orange), the product registers (yellow, green) in the middle under their windows, the carry-save pairs (blue, violet) and the accumulators (pink) towards the south, as the plan intends.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 19,480
   * - placed cells
     - 19,842
   * - flip-flops
     - 1,650, all scan, in 32 chains of 51 to 52
   * - clock gates
     - 6
   * - synthesized cell area
     - 2,376.7 um2
   * - core side
     - sqrt(2,376.7 x 1.15 / 0.54) = 71.14 um, rounded to 71.28 um on the grid
   * - die
     - 73.44 um square
   * - placed utilization
     - 50.1%
   * - SLVT share
     - 23.7% of cells
   * - WNS, TNS
     - +3.1 ps, 0 ps

Cause and fix
-------------

An earlier placement of the same flow missed by 9.3 ps and then by 4.6 ps on the path from the ``d_in_valid`` port to the drain register, which has 550 ps of input delay and so only about 258 ps inside the tile. ``d_in_valid`` fed a clock-gate enable and a two-level select. The drain data register was then clocked ungated and selected by ``d_in_valid`` alone (commits 6dbe09c and c4fccfa), which took the slack to +3.1 ps:

.. code-block:: text

   -550.0  550.0 v input external delay
     27.3  577.3 v d_in_valid (in)
     40.8  618.0 v input340/Y (BUFx2_ASAP7_75t_L)
     54.9  724.3 ^ place2360/Y (BUFx2_ASAP7_75t_L)
     52.1  776.5 ^ _26954_/Y (OA21x2_ASAP7_75t_R)
                  779.6   data required time
                    3.1   slack (MET)

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path
     - WNS (ps)
   * - before the drain change
     - ``d_in_valid`` to ``drain_lane.d_out_data[4]``
     - -4.6
   * - after
     - ``d_in_valid`` to ``drain_lane.d_out_data[47]``
     - +3.1

The accumulate loop has +76.9 ps and the worst register-to-register path +60.6 ps.

Not checked here
----------------

Clock tree, hold, routing and parasitics are not in this run. The port path has only 3 ps to spare, so the clock tree's arrival at the drain register decides it.
