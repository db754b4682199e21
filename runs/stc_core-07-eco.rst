stc_core-07: the routed ECO balances the band trees leaf by leaf
=================================================================

The routed ECO (``make stc_core-eco``) on the routed layout of run stc_core-06 (flow variant ``base``, unchanged), with 12 threads, in three attempts: the first with the ECO script of commit a2a142e, the second with that of commit bb8a154, the third with that of commit @@C3@@. The first and the third had a sign-off run, ``signoff run signoff/stc_core.toml -j 12`` (the layout of the flow variant ``eco``). The tile is that of run stc_tile-04, read as its routed views. Figures are at SS unless marked.

@@PICTURE@@

Changes from run stc_core-06's ECO
----------------------------------

- The band trees are balanced leaf by leaf, not tap by tap. Each leaf net (a net that drives registers' clock pins) needs round((target - mean) / 24 ps) delay buffers, where the target is the tiles' registers (tile pin mean plus the tile's mean insertion delay, 562.1 ps) and the mean is that of its registers on the extracted parasitics. Every branch of a band tree takes in front of its buffer the least that the leaves below it need, less what the branches above it took, from the band tap down. A BUFx4 in front of a clock buffer adds about 24 ps.
- Leaf nets whose registers see more than 55 ps of clock slew at SS: the first attempt upsized their driver to BUFx16f; the second splits them in two halves, each with a BUFx8 at its centre.
- Routed nets keep their extracted parasitics; the nets that the ECO makes or changes are estimated from placement (``est::set_parasitics_src placement`` after ``read_spef``), where before they were timed with no wire (EST-0027). Clock wires are estimated as M6, the layer that the tree runs on, in place of the platform's 51 ohm/um: with that default, the changed clock nets read up to 124 ps late on a copy of run stc_core-06.
- The second attempt routed incrementally and, when that stopped with DRT-1231, took up every signal net's wires and routed again in the same session. The third takes up every signal net's wires before it routes, and routes the whole top from its global-route guides.

The first attempt
-----------------

.. code-block:: text

   [INFO FLW-0985] ECO before: clk_band_west registers mean 540.5 ps (510.7 to 570.0), 139 leaf nets with means 514.9 to 570.0 ps, clock slew up to 78.4 ps at SS.
   [INFO FLW-0985] ECO before: clk_band_north registers mean 543.6 ps (518.2 to 570.3), 124 leaf nets with means 518.4 to 566.3 ps, clock slew up to 65.3 ps at SS.
   [INFO FLW-0985] ECO before: clk_band_south registers mean 526.9 ps (493.3 to 568.0), 49 leaf nets with means 494.2 to 568.0 ps, clock slew up to 79.8 ps at SS.
   [INFO FLW-0985] ECO before: clk_band_east registers mean 506.5 ps (475.8 to 525.4), 37 leaf nets with means 476.7 to 520.6 ps, clock slew up to 61.6 ps at SS.
   [INFO FLW-0983] ECO: clk_band_east tap takes 2 delay buffers against a target of 562.1 ps.
   [INFO FLW-0987] ECO: 9 leaf drivers upsized, 206 clock delay buffers inserted.
   [INFO RSZ-0038] Inserted 23 buffers in 34 nets.
   [INFO RSZ-0051] Resized 52 instances: 13 up, 0 up match, 0 down, 39 VT
   [INFO RSZ-0032] Inserted 544 hold buffers.
   [INFO FLW-0980] ECO: 1367 instances new, resized or moved; wires of 24406 nets taken up.
   [INFO DRT-0199]   Number of violations = 18829.   (then 1603, 806, 45, 4, 4, 0)
   [INFO FLW-0971] routed func slow: setup WNS -12.5 ps, TNS -126.0 ps; hold WNS 4.4 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 168.7 ps, TNS 0.0 ps; hold WNS -11.3 ps, TNS -94.2 ps
   [INFO FLW-0972] Clock arrival (ps): clk regs        9372     567.0     541.8     597.9
   [INFO FLW-0972] Clock arrival (ps): aclk regs        107     581.1     579.1     582.6
   [INFO FLW-0972] Clock arrival (ps): tile pins         16     392.6     388.7     395.5

The incremental route converged with no DRT-1231, and the whole ECO took 3,219 s. The ``clk`` registers moved from 475.8 to 570.3 ps (mean 536.1) to 541.8 to 597.9 ps (mean 567.0), against 562.1 ps for the tiles' registers, and ``aclk`` came within 14.1 ps of them.

Its sign-off run took 40 minutes (DRC 2,376 s of it), SIGNOFF FAIL, 26 checks passed (DRC on the command's sampled windows, LVS, routing, IR, power and gatesim among them):

.. code-block:: text

   FAIL slack      setup/func/SS: -0.012491 ns, u_prune.candidate_sum_s3[106]/QN to u_prune.first_mask_s4[35]/D;
                   27 of 26814 endpoints miss, by 0.126 ns in all
                   hold/func/FF: -0.011309 ns, u_operand_skew.weight_q[18]/QN to u_operand_skew.weight_q[85]/SI;
                   21 of 26812 endpoints miss
                   hold/func/TT: -7.6e-05 ns, the same path; 2 endpoints miss
                   pending/output_setup/func/SS: nothing fails under the pending row (scan_out[147] +11.7 ps)
   FAIL clocks     slew/func/TT: 60.941 ps (at most 60), u_prune.block_q[665]/CLK; 4 of 9479 pins over
                   pending/port_skew/func/SS/clk: nothing fails under the pending row (28.9 ps, at most 41.7)
   OPEN electrical slew/func/SS: 1 pins over; worst u_operand_skew.act_q[969]/D 0.3207 ns (at most 0.32)
   FAIL record     setup_slack_ns: -0.012491, recorded as -0.056992

Port skew passes at every corner (28.9 ps at SS), and so does ``scan_out[144]``: the setup repair buffered its 300 um wire.

- The remaining setup misses are inside the pruning unit: the launch register's leaf at 569.1 ps, the capture register's early arrival 485.0 ps after derating. The two share only the first levels of the south band's tree, so the 5% derates on the unshared 500 ps and the skew that the delay buffers left between the two leaves both count. The path is mostly logic: 16 cells after the launch register, and 91.5 ps at an OR2 behind a 49-load net that a BUFx16f drives (44.0 fF), that net's wire included.
- The hold misses at FF are scan shift paths between neighbouring operand registers (``weight_q[18]`` to ``weight_q[85]/SI``), which the repair saw with 5 ps of margin. The repair timed the clock nets that the delay buffers changed on estimates, which read later than the routed wires; the capture leaf came out later than the repair assumed.
- The clock slew: upsizing the driver of the south band's leaf 27 to BUFx16f took its worst register from 79.8 to about 63 ps at SS, but that leaf spans 67 um (x 78 to 145 um) with 15.5 fF of wire, so the slew comes from the wire.
- The electrical slew pin ``act_q[969]/D`` lies at the end of a net that the repair's ``wire6602`` (BUFx12f) drives with 34.1 fF: its placement estimate was under the routed wire.

The second attempt
------------------

Split leaves in place of upsized drivers, and delay buffers placed east of their cell near the die's west edge (the first try of this attempt stopped with RSZ-0086 on a negative location, for a split leaf's buffer at the edge).

.. code-block:: text

   [INFO FLW-0986] ECO: clknet_leaf_27_clk_band_south (30 registers) at 79.8 ps of clock slew split in two.
   [INFO FLW-0987] ECO: 18 clock leaf buffers for split leaves, 216 clock delay buffers inserted.
   [INFO FLW-0985] ECO after: clk_band_south registers mean 575.0 ps (549.4 to 596.8), 50 leaf nets with means 551.3 to 596.0 ps, clock slew up to 52.1 ps at SS.
   [INFO RSZ-0032] Inserted 1085 hold buffers.
   [INFO FLW-0980] ECO: 1407 instances new, resized or moved; wires of 24242 nets taken up.
   [INFO DRT-0199]   Number of violations = 18356.   (then 1525)
   [ERROR DRT-1231] Pin u_result_stage.g_row\[1\].u_convert.fine_shift\[0\]$_DFF_P_/D does not have access point
   [WARNING FLW-0984] ECO: ... wires of all 41553 signal nets taken up, routing the whole top again.
   [INFO DRT-0199]   Number of violations = 19331.   (then 4753, 3001, 1239, and 1226 in every pass from the 5th to the 19th)

The incremental route stopped in its third pass on an untouched pin, as in run stc_core-06. Routed again in the same session with every wire taken up, the router stalled at 1,226 violations, its passes taking under a minute each, and the attempt was stopped. The whole-top route of run stc_core-06, from the same kind of guides in a fresh session, had converged, so the third attempt routes the whole top from the start. Its repair inserted twice the first attempt's hold buffers (1,085 against 544), with the same margin; the split leaves' buffers moved those leaves by about a buffer, and the repair read the changed clock nets on estimates.

@@THIRD@@
