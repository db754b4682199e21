# Dazhou-STC

Dazhou-STC is one 2:4 structured-sparse FP8 matrix core of a training accelerator. It computes an 8x8 FP32 block C = W x A over a reduction depth of 256 to 4,096, with compressed OCP E4M3 weights (two nonzeros in every group of four, 2-bit indices) and dense E4M3 activations, exact 50-bit accumulation and one FP32 rounding. A pruning unit turns dense 4x4 weight blocks into transposable 2:4 form. The core is built in ASAP7 at 1.2 GHz as 16 copies of the hardened tile `stc_tile` in a 4x4 array under the control top `stc_core`, which holds the AXI4-Lite registers, sequencer, skew registers, converters and the pruning unit.

![stc_core routed, after the ECO](runs/pictures/stc_core-04-route.png)

The picture is the routed top of run stc_core-04 after its ECO (394.47 um square): the 16 tiles, the weight skew registers in the west band (red), the activation skew registers in the north band (orange), the pruning unit in the south-west (yellow), the sequencer, AXI slave and event counters in the middle of the north edge (green, cyan, blue), the result stage in the east band (violet), and the hold buffers (pink), most of them along the west edge behind the operand pins.

**Status: not signed off.** The tile `stc_tile` gives SIGNOFF PASS on its routed layout (run stc_tile-04). The top `stc_core` is routed to GDS with no router violation and has had its whole sign-off run (run stc_core-04, after one routed ECO): it misses 1.2 GHz at SS by 57 ps, hold by a few ps at FF, the clock skew across both levels and the neighbour tile clock-pin skew, and passes DRC on the sampled windows, LVS, IR drop, power, equivalence and the function checks. Every open item is listed in `signoff/pending` with its figure. The RTL is frozen at commit 5836f45. Figures below come from the runs named.

The flow at this commit differs from the one that made run stc_core-04 (commit 477edbe): the top's clock is a fixed H-tree to the 16 tile pins with four band taps (doc/plan.rst, Floorplan). Run stc_core-06 took that flow through detailed routing and extraction, and its routed layout had a sign-off run before any ECO (`signoff run signoff/stc_core.toml -D layout=base`). The tile pins lie within 7.1 ps there, but the band trees came out 18 to 56 ps before the tiles' registers, so hold misses by 19.6 ps at FF and setup by 16.0 ps at SS. The ECO that delays the band taps on the extracted parasitics did not finish routing (run stc_core-06), so the sign-off figures of the ECO'd layout below are still run stc_core-04's, and the figures of run stc_core-06 are those of its layout before the ECO. On that layout the ECO stops in detailed routing with DRT-1231 on an untouched pin, so in `make signoff` from a clean checkout the top's ECO stage currently fails, and with it the top's sign-off run and the checks of the routed top. The H-tree already closes the neighbour tile clock pins (3.5 ps at FF) and tile-to-tile hold.

## Targets and results

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| core clock, tile | 1.2 GHz (833 ps), setup at SS | +4.5 ps routed, extracted | stc_tile-04, sign-off |
| core clock, top | 1.2 GHz, setup at SS | -57.0 ps after the routed ECO (220 endpoints; open); -16.0 ps functional and -24.3 ps on `scan_out[144]` routed before the ECO in run stc_core-06 (open) | stc_core-04, stc_core-06, sign-off |
| hold, tile | SS and FF | +12.2 ps SS, +7.8 ps FF | stc_tile-04, sign-off |
| hold, top | SS and FF | -4.2 ps SS, -14.1 ps FF after the routed ECO (open); -9.4 ps SS, -19.6 ps FF before the ECO in run stc_core-06 (open) | stc_core-04, stc_core-06, sign-off |
| AXI4-Lite clock | 600 MHz, synchronous, balanced to `clk` | `aclk` registers 74 ps after the `clk` registers at SS (stc_core-04, sign-off); 45.4 ps after them in run stc_core-06, flow timing on extracted parasitics (open) | stc_core-04, stc_core-06 |
| throughput | 1,024 dense MACs per cycle | 1,024 (`FIGURE dense_macs_per_cycle`) | bench run `test=workload` |
| skew | 100 ps across the hierarchy | tile 20.2 ps; across both levels 184.1 ps SS, 112.7 ps FF after the ECO of run stc_core-04, 168.1 ps SS, 114.3 ps FF before the ECO of run stc_core-06 (open) | stc_tile-04, `make check-flat-timing` on stc_core-04 and stc_core-06 |
| neighbour tile clock pins | 15 ps at FF | 3.5 ps at FF (run stc_core-06, before its ECO; 55.0 ps in run stc_core-04) | `make check-flat-timing` on stc_core-06 |
| hold buffers | under 8% of cell area | tile 1.81%; top 7.83% | `make check-cells-routed` on stc_tile-04, stc_core-04 |
| SLVT share | at most 28% of cells | tile 23.1%, top 3.8% | `make check-cells-routed` on stc_tile-04, stc_core-04 |
| scan chains | tile at most 62, top at most 250 | tile 32 chains of 51 to 52; top 169 chains, the longest 235, all shifted on the routed netlists | `make check-scan-tile`, `make check-scan-core` on stc_core-04 |
| clock gating | accumulators and drain | 6 gates per tile (accumulators, shadows) | stc_tile-01 |
| tile floorplan | square, 54% utilization | 72.09 um square, 54.3% routed | stc_tile-04, `make check-floorplan-tile-routed` |
| top floorplan | square, channels at most 10 um | 394.47 um square, 9.99 um channels, 59.5% utilization routed | stc_core-04, `make check-floorplan-core-routed` |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.22%, top 1.39% at 16 um bumps 40 um apart; both 0.95% VDD, 1.61% VSS | stc_tile-04, stc_core-04, sign-off, `make check-ir-sum` |
| placed cells | about 402,000 | 16 x 20,919 + 57,756 = 392,460 | stc_tile-04, stc_core-04 |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; top 29 of 30 and 18 of 20, tile 30 of 30 and 19 of 20 | sign-off function checks |

The bench's sign-off runs at both levels pass on the RTL. The tile passes every check of the sign-off command, gate-level simulation, equivalence and LVS included. The top's sign-off run (run stc_core-04, after its routed ECO) ends SIGNOFF OPEN: 27 checks pass, DRC, LVS, routing, IR drop, power, gate-level simulation, equivalence and the record among them, and slack, clocks and electrical are open, each failing item listed in `signoff/pending` with its figure. DRC ran on the windows that the command samples: 36 of the tile's 64 and 320 of the top's 1,600, so part of each layout was not checked by DRC. The surviving mutants are equivalent at the ports within the interface's reset rules (doc/design_review.rst). The project's own cross-level checks ran on the routed layouts: the IR sum passes, flat timing and the skew across both levels miss (`signoff/pending`).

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

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the tile and then on the top, and then the project's own checks on the routed layouts: routed utilization and floorplan, cell shares, scan shift through every chain of the top, flat timing with the skew across both levels, and the IR sum. It takes hours. `make handoff` collects the views for integration (doc/integration.rst), and `make check-views-lef` and `make check-views-timing` hold them against the routed layouts.

Other targets: `make stc_tile-final-views`, `make stc_core-place`, `make stc_core-final`. A stage runs again when the content of its inputs changes, so `build/` may be kept between checkouts.
