Integration notes
=================

``stc_core`` is delivered as a routed, hardened block with the 16 ``stc_tile`` copies merged into its GDS. These notes give what chip integration needs beyond the port list of the interface specification (doc/interface.rst).

Views
-----

``make handoff`` collects the views of the last routed run into ``build/handoff``. Every file is rebuilt by ``make`` from the repository, so none of them is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``stc_core/stc_core.gds``
     - the top with the tiles' layout merged
   * - ``stc_core/stc_core.v``
     - routed netlist, the tiles as ``stc_tile`` instances
   * - ``stc_core/stc_core.spef``
     - the top's extracted parasitics, tiles excluded
   * - ``stc_core/*.sdc``
     - the constraints by mode (``func.sdc``, ``shift.sdc``) and the files they read
   * - ``stc_tile/stc_tile.lef``
     - the tile's abstract, M1 to M6 blocked over its core
   * - ``stc_tile/stc_tile_{slow,typical,fast}.lib``
     - the tile's timing views, each written in a session of its own with only that corner loaded
   * - ``stc_tile/stc_tile.gds``, ``.v``, ``.spef``
     - the tile's layout, routed netlist and parasitics, for flat timing

The tile's timing views are written from constraints without a driving cell on the clock port, so the clock-to-output and check arcs count from the ``clk`` pin itself. They carry the tile's insertion delay as clock-tree arcs (about 183 ps at SS and 109 ps at FF for a rising edge).

Outline and layers
------------------

The top is 394.47 um square (0.156 mm2) and routes signals on M2 to M7. M8 and M9 carry only the supply straps, 1.6 um wide at 8 um pitch on each net, and the chip's bumps or redistribution land on M9. The tile is 72.09 um square (5,197 um2), routes on M2 to M6 and has its supply pins on its M6 straps.

Supplies
--------

VDD and VSS are the only supplies. The static drop budget is 3% of the supply on each net, split as 1% inside the tile and 2% in the top. Sign-off feeds the top at 16 um bumps 40 um apart on each net, with the two nets offset by half a pitch. Denser bumps only lower the drop. Sparser bumps must be checked again against the top's 2%.

Clocks and resets
-----------------

``clk`` enters at the middle of the west edge and ``aclk`` at the middle of the north edge. ``aclk`` must be ``clk``'s source divided by two outside the core, with its rising edges on every second rising edge of ``clk``, and the two pins may differ by at most 20 ps. The top's tree is balanced so that its registers and the tiles' registers share one mean arrival, which is what the port budgets count from.

``rst_n`` and ``aresetn`` are asynchronous at their pins and may be asserted in any cycle. Their minimum lengths are given in the interface specification. Both clocks must run during either reset.

Port budgets
------------

Input and output delays are counted from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the core
   * - ``op_*``, ``prune_in_*``, ``scan_in``, ``scan_out`` (func)
     - 330 ps
   * - ``res_*``, ``prune_out_*``
     - 375 ps
   * - ``s_axi_*``
     - 830 ps of the 1,666.7 ps ``aclk`` period

The minimum delay outside is 0 ps on every port. Every input is taken to be driven by a ``BUFx2_ASAP7_75t_R`` and every output to drive 4 fF.

Test
----

Scan shifts at 100 MHz with ``scan_en`` held at 1. ``test_mode`` must be held at 1 in test so that the tiles' clock gates pass the clock, and at 0 in function. There are 169 chains: ``scan_in[127:0]`` run through the four tiles of a tile row (at most 248 flip-flops), and ``scan_in[168:128]`` are the top's own chains (at most 250, by clock). Every chain ends at the ``scan_out`` bit of the same index. ASAP7's scan flip-flops have only an inverted output, so a chain inverts its data an odd or even number of times, which the pattern generator must take from the netlist.
