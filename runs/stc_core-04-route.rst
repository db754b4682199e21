stc_core-04: top routed to GDS, sign-off run, routed ECO
========================================================

The top from synthesis to GDS: ``make stc_core-final`` at commit 40020f5, 12 threads, then the routed ECO ``make stc_core-eco`` (``flow/stc_core/eco.tcl``) and ``signoff run signoff/stc_core.toml`` on both layouts. The tile is that of run stc_tile-04, read as its routed views. Figures are at SS unless marked, on placement parasitics up to the tree, global-route parasitics at global route and extracted parasitics after detailed routing. The flow's own reports use one extraction for both corners.

.. image:: pictures/stc_core-04-route.png

The picture is the routed top after the ECO: the tiles, the weight skew registers in the west band (red), the activation skew registers in the north band (orange), the pruning unit in the south-west (yellow), the sequencer, AXI slave and event counters at the middle of the north edge (green, cyan, blue), the result stage in the east band (violet) and the hold buffers (pink), most of them along the west edge behind the 1,024 ``op_act`` and 640 ``op_weight`` pins. Grey is every other cell, decap and filler included; the dark ring round each tile is the grid's 1 um halo, where the rows stop.

Changes from run stc_core-03
----------------------------

- Every tile clock pin has a buffer of its own in the channel west of its tile, and the clock layer range (M6 and M7) is set again before global routing (commit dcbfe4b).
- The core grid keeps 1 um from every tile edge (a halo on the tile grid in ``flow/stc_core/pdn.tcl``). In run stc_core-03 an M6 strap ran 0.13 um above the south tile row's north edge, and the M5 straps joined to it ended beside the tiles' M5 pins; 184 of the 218 violations that detailed routing could not remove lay along that edge. With the halo every core strap ends at least 2 um from a tile.
- Hold repair's buffers (BUFx2) get two sites of padding on each side (``flow/stc_core/hold_padding.tcl``). In run stc_core-03 they filled an 8 um by 11 um corner of the ``op_act`` pin stretch to 86% of its area, where the other 34 violations lay.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 113 s, 82 s
     - 41,497 cells; die 394.47 um square
   * - placement
     - 930 s
     - WNS -25.7 ps, TNS -26.5 ps (``func``, ideal clocks)
   * - clock tree
     - 450 s
     - clk registers 468.5 to 599.3 ps (mean 541.1), tile pins 359.2 to 403.2 ps, ``aclk`` registers 552.2 ps; 6,544 hold buffers
   * - global route
     - 1,352 s
     - no overflow (11.0% of the resources); 95 more hold buffers; tile pins 384.6 to 443.5 ps
   * - detailed route
     - 2,668 s
     - violations by iteration 17,401, 3,391, 1,822, 60, 1, 1, 0
   * - final, GDS
     - 592 s
     - 57,161 cells of 7,849.0 um2, utilization 59.4%

Detailed routing converged in seven iterations, against the 218 violations at which run stc_core-03 stalled.

The global-route database, with the same colours (``make picture LEVEL=stc_core STAGE=5_1_grt NAME=stc_core-04-grt``):

.. image:: pictures/stc_core-04-grt.png

At global route the flow's constraints show setup at -143.9 ps, all on scan enable pins (``/SE``), which only the flow's constraints time at speed (``scan_en`` is free there so that shift paths get hold repair). The routed ``func`` timing of the flow (``6_stc_core_timing_func.rpt``):

.. code-block:: text

   routed func slow: setup WNS -56.9 ps, TNS -3470.0 ps; hold WNS -14.2 ps, TNS -108.4 ps
   routed func fast: setup WNS 73.5 ps, TNS 0.0 ps; hold WNS -20.8 ps, TNS -530.5 ps

Sign-off run of the routed layout
---------------------------------

``signoff run signoff/stc_core.toml`` on the layout before the ECO took 59 minutes on 8 cores. SIGNOFF FAIL:

.. code-block:: text

   PASS lock size placement design equiv grid crossings bench coverage macros parasitics corners
        gatesim power lvs ir rtl routing exceptions constrained sdc mutants drc levels goals
   FAIL structure  2 constant outputs, 28 unread inputs not listed under [[allow]]
   FAIL electrical slew/func/SS: 34 pins over; worst input688/A 0.418 ns (at most 0.32)
   FAIL slack      setup/func/SS: -0.056879 ns, u_prune.candidate_mask_s2[94] to u_prune.candidate_sum_s3[115]; 221 of 26814 endpoints miss
                   output_setup/func/SS: -0.039761 ns, u_sequencer.op_ready to op_ready
                   hold/func/FF: -0.020833 ns, u_clk_reset.rst_n_copies[6] to g_row[1].g_col[2].u_tile/rst_n; 83 endpoints miss
   FAIL clocks     port_skew/func/SS/clk: 0.066632 ns (at most 0.041665), u_sequencer.prune_event/CLK
                   slew/func/TT: 127.1 ps (at most 60), u_sequencer.prune_event/CLK; 3 of 9479 pins over
   ERROR record    runs/signoff.csv has no row for stc_core

Figures of that run: DRC 0 on the 320 windows that the command drew of 1,600, LVS and routing clean, static drop 1.39% (9.7 mV) with the bumps of ``signoff/stc_core.toml``, power 199.8 mW with the tiles, 333,319 cells at both levels.

The structure items are the interface's unused AXI4-Lite inputs (address bits 1 and 0, the protection bits, data bits 31 to 16 and their strobes, which no writable register holds) and the response bit 0, which OKAY and SLVERR leave low. They are now listed under ``[[allow]]`` with the interface specification's reasons.

Own checks on the routed layout before the ECO
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan-core-routed``
     - pass: 394.47 um square, bands N 50.2, W 45.4, E 30.8, S 25.9 um, channels 9.99 um
   * - ``make check-cells-routed``
     - pass: hold buffers 7.33% of the top's cell area (7,897 cells, 575.7 um2), SLVT 3.81% of its cells
   * - ``make check-scan-core``
     - pass: 169 chains, the longest 235 flip-flops, each shifts a pattern through
   * - ``make check-ir-sum``
     - pass: tile plus top 0.95% on VDD, 1.61% on VSS (limit 3% per rail)
   * - flat timing, SS
     - setup -56.9 ps (tile (1,3)'s drain to the result stage), hold -14.2 ps, level skew 183.7 ps, neighbour tile pins 66.7 ps
   * - flat timing, FF
     - setup +93.1 ps; hold -28.5 ps (``rst_n_copies[6]`` into tile (1,2)), tile to tile -17.9 ps ((1,1) into (1,2)); level skew 117.4 ps; neighbour tile pins 55.0 ps (limit 15)

The tile clock pins at FF in flat timing (ps):

.. code-block:: text

            col 0   col 1   col 2   col 3
   row 0    206.5   198.9   227.4   208.4
   row 1    206.9   198.8   253.8   223.7
   row 2    208.4   201.4   214.7   194.7
   row 3    208.3   201.4   213.6   195.7

Tile (1,2) is late because its pin's buffer hangs on the leaf buffer ``clkbuf_leaf_3_clk`` in the channel east of column 2, at (283.8, 226.3) um, which serves tiles (1,2) and (1,3). The branch passes a balance buffer beside that leaf and comes back 77 um to the pin on the west edge of tile (1,2), while the net before it (``wire12986``) stands 3 um from the pin. The balance of the tile pins at the tree (359.2 to 403.2 ps) was made on placement parasitics and does not survive global routing or extraction.

Routed ECO
----------

``make stc_core-eco`` runs ``flow/stc_core/eco.tcl`` on the routed database with its extracted parasitics and the ``func`` constraints, then the final stage and GDS again in the flow variant ``eco`` (2,341 s). It

- gives each register that the tree builder hung on a trunk net a buffer of its own beside it: five reset copies (``u_clk_reset.rst_n_copies``) and ``u_sequencer.prune_event``, which the placer put in the channel between tile columns 1 and 2, 120 um from its level-5 driver;
- repairs slew (20 nets, 12 buffers) and hold at both corners with 5 ps of margin (464 endpoints, 577 hold buffers);
- lets only new and resized cells move, and takes up the wires of every net on a touched cell and of the signal nets of every cell within 1.5 um and one row of it: 595 cells and 5,362 nets.

Detailed routing of the ECO took seven iterations (6,409, 566, 302, 8, 4, 4, 0 violations). Two earlier attempts of the same stage show why the neighbours' nets are rerouted: one, with only the touched nets rerouted, stopped with ``DRT-1231`` (``u_operand_skew.act_data[361]/SE`` had no access point beside a new hold buffer); another was killed for memory while the sign-off run shared the machine (the router holds about 28 GB).

The flow's timing after the ECO (one extraction for both corners):

.. code-block:: text

   routed func slow: setup WNS -57.0 ps, TNS -3458.7 ps; hold WNS -4.2 ps, TNS -7.5 ps
   routed func fast: setup WNS 86.0 ps, TNS 0.0 ps; hold WNS -14.1 ps, TNS -1303.1 ps
   Clock arrival (ps): clk regs        9372     470.0     413.5     502.7
   Clock arrival (ps): aclk regs        107     546.1     544.2     547.2
   Clock arrival (ps): tile pins         16     340.5     320.2     393.2

The hold misses at the tile pins are gone, but the rerouted nets moved others: 38 endpoints miss at FF by up to 14.1 ps, most of them the activation input registers ``u_operand_skew.act_data`` behind the ``op_act`` pins and the activation inputs of tile (0,2). The ``clk`` registers come 76 ps before the ``aclk`` registers on extracted parasitics, against 28 ps at global route, which is where the ``clk`` to ``aclk`` hold misses (``u_event_counters`` into ``s_axi_rdata``) come from.

A second round on this layout with 10 ps of hold margin (flow variant ``eco2``) inserted 2,054 hold buffers for 1,909 endpoints and rerouted 14,751 nets. Its detailed routing stopped in the third iteration with ``DRT-1231`` on ``u_operand_skew.act_q[184]/D`` (13,196 and 1,193 violations after the first two). It is not used, and the flow runs one round.

Sign-off run after the ECO
--------------------------

``signoff run signoff/stc_core.toml --record`` on the ECO's layout took 30 minutes on 12 cores. SIGNOFF FAIL, since the pending rows for its misses were written after it. The same run again with them (``--out build/signoff/stc_core-open``, 8 cores, 37 minutes) ends ``SIGNOFF OPEN stc_core (not signed off): 27 passed; open: slack, clocks, electrical``, the record check then comparing its figures with runs/signoff.csv. The first run's items:

.. code-block:: text

   PASS lock size placement design structure equiv grid crossings bench coverage macros parasitics
        corners gatesim power lvs ir rtl routing exceptions constrained sdc mutants drc levels goals
   FAIL electrical slew/func/SS: 9 pins over; worst place12436/A 0.3914 ns (at most 0.32)
   FAIL slack      setup/func/SS: -0.056992 ns, u_prune.candidate_mask_s2[94] to u_prune.candidate_sum_s3[115]; 220 of 26814 endpoints miss
                   output_setup/func/SS: -0.025373 ns, u_sequencer.op_ready to op_ready
                   hold/func/SS: -0.004201 ns; hold/func/TT: -0.01056 ns
                   hold/func/FF: -0.014081 ns, u_operand_skew.g_column[2].data_stage[394] to u_operand_skew.act_data[650]; 227 endpoints miss
   FAIL clocks     port_skew/func/SS/clk: 0.044327 ns (at most 0.041665), u_sequencer.prune_event/CLK
   N/A  record     14 figures were written to runs/signoff.csv

Against the run before the ECO: the clock slew is 53.3 ps at worst (127.1 before), the slew misses at SS fell from 34 pins to 9, the structure items are listed, and hold at FF moved from 83 endpoints at the tile pins (-20.8 ps) to 227 endpoints on the activation skew registers (-14.1 ps). DRC found no violation on the 320 windows that the command drew of 1,600; LVS, routing, gate-level simulation and equivalence pass. Static drop 1.39% (9.7 mV) with the bumps of ``signoff/stc_core.toml``, power 199.9 mW with the tiles, 57,756 placed cells at the top, utilization 59.5%.

The own checks on the ECO's layout: hold buffers 7.83% of the top's cell area (8,474 cells, 617.8 um2) and SLVT 3.78% of its cells (``make check-cells-routed``), floorplan pass (``make check-floorplan-core-routed``), all 169 chains shift (``make check-scan-core``), and the IR sum 0.95% on VDD and 1.61% on VSS (``scripts/ir_sum.py`` on the two sign-off runs).

Flat timing of both levels on the two sign-off runs after the ECO (``scripts/flat_timing.tcl``, the tile of run stc_tile-04):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - worst setup, hold
     - -57.3 ps, -4.2 ps
     - +108.2 ps, -20.7 ps (``u_operand_skew.act_data[524]`` into tile (0,2))
   * - tile to tile setup, hold
     - +267.3 ps, +40.8 ps
     - +512.5 ps, -6.5 ps (tile (1,1) into tile (1,2))
   * - skew across both levels (limit 100 ps)
     - 184.1 ps
     - 112.7 ps
   * - neighbour tile clock pins (limit 15 ps at FF)
     - 66.7 ps
     - 55.0 ps

Flat hold at FF is 6.6 ps worse than the sign-off run's, which reads the tile through its timing view; the ECO repaired against the view with 5 ps of margin.

What follows
------------

- The tile clock pins need a tree of their own with equal wire to all 16 pins, built and checked on global-route parasitics before the registers' tree is balanced to it. Moving (1,2)'s pin buffer onto ``wire12986`` alone would not do: at FF tiles (0,1) and (0,2), and (1,3) and (2,3), also differ by 28 to 29 ps.
- The ``aclk`` balance must be made on routed parasitics, or with the tree's wire model matched to the extraction.
- Setup at SS misses by 57 ps in the pruning unit's stage-3 sums and on the path from tile (1,3)'s drain to the result stage's converter.
- Hold repair on routed parasitics moves hold elsewhere by rerouting neighbours; the ECO should repair with the neighbours' reroute estimated, or the repair be made at global route with margin for the extraction.
