# Dazhou-STC

Dazhou-STC is one 2:4 structured-sparse FP8 matrix core of a training accelerator. It computes an 8x8 FP32 block C = W x A over a reduction depth of 256 to 4,096, with compressed OCP E4M3 weights (two nonzeros in every group of four, 2-bit indices) and dense E4M3 activations, exact 50-bit accumulation and one FP32 rounding. A pruning unit turns dense 4x4 weight blocks into transposable 2:4 form. The core is built in ASAP7 at 1.2 GHz as 16 copies of the hardened tile `stc_tile` in a 4x4 array under the control top `stc_core`, which holds the AXI4-Lite registers, sequencer, skew registers, converters and the pruning unit.

![stc_core routed, after the ECO](runs/pictures/release-1.3-stc_core.png)

The picture shows the routed top of the release-1.3 run (runs/release-1.3.rst) after its third ECO round, 394.47 um square. Its colours:

- the 16 tiles;
- the weight skew registers in the west band (red);
- the activation skew registers in the north band (orange);
- the pruning unit in the south-west (yellow);
- the sequencer, AXI slave and event counters in the middle of the north edge (green, cyan, blue);
- the result stage in the east band (violet);
- the hold buffers (pink), most of them along the west edge behind the operand pins.

**Status: not signed off.** Run stc_tile-06 (runs/stc_tile-06-drain-gate.rst) changed the tile. Its drain register is clock gated, its hop port budgets add up to the tile-to-tile hop in both modes, and it is 72.36 um square on a fixed core of 260 rows. The tile gives SIGNOFF PASS. The top has not yet been built and signed off with this tile. Run stc_core-21 (runs/stc_core-21-tile-06.rst) took it through the second of its four ECO rounds, to setup -5.6 ps at SS in the pruning unit, hold +2.7 ps at FF and hold buffers at 7.64% of its cell area, and was stopped there. Every other figure of the top below comes from the named runs, whose tiles were 72.09 um and had no drain gate.

The last release run is release-1.3 (runs/release-1.3.rst): one `make signoff SIGNOFF_CORES=12` from a clean clone of commit 508048c, with `build/` empty. It is the first full build with the ECO's corrected port-budget reference (commit 81d3c44) and the tile views' input slew limit (commit 2fa3964).

- The tile gives SIGNOFF PASS.
- The top's timing passes at every corner: setup +5.8 ps at SS, hold +1.7 ps at FF. The four FF hold misses of release-1.2 are gone.
- The top still gives SIGNOFF FAIL on three checks:
  - one data pin at 329.0 ps against the 320 ps slew limit. The third ECO round's route moved an untouched operand input wire beside its own slew buffers, from 230.5 to 329.0 ps.
  - two register clock pins over the 60 ps clock slew limit at TT (worst `prune_out_valid`, 85.2 ps). The register hangs alone at the end of an 81 um clock wire, which the first round's leaf split does not reach.
  - the record of its cell area, 7,992.2 um2 against 7,826.6 +-157.
- The own check of hold buffers fails: 8.26% of the top's cell area against 8%. There are 9,061 buffers, against 7,035 in run stc_core-19. The rise follows the corrected reference, since the second round's trim now removes 1,317 buffers instead of 2,362.
- Flat timing of both levels passes at SS and FF: hold +5.2 and +1.7 ps, skew across both levels 46.9 and 41.1 ps, neighbouring tile clock pins 2.4 ps. So do the floorplan, scan, four-state reset and SLVT checks.

Two flow changes answer the slew misses:

- a fourth ECO round runs the third round's script again on the third round's extracted layout;
- both rounds give each register alone at the end of a long clock wire a buffer of its own.

No full run has tested them yet. Trial run stc_core-20 ran the fourth round on release-1.3's layout but did not finish in the time available (runs/stc_core-20-fourth-round.rst). The hold-buffer share has no fix yet.

The release-1.1 run (commit b1b0dc5, runs/release-1.1.rst) is the last in which both levels gave SIGNOFF PASS. It used the views of `write_timing_model` alone, which give the tile inputs no slew limit; with that limit its layout has one tile input at 325.0 ps. The RTL is frozen at commit 5836f45 but for the tile's drain-register clock gate (commit 6bd9b62). Figures below come from the runs named.

The top's clock is a fixed H-tree to the 16 tile pins with four band taps (doc/plan.rst, Floorplan), built in run stc_core-06; since run stc_core-08 each tile pin has a final driver of its own, the pruning path's registers share the south band's tap, and the bands are balanced to the routed tile's own insertion delay. The routed ECO has four rounds. The first (flow/stc_core/eco.tcl) balances the band trees leaf by leaf on the extracted parasitics, splits the leaves whose clock slew is high, and repairs slew, setup and hold. The second (flow/stc_core/eco_data.tcl) changes no clock net: on the first round's extracted layout it removes the input ports' surplus hold buffers, read from their extracted delays (flow/stc_core/input_trim.tcl), and repairs the data paths again. The third (flow/stc_core/eco_last.tcl) repairs what the second round's route left: setup by threshold-voltage swaps alone, timed on the extracted wires after each pass, then the clock pins of registers alone at the end of a long clock wire, slew and hold. The fourth runs the same script on the third round's extracted layout, since each round's route still moves some untouched nets beside its new cells. Each round routes the top again, but every net that it did not touch keeps its global-route guides and every untouched clock net its wires (flow/stc_core/eco_close.tcl); the third round keeps the wires of every untouched net, and a cell that changed flavour only leaves its nets untouched, since the flavours share their layout. In run stc_core-09, which routed every net from new guides, untouched paths moved by up to 35 ps; in run stc_core-11, 1,230 of 64,280 untouched nets changed capacitance by more than 0.5 fF in the second round, at most by 13.2 fF; in run stc_core-15's third round, 39 of 65,636 (`make report-eco-moved`). Its setup slack after routing, +11.0 ps, is the one that its last pass read (+10.9 ps); runs stc_core-12 to -14, which let the repair resize cells and swap pins, came out at +1.7, -25.1 and -31.9 ps on the same path.

## Targets and results

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| core clock, tile | 1.2 GHz (833 ps), setup at SS | +17.3 ps routed, extracted | stc_tile-06, sign-off |
| core clock, top | 1.2 GHz, setup at SS | +5.8 ps after the third ECO round (release-1.3); +10.2 ps in release-1.2 and run stc_core-19; +11.0 ps in release-1.1; -21.7 ps in run stc_core-09 | release-1.3, sign-off |
| hold, tile | SS and FF | +11.1 ps SS, +7.7 ps FF (at `scan_out[23]`, which must hold for 40 ps after the edge) | stc_tile-06, sign-off |
| hold, top | SS and FF | release-1.3: sign-off passes hold at every corner, +1.7 ps at FF; flat timing +5.2 ps SS, +1.7 ps FF; release-1.2: +6.5 ps SS, +3.1 ps TT, -3.0 ps FF (four operand inputs; flat timing -3.0 ps FF); trial run stc_core-19: +1.6 ps FF in the flow's timing, sign-off passes hold, flat timing +9.1 ps SS and +1.4 ps FF; release-1.1: +6.8 ps SS, +4.7 ps FF, flat +0.1 ps FF | release-1.3, release-1.2, stc_core-19, release-1.1, sign-off and `make check-flat-timing` |
| tile timing views | within 5 ps of flat timing at the tile pins (the bound of `make check-views-timing`) | 4.5 ps SS, 3.3 ps FF on the release-1.2 top, the first built against them; 69.6 and 38.1 ps with those of `write_timing_model` alone (release-1.1) | `make check-views-timing` in the release-1.2 clone |
| AXI4-Lite clock | 600 MHz, synchronous, balanced to `clk` | `aclk` registers 9.6 ps after the `clk` registers' mean at SS (607.2 against 597.6 ps), flow timing on extracted parasitics; 74 ps in run stc_core-04 | stc_core-15 |
| throughput | 1,024 dense MACs per cycle | 1,024 (`FIGURE dense_macs_per_cycle`) | bench run `test=workload` |
| skew | 100 ps across the hierarchy | tile 36.7 ps (stc_tile-06; 20.2 ps in stc_tile-04); across both levels 46.9 ps SS, 41.1 ps FF (release-1.3; 32.6 and 32.7 ps in release-1.2), over the register pairs that a path joins, at nominal latency | stc_tile-06, `make check-flat-timing`; release-1.3 |
| neighbour tile clock pins | 15 ps at FF | 2.4 ps at FF (release-1.3; 3.4 ps in release-1.2, 55.0 ps in run stc_core-04) | `make check-flat-timing`; release-1.3 |
| hold buffers | under 8% of cell area | tile 1.72% (stc_tile-06); top 8.26%, over the limit (release-1.3; 6.55% in release-1.2, 7.48% in release-1.1) | `make check-cells-routed`; release-1.3 |
| SLVT share | at most 28% of cells | tile 23.1% (stc_tile-06), top 5.2% (release-1.3; 5.4% in release-1.2) | `make check-cells-routed`; release-1.3 |
| scan chains | tile at most 62, top at most 250 | tile 32 chains of 51 to 52; top 169 chains, the longest 235, all shifted on the routed netlists | `make check-scan-tile` on stc_tile-06, `make check-scan-core` on stc_core-15 and release-1.0 |
| clock gating | accumulators and drain | 6 gates per tile (4 accumulators, shadows, drain register); all 459 flip-flops of those registers behind a gate | stc_tile-06, `make check-cells-routed` |
| tile floorplan | square, 54% utilization | 72.36 um square, 54.9% routed | stc_tile-06, `make check-floorplan-tile-routed` |
| top floorplan | square, channels at most 10 um | 394.47 um square, 9.99 um channels (check passes on run stc_core-15); 59.5% utilization routed | stc_core-15, `make check-floorplan-core-routed`; release-1.1 |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.22% (stc_tile-06), top 1.48% at 16 um bumps 40 um apart (stc_core-15); both 1.01% VDD, 1.73% VSS in release-1.3 | sign-off, `make check-ir-sum`; release-1.3 |
| placed cells | about 402,000 | 16 x 21,532 + 57,770 = 402,282 | stc_tile-06, stc_core-15 (sign-off) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; top 29 of 30 and 18 of 20, tile 30 of 30 and 20 of 20 | sign-off function checks at commit 6bd9b62 |

The bench's sign-off runs at both levels pass on the RTL. The release-1.1 run (runs/release-1.1.rst) gives the same sign-off and own-check figures as below on the layouts of run stc_core-17, with flat hold +6.8 ps at SS and +0.1 ps at FF. In the release-1.0 run the tile passes every check of the sign-off command, gate-level simulation, equivalence and LVS included, and the top passes all 29 of its checks: setup and hold at every corner, electrical (no slew pin over the limit), DRC, LVS, routing, clocks (clock slew 48.7 ps at TT against 60, port skew 33.7 ps against 41.7), IR drop, power, gate-level simulation, equivalence and the record against runs/signoff.csv. Run stc_core-15's own sign-off run had failed only on the pending row of run stc_core-12's slew pin, which no longer failed and was removed before the release. DRC ran on the windows that the command samples: 36 of the tile's 64 and 320 of the top's 1,600, so part of each layout was not checked by DRC. The surviving mutants are equivalent at the ports within the interface's reset rules (doc/design_review.rst). The project's own checks ran on the release's routed layouts: routed floorplan and utilization of both levels, cell shares, scan shift through all 169 chains of the top, the four-state reset simulation and the IR sum (0.94% VDD, 1.70% VSS) pass; flat timing passes at FF (setup +179.5 ps, hold +0.2 ps on paths into tile (0,0), which missed by 2.3 ps in run stc_core-12) and misses hold at SS by 0.5 ps on the input path `op_act[336]`, for the difference of port-budget reference given above (a hold buffer beside the register in run stc_core-16 rerouted the input net shorter and made it -6.4 ps at FF; the buffers at the ports of run stc_core-17 left the net's wires alone, and flat hold there passes at +6.8 ps at SS and +0.1 ps at FF); the skew across both levels passes (34.9 ps at SS, 41.5 ps at FF, measured over the register pairs that a path joins); the neighbouring tile clock pins pass (2.4 ps at FF); hold buffers take 7.48% of the cell area against 8%. On the hand-off views, `make check-views-lef` passes; `make check-views-timing` failed with the views of `write_timing_model` (69.6 ps at SS, 38.1 ps at FF) and passes with those of run stc_tile-05 on run stc_core-17's layouts (4.5 and 3.3 ps); the third ECO round no longer adds the 4 ps of hold uncertainty at the tiles' inputs that was set for the old views' error.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_cases.py` |
| `tests/unit/`, `tests/xprop/`, `tests/scan/` | unit testbenches and the benches of the own checks |
| `constraints/` | SDC by level, clock, interface and mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts of each level |
| `scripts/` | stage runner, own checks, layout pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | the run table, run records and pictures |

## Tools

The flow uses the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus Verilog and Python 3 (standard library only). Sign-off is the installed `signoff` command, which the project needs and does not contain.

## Use

`make ci` is the test command. It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through global placement, `signoff run --early` on the placed tile and on the synthesized top, the floorplan and scan checks (each also on a spoiled input, where it must fail), the four-state reset simulation and the cell-share check. It takes about 15 to 20 minutes.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the tile and then on the top, and then the project's own checks on the routed layouts: routed utilization and floorplan, cell shares, scan shift through every chain of the top, the four-state reset simulation, flat timing with the skew across both levels, and the IR sum, and `make report-eco-moved` compares the untouched nets' extracted capacitance before and after each ECO round. Every step runs even after another fails, and the command fails at the end if a sign-off run or an own check failed. `SIGNOFF_CORES` sets the sign-off command's threads (6 by default; the release ran 12). From a clean clone at commit b1b0dc5 it took 279 minutes on this machine's 15 cores, beside other work (the tile 13, the top's base layout 67, its three ECO rounds 46, 47 and 38, the sign-off runs and own checks 68), and exited 0; at commit c820bc9 it had taken 264 (the tile 16, the top's base layout 80, its three ECO rounds 48, 42 and 28, the two sign-off runs 4 and 26, the own checks 20); the recipe of that commit ended with status 0 in spite of the flat-timing failure, since it judged only the two sign-off verdicts, and has been changed since. `make handoff` collects the views for integration (doc/integration.rst), and `make check-views-lef` and `make check-views-timing` hold them against the routed layouts.

Other targets: `make stc_tile-final-views`, `make stc_core-place`, `make stc_core-final`. A stage runs again when the content of its inputs changes, so `build/` may be kept between checkouts.
