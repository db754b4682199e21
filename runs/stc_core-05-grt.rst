stc_core-05: H-tree to the tile pins and band taps, judged at global route
==========================================================================

The top's clock distribution rebuilt, from the placed database of run stc_core-04 (the placement inputs did not change): ``make stc_core-grt`` at commit 9d41e4e, 12 threads. The tile is that of run stc_tile-04, read as its routed views. Figures are at SS unless marked, on placement parasitics at the clock tree and global-route parasitics at global route. The run stopped at global route by plan, so nothing here is routed, extracted or signed off.

.. image:: pictures/stc_core-05-clock.png

The picture is the clock at global route: the H-tree and the band chains drawn from each driver to its loads (white), the tiles as blocks, and every other cell grey (``make picture LEVEL=stc_core STAGE=5_1_grt NAME=stc_core-05-clock GROUPS=clock``). The clock buffers themselves are a pixel or two at this scale.

Cause
-----

In run stc_core-04 the stock tree builder drove the tiles and the band registers from one tree, and delay buffers added on placement parasitics balanced it. The builder cannot place buffers over the tiles, so its branches to the tile pins and to the thin bands took detours, and routing undid the balance. After the ECO the tile pins were 320 to 393 ps apart, tile (1,2) behind a leaf buffer east of column 2, and the skew across both levels was 184.1 ps at SS. Much of the setup miss was skew too. The worst pruning path (-57.0 ps) was launched 86 ps later than it was captured.

Changes from run stc_core-04
----------------------------

- ``flow/stc_core/clock_htree.tcl`` builds an H-tree in the placed database before the tree builder runs. A BUFx16f beside the port feeds a trunk buffer, the root, two L0 and four L1 buffers (BUFx24), and each L1 drives the four tile pins of its 2 x 2 block. Every pin sees the same wire and buffers. The buffers are FIRM and dont_touch, and the nets dont_touch with a rule of double width and spacing.
- The band registers hang on four taps, one in the middle of each band, fed by fixed buffer chains. The tree builder builds only below the taps and on ``aclk`` (``-clk_nets``). The taps hold 3,868 (west), 3,256 (north), 1,263 (south) and 985 (east) registers.
- ``flow/stc_core/clock_tree.tcl`` evens out each band tree, now also for registers that the builder left on trunk nets. It then delays the H-tree trunk and the taps so that every band's mean meets the tile pin plus the tile's mean insertion delay (169.2 ps), and delays ``aclk`` to the ``clk`` registers.
- The inverter and buffers in front of ``op_ready`` are moved beside its register. In run stc_core-04 they sat with the sequencer in the north band, 370 um away.
- ``constraints/stc_core/scan_enable.sdc`` times ``scan_en`` against the 10 ns shift cycle from the clock tree on, and repair keeps 20% slew and capacitance margin.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - clock tree
     - 860 s
     - tile pins 411.8 to 413.9 ps, ``clk`` registers 557.8 to 623.9 ps (mean 594.0), ``aclk`` registers 603.0 to 605.2 ps; 6,743 hold buffers
   * - global route
     - 1,824 s
     - no overflow (11.0% of the resources); 1,412 more hold buffers; tile pins 421.4 to 424.6 ps

The tool's own lines:

.. code-block:: text

   [INFO FLW-0964] H-tree: tile clock pins from 308.6 to 310.8 ps.
   [INFO FLW-0962] clk_trunk_delay: 4 delay buffers, mean arrival 412.4 ps against 420.3 ps.
   [INFO FLW-0962] clk_west_delay: 10 delay buffers, mean arrival 594.3 ps against 581.7 ps.
   [INFO FLW-0962] clk_south_delay: 0 delay buffers, mean arrival 588.6 ps against 581.7 ps.
   [INFO FLW-0971] clock tree slow: setup WNS 2.3 ps, TNS 0.0 ps; hold WNS 3.4 ps, TNS 0.0 ps
   [INFO FLW-0971] clock tree fast: setup WNS 147.0 ps, TNS 0.0 ps; hold WNS -2.1 ps, TNS -2.1 ps
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: aclk_delay13174
   [INFO FLW-0971] global route slow: setup WNS -63.0 ps, TNS -98.5 ps; hold WNS 5.1 ps, TNS 0.0 ps
   [INFO FLW-0971] global route fast: setup WNS 58.9 ps, TNS 0.0 ps; hold WNS 3.8 ps, TNS 0.0 ps
   [INFO FLW-0972] Clock arrival (ps): clk regs        9372     591.2     542.9     629.8
   [INFO FLW-0972] Clock arrival (ps): aclk regs        107     622.6     620.4     624.6
   [INFO FLW-0972] Clock arrival (ps): tile pins         16     422.6     421.4     424.6

Results at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - stc_core-04
     - stc_core-05
   * - tile clock pins, spread at SS
     - 58.9 ps (384.6 to 443.5)
     - 3.2 ps (421.4 to 424.6)
   * - ``clk`` registers at SS
     - 468.5 to 599.3 ps at the tree
     - 542.9 to 629.8 ps
   * - skew across both levels at SS, tile registers taken as pin plus 155.0 to 183.4 ps
     - 184.1 ps routed (flat timing)
     - 86.9 ps (estimate from the clock report, not the flat check)
   * - ``aclk`` mean against ``clk`` mean
     - 28 ps
     - 31.4 ps
   * - setup WNS at SS, flow constraints
     - -143.9 ps, all on scan enable pins
     - -63.0 ps on two ``scan_out`` ports; functional paths -6.2 ps (``u_sequencer.op_ready/D``)
   * - hold WNS, SS and FF
     - +6.3, +4.5 ps
     - +5.1, +3.8 ps
   * - hold buffers, share of cell area
     - 6,639 (7.83% of the cell area routed, after the ECO)
     - 8,155 (7.52% of the cell area)
   * - overflow
     - none
     - none

Only two ``scan_out`` ports and two functional endpoints remain under zero at global route: ``u_sequencer.op_ready/D`` at -6.2 ps and ``u_prune.top_order_s1[5]/D`` at -0.2 ps. The pruning stage-3 paths that missed by 57.0 ps in run stc_core-04 now pass at global route. In that run the worst of them was launched 86 ps later than its capture. The ``scan_out`` ports are timed at speed by the flow's constraints only, as ``scan_en`` was, and sign-off times them in the shift mode at 10 ns.

.. image:: pictures/stc_core-05-grt.png

The global-route database with the colours of run stc_core-04 (``make picture LEVEL=stc_core STAGE=5_1_grt NAME=stc_core-05-grt``).

What is open or was not checked
-------------------------------

- The run was not routed, extracted or signed off, and the flat-timing, skew and neighbour-pin checks did not run on it. The skew across both levels above is arithmetic on the flow's clock report and the tile view's insertion arcs.
- The south band's tree is the longest (mean 588.6 ps before any delay), so it sets the latency of everything. The H-tree itself reaches the pins in 310 ps and needed 4 delay buffers at the trunk to meet it. More taps along the south and north bands would shorten every path that two registers do not share.
- The ``aclk`` delay is 20 BUFx4 at one spot below the pin. Their nets crowded the router, which dropped the rule on one of them, and ``aclk`` came out 31.4 ps after the ``clk`` mean at global route.
- 1,412 hold buffers went in at global route, against 95 in run stc_core-04, most of them on shift paths between band registers (``/SI``).
- The flow's constraints still time the scan ports at speed (``scan_out[147]`` at -63.0 ps).
