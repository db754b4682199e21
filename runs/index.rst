Runs
====

Every run that decided something has a record beside this table. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps setup uncertainty unless the record says otherwise. Placement figures use ideal clocks. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Commit
   * - :doc:`stc_tile-01-place`
     - stc_tile
     - detailed placement
     - +3.1
     - 0
     - -
     - -
     - -
     - 2,543.6
     - c4fccfa
   * - :doc:`stc_tile-02-cts`
     - stc_tile
     - clock tree
     - +5.3
     - 0
     - +10.0
     - -
     - -
     - 2,651.8
     - 16fe8d8
   * - :doc:`stc_tile-03-route`
     - stc_tile
     - final, GDS
     - +13.9
     - 0
     - +7.2
     - 0
     - 0
     - 2,654.0
     - 2e3dd9c
   * - :doc:`stc_core-01-place`
     - stc_core
     - placement with setup repair
     - -113.9
     - -1,497
     - +11.0
     - -
     - -
     - 16 tiles and 41,513 cells of its own
     - c6c8c8e
   * - :doc:`stc_tile-04-route`
     - stc_tile
     - final, GDS, sign-off
     - +4.5
     - 0
     - +7.8
     - 0
     - 0
     - 2,630.9
     - 612817c
   * - :doc:`stc_core-02-place`
     - stc_core
     - placement with setup repair
     - -21.4
     - -36.4
     - +11.4
     - -
     - -
     - 16 tiles and 7,083 of its own
     - 5836f45
   * - :doc:`stc_core-03-route`
     - stc_core
     - detailed route, stopped at 218 violations
     - -105.1 (-93.6 functional), global route
     - -54,702
     - +1.4
     - 0
     - 218 (router)
     - 16 tiles and 8,002.6 of its own
     - 398db91
   * - :doc:`stc_core-04-route`
     - stc_core
     - final, GDS, routed ECO, sign-off
     - -57.0
     - -3,401
     - -14.1 (FF)
     - 0
     - 0
     - 16 tiles and 7,892.5 of its own
     - 477edbe
   * - :doc:`stc_core-05-grt`
     - stc_core
     - global route (clock rebuilt on the placement of stc_core-04)
     - -63.0 (-6.2 functional)
     - -98.5
     - +3.8 (FF)
     - 0
     - -
     - 16 tiles and 7,902.1 of its own
     - 9d41e4e
   * - :doc:`stc_core-06-route`
     - stc_core
     - final, GDS, sign-off before the ECO; the ECO stopped in routing (DRT-1231)
     - -24.3 (-16.0 functional)
     - -209
     - -19.6 (FF)
     - 0
     - 0
     - 16 tiles and 7,887 of its own
     - a41c913
   * - :doc:`stc_core-07-eco`
     - stc_core
     - routed ECO of run stc_core-06, final, GDS, sign-off
     - -21.2
     - -442
     - -15.4 (FF)
     - 0
     - 0
     - 16 tiles and 7,997 of its own
     - 965e299
   * - :doc:`stc_core-08-clock`
     - stc_core
     - clock tree to routed ECO, final, GDS, sign-off
     - -76.4
     - -786
     - -7.4 (FF)
     - 0
     - 0
     - 16 tiles and 7,987 of its own
     - cd81426
   * - :doc:`stc_core-09-trim`
     - stc_core
     - second ECO round on run stc_core-08's first round, final, GDS, sign-off
     - -21.7
     - -305
     - -20.3 (SS)
     - 0
     - 0
     - 16 tiles and 7,883 of its own
     - 00f62f5
   * - :doc:`stc_core-10-margins`
     - stc_core
     - second ECO round again, with kept clock wires and larger margins, final, GDS, sign-off (reverted)
     - -15.5
     - -38
     - -33.1 (SS)
     - 0
     - 0
     - 16 tiles and 8,213 of its own
     - 9f9c099
   * - :doc:`stc_core-11-guides`
     - stc_core
     - both ECO rounds again, untouched nets in their old guides, final, GDS, sign-off stopped before DRC
     - -11.7
     - -28
     - -3.5 (SS)
     - 0
     - -
     - -
     - 51ac670
   * - :doc:`stc_core-12-last`
     - stc_core
     - third ECO round on run stc_core-11, final, GDS, sign-off
     - +1.7
     - 0
     - +3.1 (FF)
     - 0
     - 0
     - 16 tiles and 7,898 of its own
     - 51ac670
   * - :doc:`stc_core-13-slew`
     - stc_core
     - third ECO round with a slew buffer, final, GDS, sign-off ended during DRC
     - -25.1
     - -71
     - -1.6 (SS)
     - 0
     - -
     - -
     - 51ac670 and the slew buffer
   * - :doc:`stc_core-14-wires`
     - stc_core
     - third ECO round keeping untouched wires, final, GDS (flow's timing, no sign-off)
     - -31.9
     - -111
     - +2.5 (FF)
     - 0
     - -
     - -
     - d2cc3b9 without the swap passes
   * - :doc:`stc_core-15-swaps`
     - stc_core
     - third ECO round, setup by flavour swaps on kept wires, final, GDS, sign-off
     - +11.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 16 tiles and 7,910 of its own
     - d2cc3b9
   * - :doc:`stc_core-16-ports`
     - stc_core
     - run stc_core-15's round with hold buffers on input paths, final, GDS (flow's timing, no sign-off)
     - +11.0
     - 0
     - -6.4 (FF)
     - 0
     - -
     - -
     - d2cc3b9 and the port step
   * - :doc:`release-1.0`
     - stc_tile
     - one ``make signoff`` from a clean clone: tile to GDS, sign-off (SIGNOFF PASS, also with ``--release``)
     - +4.5
     - 0
     - +7.8 (FF)
     - 0
     - 0
     - 2,630.9
     - c820bc9
   * - :doc:`release-1.0`
     - stc_core
     - the same command: top to GDS with three ECO rounds, sign-off (SIGNOFF PASS), own checks (flat hold -0.5 ps at SS)
     - +11.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 16 tiles and 7,910 of its own
     - c820bc9
   * - :doc:`stc_core-17-ports`
     - stc_core
     - third ECO round with buffers at ten input ports, final, GDS, sign-off (SIGNOFF PASS at both levels), own checks (all of ``make signoff`` pass; flat hold +6.8 ps at SS)
     - +11.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 16 tiles and 7,910 of its own
     - fbf7a4e
   * - :doc:`stc_core-18-wires`
     - stc_core
     - first ECO round with untouched wires kept: stopped in its third route attempt, each stopped by DRT-1231 on a new scan input (trial, not in the flow)
     - -
     - -
     - -
     - -
     - -
     - -
     - 3f32156 and the trial line
   * - :doc:`stc_tile-05-views`
     - stc_tile
     - timing views written again from the tile's own timing tables on run stc_tile-04's layout; views check on run stc_core-17's layouts passes (4.5 ps at SS, 3.3 ps at FF, against 69.6 and 38.1 ps)
     - -
     - -
     - -
     - -
     - -
     - -
     - 71c8935 and 2f7317b
   * - :doc:`release-1.1`
     - stc_core
     - ``make signoff`` from a clean clone: both levels to GDS with three ECO rounds, sign-off (SIGNOFF PASS at both levels), every own check passes, exit 0; layouts of runs stc_tile-04 and stc_core-17
     - +11.0
     - 0
     - +4.7 (FF)
     - 0
     - 0
     - 16 tiles and 7,910 of its own
     - b1b0dc5
   * - :doc:`release-1.2`
     - stc_core
     - ``make signoff`` from a clean clone: the top built against the views of run stc_tile-05; SIGNOFF PASS for the tile, SIGNOFF FAIL for the top on hold at FF (four operand inputs), one slew pin and the record; both view checks pass
     - +10.2
     - 0
     - -3.0 (FF)
     - 0
     - 0
     - 16 tiles and 7,822 of its own
     - 02c93d8
   * - :doc:`stc_core-19-reference`
     - stc_core
     - third ECO round with the parasitics read before the SDC, on release-1.2's second-round layout (trial): SIGNOFF PASS for the top (record written, not compared), flat timing passes
     - +10.2
     - 0
     - +1.6 (FF)
     - 0
     - 0
     - 16 tiles and 7,827 of its own
     - 81d3c44
   * - :doc:`release-1.3`
     - stc_core
     - ``make signoff`` from a clean clone: the first full run with the ECO's corrected port-budget reference and the tile views' input slew limit; SIGNOFF PASS for the tile; SIGNOFF FAIL for the top on one data slew pin, two register clock pins over the clock slew limit and the record of its cell area, with its timing passing at every corner; hold buffers 8.26% of the top's cell area
     - +5.8
     - 0
     - +1.7 (FF)
     - 0
     - 0
     - 16 tiles and 7,992 of its own
     - 508048c
   * - :doc:`stc_core-20-fourth-round`
     - stc_core
     - fourth ECO round (the third round's script again, with buffers at the clock pins of lone registers) on release-1.3's third-round layout (trial): 3 clock and 2 slew buffers placed; the detailed route was stopped in its third iteration with 83 violations left, so no routed figures
     - -
     - -
     - -
     - -
     - 83 (stopped)
     - -
     - 74c0623
   * - :doc:`stc_tile-06-drain-gate`
     - stc_tile
     - whole tile flow and sign-off with the drain register clock gated, hop budgets that add up and a fixed core of 260 rows: SIGNOFF PASS (27 passed, record written); the present layout fails the new cell check (51 ungated drain flip-flops) and output hold at FF under the new budgets (-3.8 ps)
     - +17.3
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 2,680.3
     - 6bd9b62 and d2e7b5e
   * - :doc:`stc_core-21-tile-06`
     - stc_core
     - the top against the views of run stc_tile-06, from synthesis through four ECO rounds (resumed at the third by ``make signoff``): SIGNOFF PASS at both levels (the top's first run failed only its wire-length record; the --record run passed every check), every own check and both view checks pass; 394.74 um die, hold buffers 7.66%, views within 2.8 ps of flat timing
     - +10.2
     - 0
     - +5.0 (FF)
     - 0
     - 0
     - 16 tiles and 7,860.6 of its own
     - d2e7b5e
