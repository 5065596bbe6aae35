# Chondrite-OFE

Chondrite-OFE is the epipolar optical-flow engine of an automotive camera SoC. It takes one pixel per cycle from the gather unit on a 900-bit valid/ready bus, computes the Hamming costs of 24 candidates along the pixel's epipolar line, aggregates them semi-globally along three paths (left, upper and upper-right) or four (with upper-left), picks the best candidate with a subpixel fit, converts it to a flow vector, and falls back to the best local match where the result is not unique. Four camera streams interleave cycle by cycle. A 32-bit AHB-Lite slave on the 400 MHz fabric clock holds the per-stream penalties and thresholds. The block is closed flat on ASAP7 with M8 and M9 removed, at 1.0 GHz at SS (0.63 V, 100 C), as two levels from one RTL: `chondrite_ofe` with eight SRAM macros at `NUM_PATHS` = 3, which is released, and the derivative `chondrite_ofe_p4` with all twelve macros at `NUM_PATHS` = 4, which adds the upper-left path.

<img src="runs/26_routed.png" width="420" alt="routed chondrite_ofe of record run 26 on its 3:2 die, one colour a unit, macros grey, with a legend"> <img src="runs/27_routed_p4.png" width="420" alt="routed chondrite_ofe_p4 of record run 27 on its 3:2 die, one colour a unit, macros grey, with a legend">

**Release 1.3 is signed off at both levels, on the 3:2 dies.** Its release run (run 28, `runs/28_release.rst`) built every stage of both levels from a clean checkout of commit 3124afb with `build/` empty and the lock of its time beside the clone. `make signoff RELEASE=1` and `make signoff RELEASE=1 LEVEL=chondrite_ofe_p4` ran `signoff run signoff/LEVEL.toml -j 8 --release` against the committed `runs/signoff.csv`, whose rows come from the record runs 26 (`chondrite_ofe`, `runs/26_die_record.rst`) and 27 (`chondrite_ofe_p4`, `runs/27_clock_record.rst`): **SIGNOFF PASS** at each level with 29 checks passed, the lock check and the record check (16 of 16) among them, `signoff/pending` empty and every own script passing. Every sign-off figure but the RTL simulation's run time, and every database and view, equals the record run's. Each level's die is the 3:2 rectangle of its frozen area (RTL freeze below), the repair stages route a pass whose route stopped on a pin without an access point again in a new process, and the derivative's gate tree splits its second level by span and moves no gate copy up a level, which the derivative's 3:2 floorplan needed.

Release 1.2 (run 22, `runs/22_release.rst`, commit 9ae330a) is signed off at both levels on the dies of the earlier rule, whose core, not die, was 3:2; it added the derivative `chondrite_ofe_p4` with all twelve macros.

The derivative's outline was fixed from the first synthesis at four paths (run 18, `runs/18_derivative_placed.rst`), run 19 (`runs/19_derivative_clock_tree.rst`) chose its clock settings, and run 20 (`runs/20_released_level_record.rst`) renewed the released level's record on the two-level flow with every figure unchanged. Run 23 (`runs/23_scan_by_leaf.rst`) tried, after the release, scan chains stitched in clock-leaf order at both levels, and run 25 (`runs/25_eco_retry_trunk.rst`) the repair stage's route after a stop and a rule for the clock trunk; the trials are not in the flow. Run 26 laid both levels out again on their 3:2 dies, run 27 the derivative's clock tree from the tree stage on, and run 28 repeated both from a clean checkout as release 1.3's release run.

## Levels

| level | paths | macros | design description | sign-off configuration | build folder | state |
|---|---|---|---|---|---|---|
| `chondrite_ofe` | 3 (left, U, UR) | 8 | `design.json` | `signoff/chondrite_ofe.toml` | `build/flow` | release 1.3 signed off on its 3:2 die (record run 26, release run 28) |
| `chondrite_ofe_p4` | 4 (left, UL, U, UR) | 12 | `designs/chondrite_ofe_p4.json` | `signoff/chondrite_ofe_p4.toml` | `build/flow_p4` | release 1.3 signed off on its 3:2 die (record run 27, release run 28) |

Both levels have the top module `chondrite_ofe` and the same ports, clocks, modes, budgets, corners and derate. `OFE_NUM_PATHS`, which the derivative's design description defines for synthesis and the bench, sets the package's `NUM_PATHS` (3 when undefined), and the low byte of the `ID` register reads it. `make LEVEL=chondrite_ofe_p4 TARGET` builds or checks the derivative, and every target without `LEVEL` is the released level's. Each level's frozen outline and sandwiches are in `flow/levels/LEVEL.tcl`, and its clock-tree settings in `flow/levels/LEVEL_clock.tcl`.

## Releases

| release | commit | run | verdict |
|---|---|---|---|
| 1.0 | c5ff7da | run 13 (`runs/13_release.rst`) | SIGNOFF PASS |
| 1.1 | 5262fb0 | run 17 (`runs/17_release.rst`) | SIGNOFF PASS |
| 1.2 | 9ae330a | run 22 (`runs/22_release.rst`), both levels | SIGNOFF PASS at `chondrite_ofe` and `chondrite_ofe_p4` |
| 1.3 | 3124afb | run 28 (`runs/28_release.rst`), both levels | SIGNOFF PASS at `chondrite_ofe` and `chondrite_ofe_p4` |

A release's commit is named in the commit that follows it, and every release stays buildable from its commit. A release is reproduced with the lock of its own time beside the clone: since the derivative's limits were locked, release 1.1's commit with a later lock beside it fails the lock check on the new file, which that commit does not hold. Releases 1.2 and 1.3 are built with `make signoff RELEASE=1` and `make signoff RELEASE=1 LEVEL=chondrite_ofe_p4`.

## RTL freeze

Release 1.0's RTL is that of commit 3fe9777. The outline was fixed from it at 50% starting utilization: cells, taps and macros over a 3:2 core of 232.470 x 154.980 um, which with a margin of eight rows on every side takes 37,720.6 um2. The die is the 3:2 rectangle of that area, 237.870 x 158.577 um (4,405 sites wide, 37,720.7 um2), and the core inside it is 233.550 x 154.170 um (4,325 sites by 571 rows), eight rows from the west and south edges. Release 1.1 changes only the path units (commit dbe3eb6), which register the first loop stage's controls in copies so that no register drives the whole 192-bit select, behind the same ports and behaviour, checked by the locked testbench in `tb/`. Its netlist is 1.8% larger and fits the frozen outline. The derivative's outline was fixed from the first synthesis at four paths (run 18) by the same rule: a 3:2 die of 278.046 x 185.380 um (5,149 sites wide, 51,544.2 um2) around a core of 273.726 x 180.900 um (5,069 sites by 670 rows). Both dies hold the requirements' 3:2 outline (Requirements, item 4, Floorplan) within one placement site, which the floorplan check holds in CI.

## Release 1.1

Release 1.1 recovers hold cells, clock insertion and setup margin behind the same ports and function. The clock gates stand at their registers as copies fed from the register tree, the candidate registers' branch is built to equal depth and clocked early against the mean, and the hold lost to routing is repaired on extracted parasitics with the smallest delay cell. Run 16 (`runs/16_record.rst`, flow of commit 0b233f3, RTL of dbe3eb6) was its record run and wrote `runs/signoff.csv`; run 17, the release run, repeated it from a clean checkout. Runs 14 and 15 (`runs/14_clock_tree.rst`, `runs/15_balanced_branch.rst`) failed sign-off on the `scan_en` slew at the clock-gate copies' SE pins, which run 16 repairs at global route and in the repair stage with the test inputs free.

## Targets and results

The columns are record run 26's (`runs/26_die_record.rst`) at `chondrite_ofe` and record run 27's (`runs/27_clock_record.rst`) at `chondrite_ofe_p4`, the 3:2 dies built in the working build, and release run 28 (`runs/28_release.rst`) repeated every one of them from a clean checkout. Release 1.2's figures are in run 22's record, and release 1.0's in run 13's.

| target | limit | `chondrite_ofe`, record run 26 | `chondrite_ofe_p4`, record run 27 |
|---|---|---|---|
| outline | 3:2 rectangle fixed at RTL freeze (floorplan check: die width within one site of 1.5 x height) | die 237.870 x 158.577 um, width 1.5 x height +0.005 um | die 278.046 x 185.380 um, width 1.5 x height -0.024 um |
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 (job target +20 ps) | func +54.4 ps, shift +207.4 ps; TT func +120.0, FF +148.3; TNS 0 | func +29.3 ps, shift +177.2 ps; TT func +87.7, FF +117.7; TNS 0 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 (job target +5 ps) | func +22.9 / +14.7 / +9.5 ps, shift +12.0 / +10.4 / +7.8 ps | func +21.8 / +13.7 / +7.8 ps, shift +17.2 / +13.7 / +7.8 ps |
| hold cells | release 1.1: at most 3,200, 246 um2, one per input (job targets); derivative: against release 1.1's 5.5% of placed cells | 4,096, 273.3 um2: input port 1,652, SRAM input 5, scan SI 1,323, register to register 1,116; up to 2 on one input (open) | 6,842, 477.6 um2, 7.4% of placed cells: input port 1,724, SRAM input 1,099, scan SI 1,563, register to register 2,456; up to 3 on one input (open) |
| clock tree at SS (job targets, final extraction) | clk insertion <= 280 ps (derivative 300 ps), skew <= 60 ps | clk 214.1 to 261.2 ps (skew 47.1), hclk 103.7 to 116.8 ps | clk 233.2 to 280.3 ps (skew 47.2), hclk 93.0 to 109.4 ps |
| clock-tree cells | | 747 tree (200.8 um2) and 628 clock gates (192.3 um2) | 925 tree (245.7 um2) and 769 clock gates (235.5 um2) |
| cells after synthesis, placed instances, cell area | about 77,000 placed (planned); derivative about 80,000 and 91,000 | 64,309 after synthesis; 72,738 cells, 10,665.4 um2 | 80,343 after synthesis; 92,865 cells, 13,461.1 um2 |
| power at TT on the workload | | 86.4 mW (clock 11.3 mW) | 119.6 mW (clock 15.0 mW) |
| static IR drop | 3% per rail | VDD 1.04% (7.28 mV), VSS 1.09% (7.63 mV) | VDD 1.24% (8.69 mV), VSS 1.89% (13.2 mV) |
| throughput, four streams | 1.0 pixel per cycle | 1.0 | 1.0 |
| starting utilization | 50% | 50.4% | 49.9% |
| die area (frozen outline) | 37,720 to 37,721 um2; derivative 51,544 to 51,545 um2 | 37,720.7 um2 | 51,544.2 um2 |
| SLVT share | at most 32% of cells | 2.7% of 72,738 | 2.0% of 92,865 |
| power straps on M6 and M7 | at most 25% of tracks | 17.4% on M6, 15.6% on M7 | 17.4% on M6, 15.9% on M7 |
| no shape on M8, M9 or their vias | none | none in the GDS | none in the GDS |
| DRC, LVS, routing | clean | 0 router markers, DRC clean on the 77 sampled windows, LVS by wire trace | 0 router markers, DRC clean on the 107 of 532 sampled windows, LVS by wire trace |
| clock-pin slew at TT | at most 60 ps | 32.0 ps | 32.7 ps |
| port registers against the mean arrival | 5% of the period | clk 21.9 ps (limit 50), hclk 6.1 ps (limit 125) | clk 18.8 ps (limit 50), hclk 4.2 ps (limit 125) |
| slew, capacitance, fanout | Liberty's | none over | none over |
| scan | 16 chains, full scan | 16 chains of 767, 768 and 364 flops, 1,433 bits shifted through | 16 chains of 947, 948 and 364 flops, 1,610 bits shifted through |
| coverage and mutants | sign-off's | 100% lines, 98.9% branches, mutants 100% | 100% lines, 98.9% branches, mutants 100% |
| full sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (record run); 29 under the release bars in release run 28 | SIGNOFF PASS, 28 checks (record run); 29 under the release bars in release run 28 |

## Closed and open

Closed in release 1.0: the three-path floorplan of the plan (macros in their columns, each upper path's cells 99.9% inside its sandwich, output queue within 31.4 um of the flow pins), clock-pin slew, slew at scan inputs and in the selection unit, setup at SS, the reduced layer map, cell growth by stage, and the hand-off views with their own check.

Closed in release 1.1 (run 17): setup +63.9 ps at SS (target +20), hold at least +9.1 ps in both modes at every corner (target +5), clk insertion 263.8 ps (target 280) and skew 53.5 ps (target 60) at SS, SRAM-input hold cells 542 to 24, hold-cell area 491.9 to 267.9 um2, and the worst path's select fan-out (a select copy drives 32 pins against 385). The clock-tree architecture change had the plan's design review (Design review, review of the release 1.1 clock tree), whose three findings in the repair margins are answered there.

Closed at both levels in release 1.3 (record runs 26 for `chondrite_ofe` and 27 for `chondrite_ofe_p4`, release run 28): the 3:2 die of the requirements (Requirements, item 4, Floorplan), held by the floorplan check in CI, which fails on release 1.2's dies; SIGNOFF PASS with setup +54.4 ps and +29.3 ps at SS (job target +20), hold at least +7.8 ps at both (job target +5), clk insertion 261.2 ps (target 280) and 280.3 ps (target 300) with skew 47.1 ps and 47.2 ps (target 60), and every own script passing. On its 3:2 die the derivative moves no gate copy up a level and splits the gate tree's second level by span as well as the last (`flow/levels/chondrite_ofe_p4_clock.tcl`; the cause and trials are in run 27's record).

Closed for the derivative in release 1.2 (record run 21, release run 22): its outline from the first synthesis at four paths with the die area as a goal, the floorplan of the plan (UL, U and UR at least 99.9% inside their sandwiches, output queue within 35.2 um of the flow pins in run 18), setup +58.0 ps at SS (target +20), hold at least +9.5 ps in both modes at every corner (target +5), clk insertion 287.1 ps (target 300) and skew 49.3 ps (target 60) at SS, SIGNOFF PASS and every own script.

Open:

- Hold cells of the derivative: 6,842 and 477.6 um2, 7.4% of placed cells in run 27 (release 1.2: 6,541, 456.2 um2, 7.1%), against release 1.1's 5.5%, with up to 3 on one input. The SRAMs' clock one level above their leaf brings 1,099 SRAM-input cells in run 27 (5 at the released level in run 26); run 19's trial K keeps the clock figures with 511 fewer at the tree stage. Scan SI cells grow after the tree, as at the released level (by about 1,050 in run 26). Run 23's trial SK, with trial K's SRAM clocks and chains stitched in clock-leaf order, routed and repaired but not signed off, came to 4,702 hold cells (329.1 um2), 5.2% of 90,869 placed cells, with 561 on scan SI. Its `clk` insertion read 307.4 ps against the 300 ps target, however, because 30 um of the trunk from the pin's buffer to the root routed on M4 instead of M6 (13 ps more). Run 25's trial T25d added a rule of double width and spacing for that trunk alone: on the same M4 route, `clk` insertion read 291.2 ps (skew 54.9 ps) after the repair stages, with 4,792 hold cells (336.6 um2), 5.3% of 90,955 placed cells; it was not signed off either.
- The derivative's `clk` insertion in release 1.2, 287.1 ps, left 12.9 ps to its 300 ps target, about as much as run 23 saw the 30 um trunk stretch from the pin's buffer to the root move with the router's layer choice (M6 in release 1.2, M4 in trial SK: 58.4 against 71.7 ps at SS). Release 1.2's build meets the target, and release 1.3's (280.3 ps in runs 27 and 28) leaves 19.7 ps, but a rebuild whose route differs may lose part of that; the trunk has no rule of its own in the flow yet. Run 25's rule of double width and spacing took the derivative's trunk on M4 from 42.0 to 28.7 ps at SS, but made the released level's trunk 4.0 ps slower (insertion 6.1 ps later, within its 280 ps target), and the trunk's layer still rests on the router.
- Hold cells of the released level: 4,096 and 273.3 um2 in run 26 (release 1.2: 4,010 and 267.9 um2) against release 1.1's targets of at most 3,200 and 246 um2, and up to two on one input against one, after three attempts (runs 14, 15 and 16; the best count and area are run 16's, which release 1.1 ships). The candidate registers stand 12 to 24 ps ahead of the mean at FF, which leaves one delay cell on 912 inputs at the clock tree, and routing takes a few picoseconds more from about 700 of them. Scan hops run straight from flop to flop across gate copies (the output queue's entries alone take about 330), and the path units' write-data paths to their pending registers are short. Stitching chains by clock leaf and a second candidate-branch target for the inputs with two cells are the next steps.
- DRC is judged on the windows that sign-off samples (77 of 384 at the released level in run 26, 107 of 532 at the derivative in run 27); LVS is a wire trace without device extraction; the SRAMs are black boxes with typical-only timing and stated power.
- Placed cells are 72,738 at the released level in run 26 and 92,865 at the derivative in run 27, against the plan's 77,000 and 91,000 and the requirements' estimate of 50,000 at four paths; nothing was padded or cut, and the released level stays at three paths, the count nearest the estimate.
- Scan chains are stitched by location across gate copies at both levels. Keeping each hop behind one clock net, the next step that release 1.1's hold-cell item names for the scan SI class, is not in the flow yet. Run 23 restitched the chains in clock-leaf order in trials of the tree stage: hops between clock nets fell from 5,734 to 1,906 at the derivative and from 4,779 to 1,686 at the released level, and scan SI hold cells at the tree stage fell from 732 to 232 and from 538 to 226, with the stage's timing unchanged. At the released level, the repair stage's route left 64 markers twice (at seven and at eight threads) on the restitched build. Run 25 found the cause in the flow's retry, not in the chains: when the router stops on a pin without access (`DRT-1231`), the stage routes again in the same OpenROAD process, which keeps the stopped route's markers and never clears them. Release 1.2's builds never stopped there. Routing the pass again in a new process routed clean at both levels, and the released level then came to 3,253 hold cells (219.0 um2, 4.5% of placed cells) with up to 3 on one input port (trial T25c, not signed off). The flow routes such a pass again in a new process since commit 6ee41af, which the derivative's 3:2 floorplan needed (run 26). The restitching and the trunk rule are not in the flow; together they change the tree and repair stages of both levels, which then need a record run and a release run each.
- The trial code of runs 23 and 25 (`runs/23_trial.tcl`, `runs/25_trial.tcl` and its driver `runs/25_trial.sh`) stays in `runs/`, outside the build and CI. It runs at commit e4973a2, on release 1.2's layout, and the new layout does not use it. Run 27's trial driver `runs/27_trial.sh` (with `runs/27_upper_split.tcl`) and its reading scripts `runs/27_upper_nets.tcl`, `runs/27_gate_tree.tcl` and `runs/27_late_gates.tcl` also stay in `runs/`, outside the build and CI; the driver runs at commit 2020bf6 on run 26's placed database of the derivative, taking the tree stage and clock settings of commit 35c3544 from git, and the flow has its chosen trial as `split_upper_clock_branches`.

Runs are recorded in `runs/`, with a table in `runs/index.rst`. Open sign-off items of both levels stand in `signoff/pending`, which is empty.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS from `signoff run signoff/LEVEL.toml` signs a level off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), GNU make and tclsh, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Nothing from the kit is copied into the repository: the build makes its own reduced copies under `build/`.

Sign-off does not trace scan chains or measure the targets below, so the project's own scripts do: scan shift through every chain (`make check-scan-shift`), the four-state reset simulation (`make check-reset-x`), strap share on M6 and M7, shapes on M8, M9 and their vias, SLVT share, starting utilization, clock insertion and skew with arrival by branch (`make check-layout`), hold cells by class (`make hold-cells`), and the floorplan, scan and feed-point targets in CI. Each has a `-selftest` target that runs it on a broken copy and expects it to fail.

## Test command

```
bash .ci/run
```

It runs `make ci`: the reduced-stack check and its self-test, and then for both levels side by side the bench and coverage through `signoff run --only lock,design,bench,coverage`, the mutants through `signoff run --only mutants -j 1` beside the level's other steps, the four-state reset simulation and its broken copy, the flow through global placement, the floorplan and scan check on the placed database and on a broken copy, the feed points against the floorplan's, and `signoff run --early` on the placed database. It ends with a line `N passed, N failed` over the 17 steps, and a step that reports nothing counts as failed.

The mutants run at one thread because of a defect in signoff 1.6d, which is not the project's to mend. Its mutants check writes a time-limit script for each bench run on a thread of its own while other threads start tools. A tool process forked while the script is still open for writing keeps that descriptor until it executes its own program, and a run of the script in that window fails with "Text file busy", so the whole check errors. CI on commit d7c616b hit it at the released level at `-j 8` (ERROR mutants, "the bench did not start"), where a run on this machine of commit 268f277, whose tree differs only in the README, had passed. At `-j 1` signoff runs one tool at a time, so the window cannot meet a run of the script; in run 24 the mutants took 390 s at the released level and 494 s at the derivative that way (`runs/24_ci_mutants.rst`). The full sign-off run of `make signoff` keeps `-j 8` for all checks, so a release run can still meet the defect; such a run is an error, not a result, and is repeated whole.

`make signoff` (with `LEVEL=chondrite_ofe_p4` for the derivative) builds every stage of the level to GDS and the hand-off views, runs the full `signoff run`, reads the worst setup and hold path of each mode from its reports (`make worst-paths`, kept in `build/signoff_logs/LEVEL/worst_paths.log`) and then runs the own scripts with their self-tests. `make signoff RECORD=1` does the same with `--record`, which renews the level's rows of `runs/signoff.csv` from that build, and the file is committed with the run's record. `make signoff RELEASE=1` runs with `--release` instead, which compares a build from a clean checkout with the committed `runs/signoff.csv`. It never writes the record, and it fails if the file differs from the commit. A whole release run of the released level took 117 minutes at eight threads in run 17, alone on the machine (88 minutes to GDS and views, 19 minutes of sign-off, 10 minutes of own scripts). The derivative's record run 21 took 180 minutes beside another run (120 minutes to GDS and views, 30 of sign-off, 30 of own scripts, of which 10 went to an identical second run of the clock-tree stage). Release 1.2's release run (run 22) ran both levels side by side at eight threads each: 112 minutes for the released level (87 to GDS and views, 17 of sign-off, 8 of own scripts) and 153 for the derivative (116, 25 and 13). Release 1.3's release run (run 28) ran them the same way: 129 minutes for the released level (98 to GDS and views, 20 of sign-off, 11 of own scripts) and 184 for the derivative (135, 31 and 17).

## Building

| command | result |
|---|---|
| `make stack` | technology LEF, layer map and RC data without M8, M9 and their vias |
| `make synth` | `build/flow/synth/chondrite_ofe.v` and cell counts by unit |
| `make floorplan` | frozen outline, macros, pins, taps, power grid, scan flops, feed points |
| `make global_place` | global placement and scan stitching |
| `make place` | port buffers, detailed placement and repair at SS and FF |
| `make cts`, `make global_route` | clock trees with port-register balancing and repair in both modes, global route |
| `make detail_route`, `make eco`, `make recheck` | detailed route on M2 to M7, repair on the routed database with extracted parasitics (functional, then shift), and a last pass of each mode on the repaired database with its own extraction; a pass whose route stops on a pin without an access point is routed again in a new process |
| `make final`, `make gds`, `make views` | fill, GDS, and the hand-off views (abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make power-sources` | copies the floorplan's feed points into `signoff/LEVEL.power.toml` |

Each stage writes a database under `build/flow/STAGE/` (`build/flow_p4/STAGE/` for the derivative) and runs again only when the content of its inputs changes. `build/` may be a link to a cache folder. OpenROAD runs at eight threads throughout, since detailed routing repeats exactly only at a fixed thread count.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ofe_pkg.sv` holds `NUM_PATHS` and the sizes |
| `designs/` | the derivative's design description |
| `model/` | reference model, bit-exact to the interface specification |
| `tb/` | self-checking top-level bench with twelve runs, and the macros' behavioural models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's settings in `flow/levels/` |
| `scripts/` | the project's own checks, their broken inputs and the layout picture |
| `tests/cases/` | benches and cell models of the own checks |
| `signoff/` | each level's sign-off configuration, the specification's limits and the feed points, and the open items of both |
| `doc/` | implementation plan, interface specification, design review, integration notes |
| `runs/` | run table, records and `signoff.csv` |
