# Chondrite-OFE

Chondrite-OFE is the epipolar optical-flow engine of an automotive camera SoC. It takes one pixel per cycle from the gather unit on a 900-bit valid/ready bus, computes the Hamming costs of 24 candidates along the pixel's epipolar line, aggregates them semi-globally along three paths (left, upper and upper-right), picks the best candidate with a subpixel fit, converts it to a flow vector, and falls back to the best local match where the result is not unique. Four camera streams interleave cycle by cycle. A 32-bit AHB-Lite slave on the 400 MHz fabric clock holds the per-stream penalties and thresholds. The block `chondrite_ofe` is closed flat on ASAP7 with M8 and M9 removed, at 1.0 GHz at SS (0.63 V, 100 C), with eight SRAM macros at `NUM_PATHS` = 3.

<img src="runs/08_routed.png" width="420" alt="routed chondrite_ofe, one colour a unit">

The block is **not signed off**. A full `make signoff` from a clean checkout (run 08, commit 4d2259b) routes it with no DRC marker and meets setup and hold in both modes at SS, TT and FF, and `signoff run` ends SIGNOFF OPEN: 27 checks pass, and two fail and stand in `signoff/pending`, the clock-pin slew at TT on the left path's gated state flops (119 ps on 60 pins against 60 ps, from tree buffers placed about 30 um from their sinks) and the slew at six scan inputs of the input register (0.475 ns against 0.32 ns, from unrepaired 350 um nets out of the `scan_in` port buffers). Their fixes are known but not yet built.

## RTL freeze

The RTL is frozen at commit 3fe9777 (`rtl/`, `tb/`, `model/` and `design.json` are unchanged since). The outline was fixed from it at 50% starting utilization (cells, taps and macros over the core, 3:2): core 232.470 x 154.980 um, die 236.790 x 159.300 um, 37,720.6 um2. From here on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | func +6.8 ps, shift +141 ps; TNS 0 | run 08, 4d2259b |
| hold at SS and FF (and TT), 8 ps uncertainty | slack >= 0 | func +14.5 / +0.4 / +9.8 ps, shift +0.2 / +0.4 / +9.8 ps (SS / FF / TT); TNS 0 | run 08, 4d2259b |
| throughput, four streams | 1.0 pixel per cycle | 1.0 (`FIGURE sustained_pixels_per_cycle`) | run 08, 4d2259b |
| starting utilization | 50% | 49.9% at the floorplan (54.1% after the tree, repair and fill's neighbours) | run 08, 4d2259b |
| SLVT share | at most 32% of cells | 1.9% of 76,688 | run 08, 4d2259b |
| placed instances | about 50,000 (estimate) | 76,688 placed cells and 8 macros at `NUM_PATHS` = 3 (63,186 cells after synthesis) | run 08, 4d2259b |
| port budgets, uncertainty, derates | the specification's | `sdc`, `constrained` and `exceptions` pass; port registers within 28.8 ps of the mean | run 08, 4d2259b |
| reduced stack | no M8, M9, V7, V8, V9 | derived LEF, layer map and RC data pass the stack check; DRC and LVS pass on it | run 08, 4d2259b |
| power straps on M6 and M7 | at most 25% of tracks | 17.2% on M6, 15.6% on M7 | run 08, 4d2259b |
| no shape on M8, M9 or their vias | none | none in the GDS | run 08, 4d2259b |
| static IR drop | 3% per rail | 1.13% (7.94 mV at TT, 85.0 mW on the workload) | run 08, 4d2259b |
| DRC, LVS, routing | clean | 0 router markers, DRC clean on 77 of 384 windows, LVS by wire trace | run 08, 4d2259b |
| clock tree (own targets) | insertion <= 400 ps, skew <= 100 ps at SS | clk 359.8 ps and 60.6 ps, hclk 197.9 ps and 26.1 ps | run 08, 4d2259b |
| clock-pin slew at TT | at most 60 ps | **119.0 ps on 60 pins** (open) | run 08, 4d2259b |
| slew, capacitance, fanout | Liberty's | **six scan inputs at up to 0.475 ns** (open) | run 08, 4d2259b |
| full sign-off | SIGNOFF PASS | SIGNOFF OPEN, two open items | run 08, 4d2259b |

Runs are recorded in `runs/`, with a table in `runs/index.rst`. Open items stand in `signoff/pending`.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/chondrite_ofe.toml` signs the block off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU make and tclsh, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing from the kit is copied into the repository: the build makes its own reduced copies under `build/`.

Sign-off does not trace scan chains or measure the targets below, so the project's own scripts do: scan shift through every chain (`make check-scan-shift`), the four-state reset simulation (`make check-reset-x`), strap share on M6 and M7, shapes on M8, M9 and their vias, SLVT share, starting utilization, clock insertion and skew (`make check-layout`), and the floorplan, scan and feed-point targets in CI. Each has a `-selftest` target that runs it on a broken copy and expects it to fail.

## Test command

```
bash .ci/run
```

It runs `make ci`: the bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation and its broken copy, the reduced-stack check and its self-test, the flow through global placement, the floorplan and scan check on the placed database and on a broken copy, the feed points against the floorplan's, and `signoff run --early` on the placed database. It takes about 11 minutes and ends with a line `N passed, N failed`.

`make signoff` builds every stage to GDS and the hand-off views, runs the full `signoff run` and then the own scripts with their self-tests. Its last run took about 86 minutes at eight threads (run 08).

## Building

| command | result |
|---|---|
| `make stack` | technology LEF, layer map and RC data without M8, M9 and their vias |
| `make synth` | `build/flow/synth/chondrite_ofe.v` and cell counts by unit |
| `make floorplan` | frozen outline, macros, pins, taps, power grid, scan flops, feed points |
| `make global_place` | global placement and scan stitching |
| `make place` | port buffers, detailed placement and repair at SS and FF |
| `make cts`, `make global_route` | clock trees with port-register balancing and repair in both modes, global route |
| `make detail_route`, `make eco` | detailed route on M2 to M7, then repair on the routed database with extracted parasitics |
| `make final`, `make gds`, `make views` | fill, GDS, and the hand-off views (abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make power-sources` | copies the floorplan's feed points into `signoff/chondrite_ofe.power.toml` |

Each stage writes a database under `build/flow/STAGE/` and runs again only when the content of its inputs changes. `build/` may be a link to a cache folder. OpenROAD runs at eight threads throughout, since detailed routing repeats exactly only at a fixed thread count.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ofe_pkg.sv` holds `NUM_PATHS` and the sizes |
| `model/` | reference model, bit-exact to the interface specification |
| `tb/` | self-checking top-level bench with twelve runs, and the macros' behavioural models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks, their broken inputs and the layout picture |
| `tests/cases/` | benches and cell models of the own checks |
| `signoff/` | sign-off configuration, the specification's limits, the feed points and the open items |
| `doc/` | implementation plan, interface specification, design review, integration notes |
| `runs/` | run table, records and `signoff.csv` |
