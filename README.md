# Dazhou-STC

Dazhou-STC is one 2:4 structured-sparse FP8 matrix core of a training accelerator. It computes an 8x8 FP32 block C = W x A over a reduction depth of 256 to 4,096, with compressed OCP E4M3 weights (two nonzeros in every group of four, 2-bit indices) and dense E4M3 activations, exact 50-bit accumulation and one FP32 rounding. A pruning unit turns dense 4x4 weight blocks into transposable 2:4 form. The core is built in ASAP7 at 1.2 GHz as 16 copies of the hardened tile `stc_tile` in a 4x4 array under the control top `stc_core`, which holds the AXI4-Lite registers, sequencer, skew registers, converters and the pruning unit.

![stc_core routed, after the ECO](runs/pictures/stc_core-21-eco4.png)

The picture shows the routed top of run stc_core-21 (runs/stc_core-21-tile-06.rst) after its fourth ECO round, 394.74 um square. Its colours:

- the 16 tiles;
- the weight skew registers in the west band (red);
- the activation skew registers in the north band (orange);
- the pruning unit in the south-west (yellow);
- the sequencer, AXI slave and event counters in the middle of the north edge (green, cyan, blue);
- the result stage in the east band (violet);
- the hold buffers (pink), most of them along the west edge behind the operand pins.

**Status: both levels give SIGNOFF PASS in run stc_core-21** (runs/stc_core-21-tile-06.rst), built at commit d2e7b5e in a working build, not from a clean clone.

- The tile is that of run stc_tile-06 (runs/stc_tile-06-drain-gate.rst): its drain register is clock gated, its hop port budgets add up to the tile-to-tile hop in both modes, and it is 72.36 um square on a fixed core of 260 rows.
- The top was built against that tile's views, from synthesis through its four ECO rounds. Sign-off reads setup +10.2 ps at SS, hold +10.9 ps at SS and +5.0 ps at FF, no pin over the slew or capacitance limits (the worst data pin 298.6 ps against 320 ps at SS) and a worst register clock slew of 49.1 ps against 60 ps at TT. DRC, LVS, IR drop and the rest pass. Its first sign-off run failed only the record of its wire length, 638,430 um against the 658,461 um recorded from the earlier layout, 3.0% shorter where the record allows 2%; the run that wrote the new record passed every check.
- The own checks on the routed layouts pass: floorplans and utilization, cell shares (hold buffers 7.66% of the top's cell area, SLVT 4.73%), the tile's gated flip-flops, scan shift through all 169 chains of the top, the four-state reset simulation, the IR sum (0.92% VDD, 1.58% VSS), and flat timing of both levels (hold +9.8 ps at SS and +3.4 ps at FF, skew across both levels 56.0 and 50.8 ps, neighbouring tile clock pins 2.9 ps at FF).
- The hand-off views hold against the routed layouts: `make check-views-lef` passes (all 6,036 exit pins of the 24 neighbouring tile pairs face their entry pins), and `make check-views-timing` finds the tile's Liberty views within 2.8 ps of flat timing at SS and 1.9 ps at FF at every tile pin, against its 5 ps bound.

The last clean-checkout run is release-1.3 (runs/release-1.3.rst, commit 508048c), built with the earlier tile. Its top gave SIGNOFF FAIL on one data slew pin, two register clock pins and the record of its cell area, and its hold buffers took 8.26% of the top's cell area. The fourth ECO round and the buffers at lone registers' clock pins answer the pins, and ran in full for the first time in run stc_core-21. No clean-clone run of the present commit has been made.

The RTL is frozen at commit 5836f45 but for the tile's drain-register clock gate (commit 6bd9b62). Figures below come from the runs named.

The top's clock is a fixed H-tree to the 16 tile pins with four band taps (doc/plan.rst, Floorplan), built in run stc_core-06; since run stc_core-08 each tile pin has a final driver of its own, the pruning path's registers share the south band's tap, and the bands are balanced to the routed tile's own insertion delay. The routed ECO has four rounds. The first (flow/stc_core/eco.tcl) balances the band trees leaf by leaf on the extracted parasitics, splits the leaves whose clock slew is high, and repairs slew, setup and hold. The second (flow/stc_core/eco_data.tcl) changes no clock net: on the first round's extracted layout it removes the input ports' surplus hold buffers, read from their extracted delays (flow/stc_core/input_trim.tcl), and repairs the data paths again. The third (flow/stc_core/eco_last.tcl) repairs what the second round's route left: setup by threshold-voltage swaps alone, timed on the extracted wires after each pass, then the clock pins of registers alone at the end of a long clock wire, slew and hold. The fourth runs the same script on the third round's extracted layout, since each round's route still moves some untouched nets beside its new cells. Each round routes the top again, but every net that it did not touch keeps its global-route guides and every untouched clock net its wires (flow/stc_core/eco_close.tcl); the third round keeps the wires of every untouched net, and a cell that changed flavour only leaves its nets untouched, since the flavours share their layout. In run stc_core-09, which routed every net from new guides, untouched paths moved by up to 35 ps; in run stc_core-11, 1,230 of 64,280 untouched nets changed capacitance by more than 0.5 fF in the second round, at most by 13.2 fF; in run stc_core-15's third round, 39 of 65,636, and in run stc_core-21's third and fourth rounds 62 of 65,389 and 0 of 65,468 (`make report-eco-moved`). Its setup slack after routing, +11.0 ps, is the one that its last pass read (+10.9 ps); runs stc_core-12 to -14, which let the repair resize cells and swap pins, came out at +1.7, -25.1 and -31.9 ps on the same path.

## Targets and results

| Target | Specification | Measured | Run or check |
|---|---|---|---|
| core clock, tile | 1.2 GHz (833 ps), setup at SS | +17.3 ps routed, extracted | stc_tile-06, sign-off |
| core clock, top | 1.2 GHz, setup at SS | +10.2 ps after the fourth ECO round, in the pruning unit | stc_core-21, sign-off |
| hold, tile | SS and FF | +11.1 ps SS, +7.7 ps FF (at `scan_out[23]`, which must hold for 40 ps after the edge) | stc_tile-06, sign-off |
| hold, top | SS and FF | sign-off +10.9 ps SS, +7.7 ps TT, +5.0 ps FF; flat timing of both levels +9.8 ps SS, +3.4 ps FF | stc_core-21, sign-off and `make check-flat-timing` |
| tile timing views | within 5 ps of flat timing at the tile pins (the bound of `make check-views-timing`) | 2.8 ps SS, 1.9 ps FF, on the top built against them | `make check-views-timing`, stc_core-21 |
| AXI4-Lite clock | 600 MHz, synchronous, balanced to `clk` | `aclk` registers' mean clock arrival 16.3 ps after that of the `clk` registers at SS (571.3 against 555.0 ps) | stc_core-21, sign-off |
| throughput | 1,024 dense MACs per cycle | 1,024 (`FIGURE dense_macs_per_cycle`) | bench run `test=workload` |
| skew | 100 ps across the hierarchy | tile 36.7 ps (stc_tile-06); across both levels 56.0 ps SS, 50.8 ps FF (stc_core-21), over the register pairs that a path joins, at nominal latency | stc_tile-06, `make check-flat-timing` |
| neighbour tile clock pins | 15 ps at FF | 2.9 ps at FF (3.1 ps at SS) | `make check-flat-timing`, stc_core-21 |
| hold buffers | under 8% of cell area | tile 1.72% (stc_tile-06); top 7.66%, 8,257 buffers (stc_core-21) | `make check-cells-routed` |
| SLVT share | at most 28% of cells | tile 23.1% (stc_tile-06), top 4.73% (stc_core-21) | `make check-cells-routed` |
| scan chains | tile at most 62, top at most 250 | tile 32 chains of 51 to 52; top 169 chains of 107 to 235, all shifted on the routed netlists | `make check-scan-tile` on stc_tile-06, `make check-scan-core` on stc_core-21 |
| clock gating | accumulators and drain | 6 gates per tile (4 accumulators, shadows, drain register); all 459 flip-flops of those registers behind a gate | stc_tile-06, `make check-cells-routed` |
| tile floorplan | square, 54% utilization | 72.36 um square, 54.9% routed | stc_tile-06, `make check-floorplan-tile-routed` |
| top floorplan | square, channels at most 10 um | 394.74 um square, 9.72 um channels; 59.8% utilization routed | stc_core-21, `make check-floorplan-core-routed` |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.22% (stc_tile-06), top 1.36% VSS and 0.73% VDD at 16 um bumps 40 um apart; both 0.92% VDD, 1.58% VSS (stc_core-21) | sign-off, `make check-ir-sum` |
| placed cells | about 402,000 | 16 x 21,532 + 57,229 = 401,741 | stc_tile-06, stc_core-21 (sign-off) |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; top 29 of 30 and 18 of 20, tile 30 of 30 and 20 of 20 | sign-off function checks, stc_core-21 |

The bench's sign-off runs at both levels pass on the RTL. In run stc_core-21 the sign-off command's DRC ran on the windows that it samples, 36 of the tile's 64 and 320 of the top's 1,600, so part of each layout was not checked by DRC. The surviving mutants (one of 30 at the top, and two of its 20 control mutants: reset-copy and tile reset registers stuck at 1) are equivalent at the ports within the interface's reset rules (doc/design_review.rst). The third ECO round's detailed route ended with 132 violations after a DRT-1231 retry and the flow went on; the fourth round's route cleared them (0 in its report, and sign-off's routing and DRC checks pass), but a round whose route ends with violations does not stop the flow.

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

`make ci` is the test command. It runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile's flow through global placement, `signoff run --early` on the placed tile and on the synthesized top, the floorplan and scan checks (each also on a spoiled input, where it must fail), the four-state reset simulation and the cell-share check. It takes about 20 to 25 minutes (23 minutes on a clean clone of the commit that added the case `nan`). The model's own tests (`cd model && python3 -m unittest test_stc_model`, about 35 seconds) are not part of it: they check the reference model, that the committed cases are the generator's output, and that the case `nan` shows every one-position change to a tile's NaN flags, and run only by hand.

`make signoff` rebuilds both levels to GDS, runs `signoff run` on the tile and then on the top, and then the project's own checks on the routed layouts: routed utilization and floorplan, cell shares, scan shift through every chain of the top, the four-state reset simulation, flat timing with the skew across both levels, and the IR sum, and `make report-eco-moved` compares the untouched nets' extracted capacitance before and after each ECO round. Every step runs even after another fails, and the command fails at the end if a sign-off run or an own check failed. `SIGNOFF_CORES` sets the sign-off command's threads (6 by default; the release ran 12). From a clean clone at commit b1b0dc5 it took 279 minutes on this machine's 15 cores, beside other work (the tile 13, the top's base layout 67, its three ECO rounds 46, 47 and 38, the sign-off runs and own checks 68), and exited 0; at commit c820bc9 it had taken 264 (the tile 16, the top's base layout 80, its three ECO rounds 48, 42 and 28, the two sign-off runs 4 and 26, the own checks 20); the recipe of that commit ended with status 0 in spite of the flat-timing failure, since it judged only the two sign-off verdicts, and has been changed since. `make handoff` collects the views for integration (doc/integration.rst), and `make check-views-lef` and `make check-views-timing` hold them against the routed layouts.

Other targets: `make stc_tile-final-views`, `make stc_core-place`, `make stc_core-final`. A stage runs again when the content of its inputs changes, so `build/` may be kept between checkouts.
