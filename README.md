# Chondrite-OFE

Chondrite-OFE is the epipolar optical-flow engine of an automotive camera SoC. It takes one pixel per cycle from the gather unit on a 900-bit valid/ready bus, computes the Hamming costs of 24 candidates along the pixel's epipolar line, aggregates them semi-globally along three paths (left, upper and upper-right), picks the best candidate with a subpixel fit, converts it to a flow vector, and falls back to the best local match where the result is not unique. Four camera streams interleave cycle by cycle. A 32-bit AHB-Lite slave on the 400 MHz fabric clock holds the per-stream penalties and thresholds. The block `chondrite_ofe` is closed flat on ASAP7 with M8 and M9 removed, at 1.0 GHz at SS (0.63 V, 100 C), with eight SRAM macros at `NUM_PATHS` = 3.

<img src="runs/13_routed.png" width="420" alt="routed chondrite_ofe of release 1.0, one colour a unit, macros grey">

**Release 1.0 is signed off.** The release run (run 13, `runs/13_release.rst`) built every stage from a clean checkout of commit 630f44b with `build/` empty, and `signoff run signoff/chondrite_ofe.toml --release` ended **SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt, levels and faults have nothing to judge) with `signoff/pending` empty, after a record run that wrote `runs/signoff.csv`. Every own script passed. The release commit is c5ff7da, which differs from 630f44b only in `scripts/signoff.sh` (the record and release runs apart) and in documents and records.

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | c5ff7da | run 13 (`runs/13_release.rst`) | SIGNOFF PASS |

A release's commit is named in the commit that follows it, and every release stays buildable from its commit.

## RTL freeze

The RTL is frozen at commit 3fe9777 (`rtl/`, `tb/`, `model/` and `design.json` are unchanged since). The outline was fixed from it at 50% starting utilization (cells, taps and macros over the core, 3:2): core 232.470 x 154.980 um, die 236.790 x 159.300 um, 37,720.6 um2.

## Targets and results

Every figure is from run 13, the release run, on commit 630f44b (release commit c5ff7da for the documents).

| target | limit | result | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | func +5.2 ps, shift +76.8 ps; TNS 0 (TT func +106.2, FF +149.4) | run 13, 630f44b |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | func +14.6 / +12.7 / +5.1 ps, shift +4.2 / +5.5 / +3.9 ps; TNS 0 | run 13, 630f44b |
| throughput, four streams | 1.0 pixel per cycle | 1.0 | run 13, 630f44b |
| starting utilization | 50% | 49.8% | run 13, 630f44b |
| die area (frozen outline) | 37,720 to 37,721 um2 | 37,720.6 um2 | run 13, 630f44b |
| SLVT share | at most 32% of cells | 4.4% of 72,638 | run 13, 630f44b |
| placed instances | about 77,000 (planned) | 72,638 cells and 8 macros (63,186 after synthesis; 4,839 hold cells, 1,622 clock tree, 1,078 port buffers, 1,928 repair) | run 13, 630f44b |
| power straps on M6 and M7 | at most 25% of tracks | 17.2% on M6, 15.6% on M7 | run 13, 630f44b |
| no shape on M8, M9 or their vias | none | none in the GDS; layer map and RC data pass the stack check | run 13, 630f44b |
| static IR drop | 3% per rail | VDD 1.09% (7.63 mV), VSS 1.49% (10.46 mV); 87.1 mW at TT on the workload | run 13, 630f44b |
| DRC, LVS, routing | clean | 0 router markers, DRC clean on the sampled windows, LVS by wire trace | run 13, 630f44b |
| clock-pin slew at TT | at most 60 ps | 35.2 ps | run 13, 630f44b |
| port registers against the mean arrival | 5% of the period | clk 34.1 ps (limit 50), hclk 6.8 ps (limit 125) | run 13, 630f44b |
| slew, capacitance, fanout | Liberty's | none over | run 13, 630f44b |
| clock tree (own targets) | insertion <= 400 ps, skew <= 100 ps at SS | clk 365.2 ps and 63.3 ps, hclk 154.9 ps and 16.2 ps | run 13, 630f44b |
| scan | 16 chains, full scan | 16 chains of 747, 748 and 364 flops, 1,414 bits shifted through | run 13, 630f44b |
| coverage and mutants | sign-off's | 100% lines, 98.9% branches, mutants 100% | run 13, 630f44b |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars | run 13, 630f44b |

## Closed and open

Closed in this release: the three-path floorplan of the plan (macros in their columns, each upper path's cells 99.9% inside its sandwich, output queue within 31.4 um of the flow pins), clock-pin slew, slew at scan inputs and in the selection unit, setup at SS, the reduced layer map, cell growth by stage, and the hand-off views with their own check.

Open, none of them a sign-off item:

- The margins are small: setup +5.2 ps and hold +3.9 ps at sign-off. The repair stage's estimate reads a few picoseconds optimistic for the cells that it adds (run 13: +5.6 ps estimated, -1.5 ps routed), which its last pass takes up.
- The clk tree's 365 ps insertion was read but not shortened: about 100 ps of it is five delay buffers at the root of the register tree, which the tree builder adds ahead of the ungated registers (read on run 11's worst path).
- DRC is judged on the 77 of 384 windows that sign-off samples; LVS is a wire trace without device extraction; the SRAMs are black boxes with typical-only timing and stated power.
- Hold cells dominate what the flow adds (4,839 of 9,452): 1,831 of them stand on input-port paths, about two `HB4xp67` on each of the 976 inputs, put there by the clock-tree stage's hold repair, which takes the longest delay cell even for a small deficit (counted on run 13's final database). The repair stage no longer does this; the clock-tree stage is unchanged.
- Placed cells are 72,638 against the plan's 77,000 and the requirements' estimate of 50,000; nothing was padded or cut.

Runs are recorded in `runs/`, with a table in `runs/index.rst`. Open sign-off items would stand in `signoff/pending`, which is empty.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/chondrite_ofe.toml` signs the block off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU make and tclsh, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing from the kit is copied into the repository: the build makes its own reduced copies under `build/`.

Sign-off does not trace scan chains or measure the targets below, so the project's own scripts do: scan shift through every chain (`make check-scan-shift`), the four-state reset simulation (`make check-reset-x`), strap share on M6 and M7, shapes on M8, M9 and their vias, SLVT share, starting utilization, clock insertion and skew (`make check-layout`), and the floorplan, scan and feed-point targets in CI. Each has a `-selftest` target that runs it on a broken copy and expects it to fail.

## Test command

```
bash .ci/run
```

It runs `make ci`: the bench, coverage and mutants through `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation and its broken copy, the reduced-stack check and its self-test, the flow through global placement, the floorplan and scan check on the placed database and on a broken copy, the feed points against the floorplan's, and `signoff run --early` on the placed database. It takes about 11 minutes and ends with a line `N passed, N failed`.

`make signoff` builds every stage to GDS and the hand-off views, runs the full `signoff run`, reads the worst setup and hold path of each mode from its reports (`make worst-paths`, kept in `build/signoff_logs/worst_paths.log`) and then runs the own scripts with their self-tests. `make signoff RECORD=1` does the same with `--record`, which renews `runs/signoff.csv` from that build, and the file is committed with the run's record. `make signoff RELEASE=1` runs with `--release` instead, which compares a build from a clean checkout with the committed `runs/signoff.csv`. It never writes the record, and it fails if the file differs from the commit. A whole run took 113 minutes at eight threads in run 13, which still had a record run ahead of the release run, on a machine shared for its first hour (79 minutes to GDS and views, 27 minutes for the two sign-off runs, 7 minutes of own scripts).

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
