# Chondrite-OFE

Chondrite-OFE is the epipolar optical-flow engine of an automotive camera SoC. It takes one pixel per cycle from the gather unit on a 900-bit valid/ready bus, computes the Hamming costs of 24 candidates along the pixel's epipolar line, aggregates them semi-globally along three paths (left, upper and upper-right), picks the best candidate with a subpixel fit, converts it to a flow vector, and falls back to the best local match where the result is not unique. Four camera streams interleave cycle by cycle. A 32-bit AHB-Lite slave on the 400 MHz fabric clock holds the per-stream penalties and thresholds. The block `chondrite_ofe` is closed flat on ASAP7 with M8 and M9 removed, at 1.0 GHz at SS (0.63 V, 100 C), with eight SRAM macros at `NUM_PATHS` = 3.

<img src="runs/11_routed.png" width="420" alt="routed chondrite_ofe on the three-path floorplan, one colour a unit">

The block is **not signed off**, and release 1.0 is not made. The latest full `make signoff` (run 11, commit 3df05fa, resumed from its repair stage) builds the three-path floorplan of the plan, routes with no DRC marker, meets the clock-pin slew (37.4 ps at TT against 60) and the scan-input slew that run 08 missed, and passes every own script, but `signoff run` ends SIGNOFF FAIL on three items that stand in `signoff/pending`: setup at SS (-35.1 ps on 217 endpoints, all input and short paths that the repair stage's hold buffers lengthened), nine pins in `u_select` at 0.381 ns against Liberty's 0.32 ns, and the sign-off record, which still holds run 08's figures. A last functional repair pass (`make recheck`) is committed and has not run yet.

## RTL freeze

The RTL is frozen at commit 3fe9777 (`rtl/`, `tb/`, `model/` and `design.json` are unchanged since). The outline was fixed from it at 50% starting utilization (cells, taps and macros over the core, 3:2): core 232.470 x 154.980 um, die 236.790 x 159.300 um, 37,720.6 um2. From here on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | **func -35.1 ps, 217 endpoints, TNS -3.77 ns** (open); shift +99.3 ps | run 11, 3df05fa |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | func +15.7 / +11.9 / +5.0 ps, shift +5.9 / +9.3 / +5.0 ps | run 11, 3df05fa |
| throughput, four streams | 1.0 pixel per cycle | 1.0 | run 11, 3df05fa |
| starting utilization | 50% | 49.8% | run 11, 3df05fa |
| die area (frozen outline) | 37,720 to 37,721 um2 | 37,720.6 um2 | run 11, 3df05fa |
| SLVT share | at most 32% of cells | 4.3% of 72,666 | run 11, 3df05fa |
| placed instances | about 77,000 (planned) | 72,666 cells and 8 macros (63,186 after synthesis, 4,970 hold cells) | run 11, 3df05fa |
| power straps on M6 and M7 | at most 25% of tracks | 17.2% on M6, 15.6% on M7 | run 11, 3df05fa |
| no shape on M8, M9 or their vias | none | none in the GDS; layer map and RC data pass the stack check | run 11, 3df05fa |
| static IR drop | 3% per rail | 1.49% (10.44 mV, 87.2 mW at TT on the workload) | run 11, 3df05fa |
| DRC, LVS, routing | clean | 0 router markers, DRC clean on the sampled windows, LVS by wire trace | run 11, 3df05fa |
| clock-pin slew at TT | at most 60 ps | 37.4 ps | run 11, 3df05fa |
| slew, capacitance, fanout | Liberty's | **nine pins in `u_select` at 0.381 ns** (open) | run 11, 3df05fa |
| clock tree (own targets) | insertion <= 400 ps, skew <= 100 ps at SS | clk 367.5 ps and 64.7 ps | run 11, 3df05fa |
| full sign-off | SIGNOFF PASS | SIGNOFF FAIL, three open items | run 11, 3df05fa |

Runs are recorded in `runs/`, with a table in `runs/index.rst`. Open items stand in `signoff/pending`.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/chondrite_ofe.toml` signs the block off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU make and tclsh, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing from the kit is copied into the repository: the build makes its own reduced copies under `build/`.

Sign-off does not trace scan chains or measure the targets below, so the project's own scripts do: scan shift through every chain (`make check-scan-shift`), the four-state reset simulation (`make check-reset-x`), strap share on M6 and M7, shapes on M8, M9 and their vias, SLVT share, starting utilization, clock insertion and skew (`make check-layout`), and the floorplan, scan and feed-point targets in CI. Each has a `-selftest` target that runs it on a broken copy and expects it to fail.

## Test command

```
bash .ci/run
```

It runs `make ci`: the bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation and its broken copy, the reduced-stack check and its self-test, the flow through global placement, the floorplan and scan check on the placed database and on a broken copy, the feed points against the floorplan's, and `signoff run --early` on the placed database. It takes about 11 minutes and ends with a line `N passed, N failed`.

`make signoff` builds every stage to GDS and the hand-off views, runs the full `signoff run` and then the own scripts with their self-tests. A whole run takes about 90 minutes at eight threads on a machine of its own (run 08; runs 10 and 11 shared the machine).

## Building

| command | result |
|---|---|
| `make stack` | technology LEF, layer map and RC data without M8, M9 and their vias |
| `make synth` | `build/flow/synth/chondrite_ofe.v` and cell counts by unit |
| `make floorplan` | frozen outline, macros, pins, taps, power grid, scan flops, feed points |
| `make global_place` | global placement and scan stitching |
| `make place` | port buffers, detailed placement and repair at SS and FF |
| `make cts`, `make global_route` | clock trees with port-register balancing and repair in both modes, global route |
| `make detail_route`, `make eco`, `make recheck` | detailed route on M2 to M7, repair on the routed database with extracted parasitics (functional, then shift), and a last functional pass on the repaired database with its own extraction |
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
