stc_core-10: the second ECO round with clock wires kept and larger margins (not kept)
=====================================================================================

The second round of the routed ECO again on the first round's layout of run stc_core-08, with the flow of commit 9f9c099, then the final stage, GDS and ``signoff run signoff/stc_core.toml -j 12``, 12 threads. Against run stc_core-09 it changed three things:

- the clock nets that the round does not touch keep their wires (flow/stc_core/eco_close.tcl);
- the trim keeps 25 ps of hold at FF, and setup and hold are repaired to 15 ps;
- the trimmed chains' nets are ``dont_touch`` for the hold repair, since placement estimates read them 18 to 30 ps under the trim's figures in run stc_core-09.

Commit 9f9c099 was reverted after this run. Figures are at SS unless marked.

.. image:: pictures/stc_core-10-eco.png

The routed top after the round (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco2 NAME=stc_core-10-eco``).

How it ran
----------

The round was run by hand into a flow variant of its own (``eco2b``, with the same commands as the rule ``stc_core-eco``), since run stc_core-09's sign-off was still reading the ``eco2`` variant. The folders were then renamed to ``eco2``. Two faults of the session, both in the record so that they are not repeated:

- A first attempt started its detailed route beside run stc_core-09's sign-off. The machine ran out of memory and the kernel stopped the router (23.8 GB).
- The round's script was edited, in a comment, while it ran. OpenROAD reads its main script line by line, so after the detailed route it read the file's last line again and ran eco_close.tcl a second time. That second pass was stopped before it wrote anything but 5_eco_placed.odb; the final stage read the first pass's 5_route.odb (written at 13:37:53, after 0 router violations).

.. code-block:: text

   [INFO FLW-0995] ECO: 1070 hold buffers on 513 of 1866 input ports to remove; worst setup slack on them -76.4 ps.
   [INFO FLW-0996] ECO: op_act[154] sheds 3 hold buffers: hold 150.3 to 37.6 ps at FF, setup -76.4 to 168.6 ps at SS, read before the removal; 22.3 and 178.2 ps on estimates after it.
   repair_timing -setup: 94 endpoints, WNS -17.241 to +15.032; 80 resized (60 VT), 1 buffer, 10 pin swaps
   [INFO RSZ-0046] Found 4308 endpoints with hold violations.
   repair_timing -hold: WNS -7.386 to -5.212 (u_operand_skew.act_q[144], a trimmed port)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 678 hold buffers.
   [INFO FLW-0980] ECO: 4226 instances new, resized or moved, on 8298 nets; 1070 removed.
   [INFO FLW-0984] ECO: wires of 65203 signal nets taken up and routed again; 823 untouched clock nets keep theirs.
   [INFO GRT-0303] Global routing runtime = 00:01:03   (no overflow, 733,556 um)
   detailed route: 12,698 violations, then 2,506, 1,160, 23, 11, 11, 0 (41 min)

``Inserted 678 hold buffers`` counts the places where the repair put delay, not the cells: the routed database holds 12,283 cells named ``hold<N>`` against 9,206 before the round, so the repair placed 4,147 (read by script on both databases). The router kept the 823 clock nets' wires and stopped on no pin (no DRT-1231).

Flow timing and checks
----------------------

.. code-block:: text

   [INFO FLW-0971] routed func slow: setup WNS -15.7 ps, TNS -38.1 ps; hold WNS -32.9 ps, TNS -96.8 ps
   [INFO FLW-0971] routed func fast: setup WNS 138.9 ps, TNS 0.0 ps; hold WNS -20.3 ps, TNS -115.0 ps
   [INFO FLW-0972] Clock arrival (ps): clk regs        9372     598.3     564.0     629.6
   [INFO FLW-0972] Clock arrival (ps): tile pins         16     408.9     406.4     412.1

``make check-cells-routed``: hold buffers 10.90% of the top's cell area (12,283 cells, 895.4 um2 of 8,212.8 um2), against 7.18% in run stc_core-09 and 8% allowed; SLVT 4.59%.

With the clock wires kept, the ``clk`` registers' mean still moved from 593.4 ps (first round) to 598.3 ps, more than in run stc_core-09 (596.1 ps). The wires stayed, but the data wires around them were routed again, and the extraction reads their coupling anew; whether the router also changed clock wires where it fixed spacing was not read. The setup misses are the pruning unit's ``candidate_sum_s3`` (-12.4 ps) and the ``prune_out_data[54]`` output (-15.7 ps); the hold misses are on ``op_act`` inputs again (``act_q[363]`` -20.3 ps at FF), with 4,147 more hold buffers than run stc_core-09 and worse hold.

Sign-off
--------

``signoff run signoff/stc_core.toml -j 12 --out build/signoff/stc_core-10``: SIGNOFF FAIL, 27 checks pass.

.. code-block:: text

   OPEN  electrical   fail slew/func/SS: 4 pins over; worst _48318_/Y 0.3447 ns (at most 0.32)
   FAIL  slack        fail output_setup/func/SS: -0.015514 ns, prune_out_data[54]$_DFF_P_/QN to prune_out_data[54]; 1 of 453 endpoints miss
                      fail setup/func/SS: -0.012354 ns, u_prune.candidate_mask_s2[44]$_DFF_P_/QN to u_prune.candidate_sum_s3[54]$_DFF_P_/D; 6 of 26814 endpoints miss
                      fail hold/func/SS: -0.033097 ns, op_act[363] to u_operand_skew.act_q[363]$_DFF_P_/D; 13 of 26812 endpoints miss
                      fail hold/func/TT: -0.023468 ns; 9 endpoints miss
                      fail hold/func/FF: -0.020542 ns; 18 endpoints miss
   FAIL  record       fail cell_area_um2: 8212.8, recorded as 7997; hold_slack_ns -0.033097; setup_slack_ns -0.015514

The output ``prune_out_data[54]`` is a miss that no pending row names, so the slack group fails rather than stays open. Flat timing was not run on this layout.

Decision
--------

Larger margins did not buy hold against the new routes and cost 3.7 points of hold-buffer share, so commit 9f9c099 is reverted and the second round keeps run stc_core-09's settings. The slack that moves is that of paths the round did not touch, routed again; a route that keeps the wires of every untouched net is the step that this points to.
