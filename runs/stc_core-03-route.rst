stc_core-03: top clock tree, global and detailed routing
========================================================

The placement of run stc_core-02 taken through the clock tree, global routing, detailed routing and the final stage: ``make stc_core-final`` at commit 398db91, 8 threads, stopped in detailed routing. Figures are at SS unless marked FF, on placement parasitics at the tree and on global-route parasitics after it.

.. image:: pictures/stc_core-03-grt.png

The picture is the top after global routing: the groups of run stc_core-02, and the hold buffers in pink. They fill the channel in front of column 2, where the weights pass from the tiles of column 1 into the late tiles of column 2, and the west band, where the weight skew registers meet the scan chains.

Clock tree
----------

The stock tree builder (first attempt, default settings) left the top's clk registers spread over 178 ps and the tile pins over 50 ps at SS:

.. code-block:: text

   Clock arrival (ps): clk regs        9372     598.9     551.9     729.5
   Clock arrival (ps): tile pins         16     397.7     376.1     426.2

The east band came last (mean 668 ps against 587 in the west band), because its branches detour round the tiles, and several leaf buffers were legalized far from their sinks. Clusters of at most 30 sinks within 50 um and buffers 100 um apart on the trunks shortened the tree by about 60 ps but did not change the spread. ``flow/stc_core/clock_balance.tcl`` now adds delay buffers top-down after the tree, in front of each branch whose latest sink lies more than a buffer below the 97th percentile of all sinks, with each tile pin counted with the tile's insertion delay from its view (183.4 ps at SS). The tile pins and ``aclk`` are balanced after it.

.. list-table::
   :header-rows: 1

   * - At the tree, SS
     - stock tree
     - balanced (this run)
   * - clk registers, mean (min to max)
     - 598.9 (551.9 to 729.5) ps
     - 553.2 (466.7 to 610.7) ps
   * - tile clock pins
     - 376.1 to 426.2 ps
     - 363.5 to 393.6 ps
   * - aclk registers
     - 89.5 ps
     - 549.7 ps
   * - setup WNS after repair
     - -366.6 ps (reset bound), -115.0 ps (``op_valid``)
     - -35.1 ps, TNS -76.9 ps
   * - hold WNS, FF
     - -2.2 ps
     - +1.6 ps

Two other faults showed at the first tree and are fixed in this run. The reset inputs were given their input delay from the tree's mean arrival, so their 400 ps wire bound also counted the 600 ps of clock latency (-366.6 ps). Their delay is now taken at the clock source. The 23 cells behind ``op_valid`` (``op_ready``, the acceptance and operand valid registers and their gates) sat with the sequencer in the north band, and ``op_valid`` to the operand valid register missed by 115 ps. They are now moved beside the ``op_`` pins before the tree is built.

Global routing
--------------

Global routing has no overflow (10.7% of the resources used, M2 the fullest at 20.7%). With global-route parasitics the tree is no longer balanced: the wires from the leaf buffers to the tile clock pins are longer than the tree estimated, and the four tiles of column 2 come about 60 ps after the rest.

.. code-block:: text

   Clock arrival (ps): clk regs        9371     555.6     472.6     697.4
   Clock arrival (ps): tile pins         16     410.3     372.6     460.4

A first attempt with clocks on the platform's layers (M4 and up) showed the cause on tile (0,2): the last wire from its leaf buffer took 97 ps at FF against 27 ps estimated at the tree, with a slew of 294 ps at the pin. Routing the clock nets on M6 and M7 (this run) did not remove it. Hold repair at global route then reported 2,139 insertions, most of them on the activation inputs of the column-2 tiles, after 2,518 at the tree. ``scripts/check_cells.tcl`` on the global-route database counts 9,752 hold buffers of 710.9 um2, 8.88% of the top's 8,002.6 um2 of cells, over the 8% target. SLVT cells are 3.76% of the top's cells.

After repair at global route, setup stands at -105.1 ps at SS (TNS -54.7 ns). Nearly all failing endpoints are scan enable pins (``/SE``), which only the flow's constraints time at speed, since ``scan_en`` is free there. The functional misses are the top bits of the beat counter (-93.6 ps): the acceptance register that feeds it was moved beside the ``op_`` pins with the rest of the handshake logic, 370 um from the counters.

The global-route database shows why (``5_1_grt.odb``): the leaf buffer that drives tile (0,2)'s clock pin stands at (283.8, 308.3) um, in the channel east of the tile, while the pin sits at the middle of the tile's west edge (209.5, 308.3) um. The wire goes round the tile, and its guides lie on M2 (81 um) and M3 (74 um), not on M6 and M7 as ``MIN_CLK_ROUTING_LAYER`` asks. The buffer that the tile-pin balance put in front of that pin landed beside the leaf buffer rather than beside the pin, so it added delay without shortening the wire. Tile (0,1)'s leaf buffer, by contrast, stands 5 um from its pins.

What follows
------------

- Each tile clock pin needs a driver placed beside the pin, in the channel west of its tile, or the tile's clock pin should face the tree's branch points. The clock layer range is set only in the floorplan session, where the flow reads ``FASTROUTE_TCL``, and does not reach the global-route session: there the router found 603 clock nets and routed them from M2. A session that sets ``set_routing_layers -clock M6-M7`` before routing gave M6 and M7 guides on the same database, but the wire to tile (0,2) still took 97 ps at FF, because it goes round the tile either way. The balance should then be checked again on global-route parasitics.
- The acceptance register that feeds the event counters should stay between the pins and the counters rather than move with the handshake logic.

Detailed routing
----------------

Detailed routing did not converge and was stopped after 20 iterations, so this run has no final stage, GDS or sign-off run. The violations by iteration:

.. code-block:: text

   18107 4209 2691 942 581 429 407 344 321 263 239 228 226 218 218 218 217 233 218

The last 218 are mostly metal spacing and shorts on M5 (127) and M3 (23), not yet located. The flow changes above rebuild the tree, so the next run starts again from the tree and will show whether they persist.

Follow-up trial at global route
-------------------------------

A trial from the same placement (a scratch folder, 4 threads, no repair at global route) gave every tile clock pin a buffer of its own in the channel west of its tile, set the clock layer range again before global routing, and moved the acceptance and stall registers only halfway to the pins. On global-route parasitics the tile pins then spread over 52 ps at SS instead of 88, with column 2 still the latest:

.. list-table::
   :header-rows: 1

   * - Global route, SS
     - this run
     - trial
   * - tile clock pins
     - 372.6 to 460.4 ps
     - 391.4 to 443.9 ps
   * - largest step between neighbouring pins
     - about 68 ps
     - 46.5 ps (tiles (2,1) and (2,2))

Those three changes are in the flow from the commit after this record. The neighbour skew needs a last balance of the tile pins on global-route parasitics as well.
