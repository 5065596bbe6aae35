# Chondrite-OFE

Chondrite-OFE is the epipolar optical-flow engine of an automotive camera SoC. It takes one pixel per cycle from the gather unit on a 900-bit valid/ready bus, computes the Hamming costs of 24 candidates along the pixel's epipolar line, aggregates them semi-globally along three paths (left, upper and upper-right), picks the best candidate with a subpixel fit, converts it to a flow vector, and falls back to the best local match where the result is not unique. Four camera streams interleave cycle by cycle. A 32-bit AHB-Lite slave on the 400 MHz fabric clock holds the per-stream penalties and thresholds. The block `chondrite_ofe` is closed flat on ASAP7 with M8 and M9 removed, at 1.0 GHz at SS (0.63 V, 100 C), with eight SRAM macros at `NUM_PATHS` = 3.

<img src="runs/08_routed.png" width="420" alt="routed chondrite_ofe, one colour a unit">

@@STATUS@@

## RTL freeze

The RTL is frozen at commit 3fe9777 (`rtl/`, `tb/`, `model/` and `design.json` are unchanged since). The outline was fixed from it at 50% starting utilization (cells, taps and macros over the core, 3:2): core 232.470 x 154.980 um, die 236.790 x 159.300 um, 37,720.6 um2. From here on an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

@@TABLE@@

Runs are recorded in `runs/`, with a table in `runs/index.rst`. Open items stand in `signoff/pending`.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/chondrite_ofe.toml` signs the block off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU make and tclsh, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing from the kit is copied into the repository: the build makes its own reduced copies under `build/`.

Sign-off does not trace scan chains or measure the targets below, so the project's own scripts do: scan shift through every chain (`make check-scan-shift`), the four-state reset simulation (`make check-reset-x`), strap share on M6 and M7, shapes on M8, M9 and their vias, SLVT share, starting utilization, clock insertion and skew (`make check-layout`), and the floorplan, scan and feed-point targets in CI. Each has a `-selftest` target that runs it on a broken copy and expects it to fail.

## Test command

```
bash .ci/run
```

It runs `make ci`: the bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation and its broken copy, the reduced-stack check and its self-test, the flow through global placement, the floorplan and scan check on the placed database and on a broken copy, the feed points against the floorplan's, and `signoff run --early` on the placed database. It takes about 11 minutes and ends with a line `N passed, N failed`.

`make signoff` builds every stage to GDS and the hand-off views, runs the full `signoff run` and then the own scripts with their self-tests. @@SIGNOFF_TIME@@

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
