stc_core-14: the third round keeps the untouched nets' wires
===========================================================

The third ECO round of run stc_core-13, with the closing (flow/stc_core/eco_close.tcl) changed for that round: every net that the round did not touch keeps its wires as well as its guides (``keep_wires``), so that the router lays out only the touched nets. Should the router stop with DRT-1231 on an untouched pin, the nets of that cell lose their wires and the route starts again. Run by hand at 12 threads into the eco3 variant on run stc_core-11's second-round layout. No sign-off run was made: the flow's own timing of the final stage decided the run. Figures are at SS unless marked.

.. image:: pictures/stc_core-14-eco.png

The routed top after the round (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco3-14 NAME=stc_core-14-eco``, from a copy of the variant).

The round
---------

The repair was run stc_core-13's (20 slew nets, the slew buffer, 33 resized with 4 pin swaps, 18 hold buffers).

.. code-block:: text

   [INFO FLW-0980] ECO: 68 instances new, resized or moved, 0 removed; 162 nets touched.
   [INFO FLW-0984] ECO: wires of 127 signal nets taken up; 65700 untouched nets keep theirs; 65700 untouched nets keep their guides.
   [INFO FLW-0977] ECO: 513911 guides of 65700 untouched nets restored over the new global route.
   detailed route: 996 violations, then 157, 110, 0 (21.8 min, 30.3 GB peak); the round 28 min in all
   [INFO FLW-0971] routed func slow: setup WNS -31.9 ps, TNS -111.1 ps; hold WNS 5.8 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 179.4 ps, TNS 0.0 ps; hold WNS 2.5 ps, TNS 0.0 ps

What it decided
---------------

- With the untouched wires kept, the router took no DRT-1231 and converged in four passes, in 22 minutes against 35.
- Setup came out worse, -31.9 ps on the same endpoint (``u_prune.candidate_carry_s3[98]``). On the extracted parasitics, the step from ``place11546/Y`` to ``_59239_`` took 101.9 ps (61.2 ps in run stc_core-12, 64.8 ps in the second round's layout that the round read). The net (net11544) is one that the round touched, through a load that the repair resized or whose pins it swapped, and the repair timed it on a placement estimate.
- So keeping the untouched wires is not enough while the repair touches the nets of the paths it repairs. Run stc_core-15 repairs setup by threshold-voltage swaps alone, which leave the pins where they are, so that those nets keep their wires too, and times each pass on the extracted parasitics read again.
- Hold at SS passed (+5.8 ps); the 18 hold buffers' nets were routed short.
