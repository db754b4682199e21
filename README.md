# Dazhou-STC

Dazhou-STC is one 2:4 structured-sparse FP8 matrix core of a training accelerator. It computes an 8x8 FP32 block C = W x A over a reduction depth of 256 to 4,096, with compressed OCP E4M3 weights (two nonzeros in every group of four, 2-bit indices) and dense E4M3 activations, exact 50-bit accumulation and one FP32 rounding. A pruning unit turns dense 4x4 weight blocks into transposable 2:4 form. The core is built in ASAP7 at 1.2 GHz as 16 copies of the hardened tile `stc_tile` in a 4x4 array under the control top `stc_core`, which holds the AXI4-Lite registers, sequencer, skew registers, converters and the pruning unit.

![stc_core routed, after the ECO](runs/pictures/stc_core-12-eco.png)

The picture is the routed top of run stc_core-12 after its three ECO rounds (394.47 um square): the 16 tiles, the weight skew registers in the west band (red), the activation skew registers in the north band (orange), the pruning unit in the south-west (yellow), the sequencer, AXI slave and event counters in the middle of the north edge (green, cyan, blue), the result stage in the east band (violet), and the hold buffers (pink), most of them along the west edge behind the operand pins.

**Status: not signed off.** The tile `stc_tile` gives SIGNOFF PASS on its routed layout (run stc_tile-04). The top `stc_core` is routed to GDS with no router violation and has had its whole sign-off run (run stc_core-12, after the third round of its routed ECO, with this commit's flow): SIGNOFF FAIL. Setup and hold pass at every corner (setup +1.7 ps at SS; hold +6.9 ps at SS, +8.6 ps at TT, +3.1 ps at FF). One pin, `u_operand_skew.act_q[527]/D`, is 2.2 ps over the 320 ps slew limit at SS. The other failures of that run were of the project's own bookkeeping: pending rows for setup and hold that named misses no longer there (removed since), and the record check against runs/signoff.csv, which held run stc_core-09's slacks and is renewed from run stc_core-12; a sign-off run after both changes was not made. DRC on the sampled windows, LVS, IR drop, power, equivalence, gate-level simulation, clock slew and port skew pass. Of the project's own checks, flat timing of both levels misses hold at FF by 2.3 ps on weight paths into tile (0,0), which the sign-off, timing the tiles through their Liberty views, reads as passing; all others pass. Every open item is listed in `signoff/pending` with its figure and cause. The RTL is frozen at commit 5836f45. Figures below come from the runs named.

The top's clock is a fixed H-tree to the 16 tile pins with four band taps (doc/plan.rst, Floorplan), built in run stc_core-06; since run stc_core-08 each tile pin has a final driver of its own, the pruning path's registers share the south band's tap, and the bands are balanced to the routed tile's own insertion delay. The routed ECO has three rounds. The first (flow/stc_core/eco.tcl) balances the band trees leaf by leaf on the extracted parasitics, splits the leaves whose clock slew is high, and repairs slew, setup and hold. The second (flow/stc_core/eco_data.tcl) changes no clock net: on the first round's extracted layout it removes the input ports' surplus hold buffers, read from their extracted delays (flow/stc_core/input_trim.tcl), and repairs the data paths again. The third (flow/stc_core/eco_last.tcl) repairs what the second round's route left, on a few dozen cells. Each round routes the top again, but every net that it did not touch keeps its global-route guides and every untouched clock net its wires (flow/stc_core/eco_close.tcl): in run stc_core-09, which routed every net from new guides, untouched paths moved by up to 35 ps; in run stc_core-11, 1,230 of 64,280 untouched nets changed capacitance by more than 0.5 fF in the second round, at most by 13.2 fF (`make report-eco-moved`).

## Targets and results

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| core clock, tile | 1.2 GHz (833 ps), setup at SS | +4.5 ps routed, extracted | stc_tile-04, sign-off |
| core clock, top | 1.2 GHz, setup at SS | +1.7 ps after the third ECO round; -11.7 ps after the second (run stc_core-11), -21.7 ps in run stc_core-09 | stc_core-12, sign-off |
| hold, tile | SS and FF | +12.2 ps SS, +7.8 ps FF | stc_tile-04, sign-off |
| hold, top | SS and FF | +6.9 ps SS, +8.6 ps TT, +3.1 ps FF; flat timing of both levels -2.3 ps FF (weight paths into tile (0,0); open) | stc_core-12, sign-off and `make check-flat-timing` |
| AXI4-Lite clock | 600 MHz, synchronous, balanced to `clk` | `aclk` registers 9.7 ps after the `clk` registers' mean at SS (607.3 against 597.6 ps), flow timing on extracted parasitics; 74 ps in run stc_core-04 | stc_core-12 |
| throughput | 1,024 dense MACs per cycle | 1,024 (`FIGURE dense_macs_per_cycle`) | bench run `test=workload` |
| skew | 100 ps across the hierarchy | tile 20.2 ps; across both levels 36.0 ps SS, 41.4 ps FF, over the register pairs that a path joins, at nominal latency | stc_tile-04, `make check-flat-timing` on stc_core-12 |
| neighbour tile clock pins | 15 ps at FF | 2.4 ps at FF (55.0 ps in run stc_core-04) | `make check-flat-timing` on stc_core-12 |
| hold buffers | under 8% of cell area | tile 1.81%; top 7.35% | `make check-cells-routed` on stc_tile-04, stc_core-12 |
| SLVT share | at most 28% of cells | tile 23.1%, top 5.0% | `make check-cells-routed` on stc_tile-04, stc_core-12 |
| scan chains | tile at most 62, top at most 250 | tile 32 chains of 51 to 52; top 169 chains, the longest 235, all shifted on the routed netlists | `make check-scan-tile` on stc_tile-04, `make check-scan-core` on stc_core-12 |
| clock gating | accumulators and drain | 6 gates per tile (accumulators, shadows) | stc_tile-01 |
| tile floorplan | square, 54% utilization | 72.09 um square, 54.3% routed | stc_tile-04, `make check-floorplan-tile-routed` |
| top floorplan | square, channels at most 10 um | 394.47 um square, 9.99 um channels (check passes on run stc_core-12); 59.5% utilization routed in run stc_core-04 | stc_core-12, `make check-floorplan-core-routed` |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.22%, top 1.48% at 16 um bumps 40 um apart; both 0.94% VDD, 1.70% VSS | stc_tile-04, stc_core-12, sign-off, `make check-ir-sum` |
| placed cells | about 402,000 | 16 x 20,919 + 57,612 = 392,316 | stc_tile-04, stc_core-12 (sign-off) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; top 29 of 30 and 18 of 20, tile 30 of 30 and 19 of 20 | sign-off function checks |

The bench's sign-off runs at both levels pass on the RTL. The tile passes every check of the sign-off command, gate-level simulation, equivalence and LVS included. The top's sign-off run (run stc_core-12, after the third round of its routed ECO) ends SIGNOFF FAIL: 27 checks pass, DRC, LVS, routing, clocks (clock slew 48.7 ps at TT against 60, port skew 33.7 ps against 41.7), IR drop, power, gate-level simulation and equivalence among them. Setup and hold pass at every corner. Electrical is open on one slew pin (322.2 ps against 320). Slack failed only on two pending rows that named misses no longer there, and the record check on runs/signoff.csv, which held run stc_core-09's figures; both were put right after the run (rows removed, record renewed from it), and no sign-off run has been made since. Each open item is listed in `signoff/pending` with its figure. DRC ran on the windows that the command samples: 36 of the tile's 64 and 320 of the top's 1,600, so part of each layout was not checked by DRC. The surviving mutants are equivalent at the ports within the interface's reset rules (doc/design_review.rst). The project's own cross-level checks ran on the routed layouts of run stc_core-12: the IR sum passes (0.94% VDD, 1.70% VSS); flat timing passes at SS (setup +1.7 ps, hold +0.8 ps) and misses hold at FF by 2.3 ps on weight paths from the west band into tile (0,0), which the sign-off reads through the tile's Liberty views as passing (the views' error is the open item `views_timing`); the skew across both levels passes (36.0 ps at SS, 41.4 ps at FF, measured over the register pairs that a path joins); the neighbouring tile clock pins pass (2.4 ps at FF); hold buffers take 7.35% of the cell area against 8%; scan shift passes through all 169 chains.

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

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the tile and then on the top, and then the project's own checks on the routed layouts: routed utilization and floorplan, cell shares, scan shift through every chain of the top, flat timing with the skew across both levels, and the IR sum, and `make report-eco-moved` compares the untouched nets' extracted capacitance before and after each ECO round. It takes hours; each of the top's three ECO rounds routes the top again (54, 46 and 50 minutes with their final stages in runs stc_core-11 and -12). It has not been run from a clean clone at this commit: runs stc_core-11 and -12 ran the three rounds on run stc_core-08's routed base layout on a kept `build/`, and the stages before the ECO have not changed since. `make handoff` collects the views for integration (doc/integration.rst), and `make check-views-lef` and `make check-views-timing` hold them against the routed layouts.

Other targets: `make stc_tile-final-views`, `make stc_core-place`, `make stc_core-final`. A stage runs again when the content of its inputs changes, so `build/` may be kept between checkouts.
