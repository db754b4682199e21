stc_core-20: fourth ECO round on release-1.3's third-round layout
=================================================================

This run is a trial of the fourth ECO round of commit 74c0623 on the third round's layout of the release-1.3 run.

- The round is flow/stc_core/eco_last.tcl, run a second time.
- It now buffers the clock pins of registers alone at the end of a long clock wire.
- It ran as the flow's rule for the eco4 variant runs it, at 12 threads.
- It ran in a copy of the working tree at that commit. The copy's build folder links the release-1.3 clone's tile, base and first to third round results.

The third round in that layout is the one of commit 508048c, without the clock-pin step. So in a full run of commit 74c0623 the third round would already have buffered the three clock pins, and the fourth round would start from another layout.

Why
---

The release-1.3 run's top failed sign-off on one data slew pin (place12334/A, 329.0 ps) and two register clock pins over 60 ps at TT (runs/release-1.3.rst, Causes).

The round
---------

From the round's log:

.. code-block:: text

   [INFO FLW-0971] before the ECO slow: setup WNS 5.8 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps
   [INFO FLW-0971] before the ECO fast: setup WNS 177.4 ps, TNS 0.0 ps; hold WNS 1.7 ps, TNS 0.0 ps
   [INFO FLW-0978] ECO: setup pass 1: 1 endpoints under 10 ps, 0 cells one flavour faster; WNS 5.8 to 5.8 ps at SS on the extracted wires.
   [INFO FLW-0915] ECO: prune_out_valid$_SDFF_PN0_/CLK at 87.3 ps of clock slew: eco_clock_sink_124426 beside it, 12.2 ps after.
   [INFO FLW-0915] ECO: u_clk_reset.rst_n_copies[11]$_DFF_P_/CLK at 63.9 ps of clock slew: eco_clock_sink_224427 beside it, 14.4 ps after.
   [INFO FLW-0915] ECO: u_clk_reset.sync_first$_DFF_P_/CLK at 73.0 ps of clock slew: eco_clock_sink_324428 beside it, 11.9 ps after.
   [INFO FLW-0998] ECO: place12334/A at 328.96 ps of slew: eco_slew_124429 halfway from wire3510/Y.
   [INFO FLW-0998] ECO: place12352/A at 304.92 ps of slew: eco_slew_224430 halfway from wire3474/Y.
   [INFO FLW-0919] ECO: 0 input paths under 13.0 ps of hold at SS got a buffer at the port.
   [INFO FLW-0980] ECO: 5 instances new, resized or moved, 0 removed; 10 nets touched.
   [INFO FLW-0984] ECO: wires of 5 signal nets taken up; 67068 untouched nets keep theirs; 67068 untouched nets keep their guides.

The round reads the third round's layout as the third round's final stage did. It adds five buffers:

- three clock buffers, whose clock pins read 11.9 to 14.4 ps on placement estimates;
- two slew buffers, on place12334/A and on place12352/A. The second pin had moved from 297.3 to 304.9 ps in the third round's route, and so came within the 20 ps margin.

No hold buffer was added.

The route did not finish
------------------------

From the round's log:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 177.
   [INFO DRT-0267] cpu time = 03:06:14, elapsed time = 00:25:49, memory = 26877.43 (MB), peak = 30132.95 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 83.
   [INFO DRT-0267] cpu time = 03:05:59, elapsed time = 00:30:53, memory = 27419.20 (MB), peak = 30580.12 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.

The detailed route was stopped in its third iteration, with 83 violations left after the second, 57 minutes into the route. The route shared the machine with the release-1.3 run's own checks and with a CI run, so its times are longer than the flow's alone.

For comparison, the third round's route in the release-1.3 run went from 545 to 0 violations in four iterations and 22 minutes. Its first iteration, with more violations, had taken about as long as this one's. Why this route's second iteration took 31 minutes, against under a minute in the third round's, was not read.

Not run
-------

- The round's final stage, its extracted timing, and the sign-off and own checks did not run. So this run does not show that the fourth round clears the three sign-off misses of release-1.3, or that its own route moves no other net over a limit.
- The hold-buffer share (8.26% in release-1.3) is not addressed by this round.
