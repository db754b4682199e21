release-1.3: one make signoff from a clean clone of 508048c
===========================================================

Both levels were built from a clean clone of commit 508048c with an empty ``build/``, by one command, ``make signoff SIGNOFF_CORES=12``. It is the first full run of two changes:

- the routed ECO reads the parasitics before the constraints (commit 81d3c44);
- the tile views carry the cell pins' 320 ps slew limit on every input (commit 2fa3964).

Figures are at SS unless marked.

.. image:: pictures/release-1.3-stc_core.png

The picture shows the routed top after the third ECO round (``make picture LEVEL=stc_core STAGE=6_final VARIANT=eco3 NAME=release-1.3-stc_core`` in the clone). The tile's picture (``make picture LEVEL=stc_tile STAGE=6_final NAME=release-1.3-stc_tile``) came out byte for byte equal to pictures/release-1.1-stc_tile.png, so it is not committed again.

The run
-------

``make signoff SIGNOFF_CORES=12`` started at 00:33 and wrote its last line at 06:12 (``real 338m51.2s``). It ended with an error, since the top's sign-off and one own check failed. Stage times, from the logs' time stamps:

- tile to its timing views: 27 minutes (to 01:00);
- the top's base layout: about 55 minutes;
- the three ECO rounds with their final stages: about 43, 42 and 32 minutes (to 03:52);
- the two sign-off runs: 4 and 56 minutes (to 04:52). The top's ran beside probes of its layouts and the trial of run stc_core-20; its longest check, exceptions, took 35 minutes;
- the own checks: 80 minutes, beside the same work.

The tile's routed netlist and views are those of run stc_tile-05's build with the slew limit added. At global route, the top's timing, clock arrival and hold-buffer lines (FLW-0971, FLW-0972, RSZ-0032) equal those of a probe of ``make stc_core-grt`` at this commit in the working build.

The flow's own timing at each stage, against the release-1.2 run:

.. list-table::
   :header-rows: 1

   * - Stage (flow's timing)
     - release-1.2
     - release-1.3
   * - clock tree: hold buffers (resizer's count), setup SS, hold SS / FF
     - 6,744; -18.1; -3.6 / -5.1 ps
     - 4,306; -45.2; +4.3 / +3.5 ps
   * - global route: hold buffers, setup SS, hold SS / FF
     - 1,318; -39.6; +7.3 / +2.9 ps
     - 1,039; -25.2; +3.8 / +4.9 ps
   * - routed, before the ECO: setup SS, hold SS / FF
     - -35.1; -5.6 / -16.3 ps
     - -30.8; -26.2 / -21.9 ps
   * - first ECO round: hold buffers, setup SS, hold SS / FF
     - 99; -20.0; +4.0 / -4.7 ps
     - 482; -7.6; -1.6 / -4.9 ps
   * - second ECO round: hold buffers trimmed, setup SS, hold SS / FF
     - 2,362; -8.2; -1.2 / -6.3 ps
     - 1,317; -3.9; -3.0 / +1.7 ps
   * - third ECO round: setup SS, hold SS / FF
     - +10.2; +6.4 / -3.1 ps
     - +5.8; +5.2 / +1.7 ps

The resizer's count of hold buffers is the number of insertions it reports (RSZ-0032). The layout itself holds more buffers named ``hold<N>``: 8,027 after the clock tree, 9,057 after global route, and 9,061 after the third round.

From the third round's log:

.. code-block:: text

   [INFO FLW-0971] before the ECO slow: setup WNS -3.9 ps, TNS -14.0 ps; hold WNS -3.0 ps, TNS -3.0 ps
   [INFO FLW-0971] before the ECO fast: setup WNS 177.9 ps, TNS 0.0 ps; hold WNS 1.7 ps, TNS 0.0 ps
   [INFO FLW-0978] ECO: setup pass 1: 28 endpoints under 10 ps, 125 cells one flavour faster; WNS -3.9 to 5.8 ps at SS on the extracted wires.
   [INFO FLW-0998] ECO: place12359/A at 371.22 ps of slew: eco_slew_124387 halfway from wire3460/Y.
   [INFO FLW-0998] ECO: place12404/A at 332.74 ps of slew: eco_slew_224388 halfway from wire3359/Y.
   [INFO FLW-0998] ECO: place12339/A at 311.88 ps of slew: eco_slew_324389 halfway from wire3500/Y.
   [INFO FLW-0919] ECO: 4 input paths under 13.0 ps of hold at SS got a buffer at the port.
   [INFO RSZ-0032] Inserted 16 hold buffers.
   [INFO FLW-0984] ECO: wires of 38 signal nets taken up; 66996 untouched nets keep theirs; 66996 untouched nets keep their guides.
   [INFO FLW-0971] routed func slow: setup WNS 5.8 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps
   [INFO FLW-0971] routed func fast: setup WNS 177.4 ps, TNS 0.0 ps; hold WNS 1.7 ps, TNS 0.0 ps

With the parasitics read first, the third round's "before" reading equals the second round's final stage, as in run stc_core-19.

Sign-off
--------

From the run's log:

.. code-block:: text

   SIGNOFF PASS stc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   FAIL  electrical   11 of 13 items passed, 217 s
           fail slew/func/SS: 1 pins over; worst place12334/A 0.329 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst place12334/A 0.329 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 224 s
   FAIL  clocks       14 of 16 items passed, 2123 s
           fail slew/func/TT: 85.196 ps (at most 60), prune_out_valid$_SDFF_PN0_/CLK; 2 of 9479 pins over
           fail slew/shift/TT: 85.196 ps (at most 60), prune_out_valid$_SDFF_PN0_/CLK; 2 of 9479 pins over
   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 7992.2, recorded as 7826.6 (within 157)
   figures: bench_dense_macs_per_cycle=1024 synth_cells=41497 die_area_um2=1.5561e+05 core_area_um2=1.5391e+05 cell_area_um2=7992.2 wire_length_um=6.6454e+05 power_mw=202.24 period_ns=0.8333 setup_slack_ns=0.005772 hold_slack_ns=0.001744 timed_endpoints=54550 exceptions=6 excepted_endpoints=8 max_delays_ns=0.4
   SIGNOFF FAIL stc_core (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The slack check passes at every corner and mode: setup +5.8 ps at SS and hold +1.7 ps at FF. So the FF hold misses of release-1.2 are gone.

These checks also pass:

- DRC on the sampled windows;
- LVS;
- IR drop and power;
- gate-level simulation and equivalence;
- mutants, routing and the constraints checks.

Three checks fail:

- **Electrical.** One data pin is over the slew limit.
- **Clocks.** Two register clock pins are over 60 ps at TT.
- **Record.** The top has 165.6 um2 more cell area than runs/signoff.csv holds (run stc_core-19), against a tolerance of 157. Nearly all of it is hold buffers.

Own checks
----------

From the run's log (each check also ran on its spoiled input and failed there, as it must):

.. code-block:: text

   FLOORPLAN PASS stc_tile
   FLOORPLAN PASS stc_core
   FIGURE slvt_percent_stc_tile 23.12              CHECK PASS
   FIGURE hold_area_percent_stc_tile 1.81          CHECK PASS
   FIGURE slvt_percent_stc_core 5.19               CHECK PASS
   FIGURE hold_area_percent_stc_core 8.26          CHECK FAIL hold_area_percent_stc_core: hold buffers are 8.26% of the cell area, not under 8%
   stc_core: 58817 standard cells of 7992.2 um2, 3055 SLVT, 9061 hold buffers of 660.5 um2
   FIGURE scan_longest_chain_stc_core 235          CHECK PASS scan_stc_core
   FIGURE xprop_unknown_samples 0                  CHECK PASS xprop
   FIGURE flat_setup_ns_slow 0.0058                CHECK PASS
   FIGURE flat_hold_ns_slow 0.0052                 CHECK PASS
   FIGURE level_skew_ns_slow 0.0469, neighbour_skew_ns_slow 0.0024   CHECK PASS
   FIGURE flat_setup_ns_fast 0.1786                CHECK PASS
   FIGURE flat_hold_ns_fast 0.0017                 CHECK PASS
   FIGURE top_tile_hold_ns_fast 0.0041, tile_top_hold_ns_fast 0.0112, tile_tile_hold_ns_fast 0.0240   CHECK PASS
   FIGURE level_skew_ns_fast 0.0411, neighbour_skew_ns_fast 0.0024   CHECK PASS
   FIGURE ir_sum_VDD_pct 1.0076                    CHECK PASS ir_sum_VDD
   FIGURE ir_sum_VSS_pct 1.7347                    CHECK PASS ir_sum_VSS
   eco_moved: 1675 of 65023 untouched nets changed capacitance by more than 0.5 fF, at most +16.81 fF (net11774, 13.29 fF before)
   eco_moved: 1002 of 65366 untouched nets changed capacitance by more than 0.5 fF, at most -9.57 fF (op_act[846], 21.53 fF before)
   eco_moved: 33 of 66996 untouched nets changed capacitance by more than 0.5 fF, at most -8.30 fF (net3474, 30.45 fF before)
   stc_tile PASS
   stc_core FAIL
   real    338m51.238s          (make signoff: a sign-off run or an own check failed)

The views check (``make check-views-lef check-views-timing``) was not run on this run's layouts, for lack of time.

Causes
------

- **Data slew, place12334/A (329.0 ps).** Its net, net3508, runs 142 um from wire3510, the BUFx12f behind an operand input on the west edge, to place12334. The third round did not touch it. On the second round's layout the net read 28.0 fF and 230.5 ps. After the third round's route it read 35.4 fF and 329.0 ps.
  - The third round had put its three slew buffers halfway along neighbouring wires of the same stretch (wire3460, wire3359, wire3500). The router moved net3508 around their pins.
  - The round's 20 ps reading margin cannot foresee a change of 98 ps. Only a reading after the route finds it.
- **Clock slew, prune_out_valid (85.2 ps at TT).** The tree builder hung the register 168 um from its south-band leaf buffer, clkbuf_3_3__f_clk_band_south. The clock tree stage's repair_design then split that wire with two buffers, max_length12913 and wire12912.
  - The last wire is 81 um, and it puts the clock pin at 87.3 ps at SS.
  - The first ECO round splits only leaves with at least 4 registers, so it left this one. Its report shows the south band at "clock slew up to 87.7 ps at SS" before and after the round.
  - Two more lone registers read over 55 ps at SS: u_clk_reset.sync_first (73.0 ps, behind wire12908) and u_clk_reset.rst_n_copies[11] (63.9 ps). Sign-off names only the worst of its two pins over 60 ps at TT, so the second one was not read.
  - In release-1.2 clock slew passed at 49.2 ps at TT. The placement differs, since the tile inputs' new slew limit changes the repair at placement.
- **Hold buffers, 8.26% of the top's cell area (660.5 of 7,992.2 um2).** Run stc_core-19 had 7,035 buffers of 512.9 um2; this layout has 9,061. By the register or cell that each chain of hold buffers drives:
  - the operand input buffers: 3,381 against 2,783;
  - the operand skew registers: weight_q 786 against 662, act_q 443 against 235;
  - the tiles' inputs: 241 against 21;
  - the pruning unit's registers: 1,231 against 918;
  - prune_data_q: 235 against 211.


  The ECO rounds now count the input budgets from the same reference as sign-off. So the first round added 482 hold buffer insertions against 99, and the second round's trim removed 1,317 buffers against 2,362. In release-1.2 the trim removed more buffers than the layout could spare, and four inputs missed hold at FF. The correct reading costs more hold buffers than the 8% allows.

Result
------

The tile gives SIGNOFF PASS. The top gives SIGNOFF FAIL on one data slew pin, two register clock pins over the clock slew limit and the record of its cell area. Its timing passes at every corner. Flat timing of both levels passes at SS and FF (hold +5.2 and +1.7 ps), as do the skew across both levels (46.9 ps at SS, 41.1 ps at FF) and the neighbouring tile pins (2.4 ps). The own check of hold-buffer area fails at 8.26% against 8%.

The release-1.1 run (commit b1b0dc5) remains the last one in which both levels give SIGNOFF PASS. That run used the views of ``write_timing_model`` alone, which gave the tile inputs no slew limit.
