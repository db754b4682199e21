stc_core-11: both ECO rounds route the untouched nets inside their old guides
=============================================================================

Both rounds of the routed ECO (flow/stc_core/eco.tcl, eco_data.tcl) run again on run stc_core-08's routed base layout, by ``make stc_core-eco`` at 12 threads, then ``signoff run signoff/stc_core.toml -j 12 --out build/signoff/stc_core-11``. The flow is that of commit 783d3df with the changes that the commit of this record brings: the closing of each round (flow/stc_core/eco_close.tcl) keeps the global-route guides of every net that the round did not touch and the wires of the untouched clock nets, and both rounds repair setup to 8 ps in place of 2 ps. The third round that the same commit adds (flow/stc_core/eco_last.tcl) is run stc_core-12. Figures are at SS unless marked.

Why
---

In run stc_core-09 each round routed every signal net again from a new global route. Paths that the second round did not change moved by up to 35 ps: ``op_act[479]`` went from +18.6 to -16.6 ps of hold at FF, 27.9 ps of it on its data wires and 8.1 ps on its capture clock. The round's repair had read the first round's wires, so its figures did not hold once the top was routed again.

What changed
------------

- The guides that the global route writes into the database stay there after detailed routing (65,664 of 67,371 nets of run stc_core-09's layout had them, read with ``$net getGuides``).
- The closing finds the touched nets: those of new, resized or moved instances, and those whose pins changed although their cells did not (a removed buffer's loads join its input net), by comparing each net's pins before and after the round.
- It saves the guides of every other net, takes up the wires of every signal net except the untouched clock nets, routes the whole top globally for the touched nets' guides, and puts the saved guides back over the new ones (``odb::dbGuide_create``). The detailed router then routes every net again, the untouched ones inside their old guides.
- It writes the touched nets to 6_eco_touched_nets.txt, and ``make report-eco-moved`` (scripts/eco_moved.py) compares the extracted capacitance of every untouched net before and after each round.

A trial on a copy of run stc_core-09's layout, with one hold buffer removed, showed the removed buffer's input net among the touched nets and the guides of ``op_act[479]`` restored as they were (11 of 11), before any route.

The first attempt of this run stopped after the first round's detailed route (44 minutes): the closing's first version summed wire lengths with ``dbWire getLength``, which returns a pointer in Tcl, and the error came before the database was written. The length report was replaced by the comparison of extracted capacitance above, outside the router's session.

The rounds
----------

.. code-block:: text

   first round
   repair_timing -setup: 234 endpoints, WNS -162.5 to +8.1 ps; 283 resized, 225 of them VT
   repair_timing -hold: WNS -38.4 to +5.0 ps; 641 hold buffers
   [INFO FLW-0980] ECO: 1153 instances new, resized or moved, 0 removed; 2362 nets touched.
   [INFO FLW-0984] ECO: wires of 65657 signal nets taken up; 558 untouched clock nets keep theirs; 64734 untouched nets keep their guides.
   [INFO FLW-0977] ECO: 493998 guides of 64734 untouched nets restored over the new global route.
   detailed route: 18,366 violations, then 3,117, 1,533, 93, 14, 7, 7, 0 (39 min); the stage with final and GDS 3,224 s
   routed func slow: setup WNS -46.8 ps; hold WNS -1.9 ps        (flow's timing)
   routed func fast: hold WNS -6.7 ps
   eco_moved: 1467 of 64734 untouched nets changed capacitance by more than 0.5 fF, at most -13.09 fF (net10254, 25.65 fF before)

   second round
   [INFO FLW-0995] ECO: 1465 hold buffers on 676 of 1866 input ports to remove; worst setup slack on them -43.4 ps.
   repair_timing -setup: 24 endpoints, WNS -23.3 to +8.2 ps; 52 resized, 41 of them VT
   repair_timing -hold: 194 endpoints, WNS -6.7 to +5.0 ps; 77 hold buffers
   [INFO FLW-0980] ECO: 249 instances new, resized or moved, 1465 removed; 1547 nets touched.
   [INFO FLW-0984] ECO: wires of 64802 signal nets taken up; 829 untouched clock nets keep theirs; 64280 untouched nets keep their guides.
   detailed route: 16,709 violations, then 2,937, 1,255, 14, 2, 2, 0 (34 min); the stage with final and GDS 2,761 s
   routed func slow: setup WNS -11.7 ps; hold WNS -3.3 ps        (flow's timing)
   routed func fast: hold WNS +1.2 ps
   eco_moved: 1230 of 64280 untouched nets changed capacitance by more than 0.5 fF, at most +13.24 fF (net10254, 12.56 fF before)

The same comparison on run stc_core-09's second round, which routed everything anew, found 4,525 nets over 0.5 fF and a largest change of 35.5 fF (there the touched nets were not listed, so they are among the 4,525).

Sign-off
--------

``signoff run signoff/stc_core.toml -j 12 --out build/signoff/stc_core-11`` on the second round's layout. The run was stopped after its routing check (1,068 s), while DRC ran, to give its memory to the third round's detailed route (run stc_core-12): the top's detailed route peaks at 30 GB, and with the sign-off beside it 8 GB were left. So DRC, clocks, mutants and the record check of this layout did not run, and there is no verdict.

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, macros, coverage, equiv, crossings, bench, parasitics,
         corners, gatesim, power, lvs, ir, rtl, routing
   OPEN  electrical   fail slew/func/SS: 1 pins over; worst u_operand_skew.act_q[527]$_DFF_P_/D 0.3222 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.011744 ns, u_prune.candidate_mask_s2[13]$_DFF_P_/QN to u_prune.candidate_sum_s3[5]$_DFF_P_/D; 5 of 26814 endpoints miss
                      fail hold/func/SS: -0.003543 ns, op_act[490] to u_operand_skew.act_q[490]$_DFF_P_/D; 1 of 26812 endpoints miss

Hold at TT and FF passes. Against run stc_core-09: setup -21.7 to -11.7 ps (40 to 5 endpoints), hold at SS -20.3 to -3.5 ps (22 to 1), at TT -15.4 ps to a pass, at FF -16.6 ps to a pass, slew 3 pins to 1.

What is left
------------

- Setup: the worst path, ``candidate_mask_s2[13]`` to ``candidate_sum_s3[5]``, was at -3.6 ps on the first round's layout, and the second round's repair read it above +8.2 ps. Routed, its arrival came 8.8 ps later, 5.6 ps of it at ``_34812_``, fed by the 19-load net ``net11663``. That net was not touched and kept its guides; its capacitance changed by under 0.5 fF, but the router laid the branch to that load out differently. Routing an untouched net again, even inside its guides, moves per-load delays on nets with many loads.
- The launch clock of that path is 607.2 ps and its capture clock, with the reconvergence credit, 557.3 ps: the south band's leaves keep their spread (plan, clock section).
- Slew: ``net6985``, from the input buffer ``wire6987`` (BUFx12f) of ``op_act[527]`` to ``act_q[527]/D``, was not touched and came out 3.1 fF longer (29.65 to 32.77 fF).
- Hold at SS: ``op_act[490]``, 3.5 ps.

The project's own checks (flat timing, IR sum) were not run on this layout: the flat timing run was stopped with the sign-off, and the IR sum needs the sign-off's report.
