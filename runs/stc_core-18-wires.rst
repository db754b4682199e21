stc_core-18: untouched wires kept in the first ECO round
======================================================

A trial of the first ECO round (flow/stc_core/eco.tcl) with ``keep_wires`` set, so that every net that the round does not touch keeps its wires, as in the third round. Run by ``make stc_core-eco1`` at 12 threads in a copy of the working tree at commit 3f32156, with the one line added in eco.tcl and the build folder of run stc_core-17. The round reads run stc_core-17's routed layout before the ECO (the base variant), which is the release run's. It was stopped in its third route attempt. Nothing of the trial is in the flow but the repair of the route retry that it found.

Why
---

The first and second rounds take up the wires of every untouched signal net and route them again inside their old guides. In run stc_core-15, 1,467 untouched nets changed capacitance by more than 0.5 fF in the first round and 1,230 in the second. The third round keeps the wires of every untouched net, and 39 moved. Keeping them in the first round was tried in runs stc_core-06 and -07, where the router stopped with DRT-1231 (a pin without access point) in three of four attempts. The third round has a retry for that case, which takes up the wires of the named pin's cell and routes again.

The route retry
---------------

The first try stopped at the first DRT-1231 with the router's own error, and the retry did not run:

.. code-block:: text

   [ERROR DRT-1231] Pin u_operand_skew.act_data\[1022\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 231 DRT-1231

The error that ``detailed_route`` raises holds only its code, while the retry looked for the pin's name in it. The retry has never run in the flow, since the third round of runs stc_core-15 and -17 routed without this error. It now reads the pin from the round's log, and finds the instance under the database's escaped name (flow/stc_core/eco_close.tcl). With that, the round went on:

.. code-block:: text

   [INFO FLW-0980] ECO: 942 instances new, resized or moved, 0 removed; 1792 nets touched.
   [INFO FLW-0984] ECO: wires of 911 signal nets taken up; 65304 untouched nets keep theirs; 65304 untouched nets keep their guides.
   [INFO DRT-0199]   Number of violations = 4817.
   [INFO DRT-0199]   Number of violations = 387.
   [ERROR DRT-1231] Pin u_operand_skew.act_data\[1022\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0999] ECO: route attempt 1 stopped at u_operand_skew.act_data\[1022\]$_DFF_P_/SI without access point; wires of 4 nets taken up (_04239_, u_operand_skew.g_column\[3\].data_stage\[766\], net12763, _04278_), route again.
   [INFO DRT-0199]   Number of violations = 5191.
   [INFO DRT-0199]   Number of violations = 749.
   [ERROR DRT-1231] Pin u_operand_skew.g_column\[0\].data_stage\[164\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0999] ECO: route attempt 2 stopped at u_operand_skew.g_column\[0\].data_stage\[164\]$_DFF_P_/SI without access point; wires of 4 nets taken up (_04584_, u_operand_skew.act_q\[164\], net12593, _04580_), route again.

What it decided
---------------

- Each attempt stopped in the second optimization pass of the detailed route, about 20 minutes in, each time on the scan input of a different untouched flip-flop of the skew registers. The retry clears one cell at a time, so it does not converge at this size of change (1,792 touched nets, against 393 in the third round). The trial was stopped in the third attempt.
- The first and second rounds keep routing untouched data nets inside their guides, as in run stc_core-17. Keeping their wires needs the cause of the missing access points first. The pins are scan inputs of cells that the round left in place, reached only after the router has ripped up wires near them.
- The retry now works as written, which matters for the third round. Runs stc_core-15 and -17 never used it. The layouts and figures of runs stc_core-17 and the release do not depend on the change.

Not run
-------

No round after the first, no sign-off and no own check ran on this trial. It left no routed database.
