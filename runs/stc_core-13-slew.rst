stc_core-13: a buffer for the last slew pin; the repaired paths' nets rerouted
===========================================================================

The third ECO round (flow/stc_core/eco_last.tcl) again on run stc_core-11's second-round layout, with one change to the flow of commit 51ac670: after ``repair_design``, each load pin still over the slew limit gets a BUFx4 of its own, placed halfway from its net's driver (``insert_buffer -load_pins``). Run by hand at 12 threads into the eco3 variant (``make run RUN_SCRIPT=flow/stc_core/eco_last.tcl`` with the round's variables, then the final stage and GDS), then ``signoff run signoff/stc_core.toml -j 12 --out build/signoff/stc_core-13``, which ended with the session during DRC. Figures are at SS unless marked.

.. image:: pictures/stc_core-13-eco.png

The routed top after the round (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco3-13 NAME=stc_core-13-eco``, from a copy of the variant). It differs from run stc_core-12's by 68 cells.

The round
---------

.. code-block:: text

   [INFO FLW-0971] before the ECO slow: setup WNS -11.7 ps, TNS -28.0 ps; hold WNS -3.7 ps, TNS -3.7 ps
   [INFO RSZ-0038] Inserted 3 buffers in 20 nets.
   [INFO FLW-0998] ECO: u_operand_skew.act_q[527]$_DFF_P_/D at 322.20 ps of slew: eco_slew_123286 halfway from wire6987/Y.
   [INFO RSZ-0051] Resized 33 instances: 5 up, 0 up match, 0 down, 28 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   [INFO FLW-0980] ECO: 68 instances new, resized or moved, 0 removed; 162 nets touched.
   [INFO FLW-0984] ECO: wires of 64997 signal nets taken up; 830 untouched clock nets keep theirs; 65700 untouched nets keep their guides.
   detailed route: 16,741 violations, then 2,863, 1,444, 17, 2, 2, 0 (34.8 min, 30.0 GB peak)
   [INFO FLW-0971] routed func slow: setup WNS -25.1 ps, TNS -71.3 ps; hold WNS -1.4 ps, TNS -1.4 ps
   [INFO FLW-0971] routed func fast: setup WNS 180.1 ps, TNS 0.0 ps; hold WNS 3.5 ps, TNS 0.0 ps

Sign-off (ended during DRC, so no verdict):

.. code-block:: text

   FAIL  electrical   fail pending/slew/*: nothing fails under the pending row stc_core:electrical:slew/*: remove the row
   FAIL  slack        fail setup/func/SS: -0.025062 ns (at least 0), u_prune.candidate_mask_s2[69]$_DFF_P_/QN to u_prune.candidate_carry_s3[98]$_DFF_P_/D; 5 of 26814 endpoints miss
                      fail hold/func/SS: -0.001583 ns (at least 0), op_act[336] to u_operand_skew.act_q[336]$_DFF_P_/D; 1 of 26812 endpoints miss

What it decided
---------------

- The buffer cures the slew pin: no pin is over the limit.
- The repair was run stc_core-12's but for that buffer, and the route undid it. The worst path, read on the extracted parasitics of runs stc_core-12 and -13, differs in one step: from ``place11546/Y`` (BUFx10, 19 loads) through the wire to ``_59239_`` (NAND2x1) took 61.2 ps in run stc_core-12 and 94.2 ps here. That net (net11544) was among the touched nets in both runs (a load of it was resized or had its pins swapped; its driver was not changed), so it was routed from a new global route both times, and its far load's wire delay differs by about 33 ps between the two routes.
- So the route noise is on the nets that the round touches, which the repair times on a placement estimate: run stc_core-12's pass was luck. Run stc_core-14 tries keeping every untouched net's wires, and run stc_core-15 keeps the nets of the repaired paths untouched as well.
