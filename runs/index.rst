Runs
====

Slack is SS setup after the stage's repair and hold the worse of FF and SS,
both in ps. Before the clock tree, hold is with ideal clocks. Area is cell
area without macros, in um2, after synthesis. Overflow and DRC count apply
from global and detailed routing on. Run 05's count is the router's own
after its first iteration. Run 08's figures are sign-off's, with hold the
worst over SS, TT and FF in both modes.

===  ============  ============  ====================  =======  =====  ========  ====================  ======  =============================================================
run  commit        stage         WNS                   TNS      hold   overflow  DRC                   area    decided
===  ============  ============  ====================  =======  =====  ========  ====================  ======  =============================================================
01   working tree  place         -66.1 (scan budget)   -565     +9.7   n/a       n/a                   10,306  NUM_PATHS = 3: 85,000 placed cells at four paths
02   29edef5       place         -90.9                 -3,800   +9.9   n/a       n/a                   8,342   candidate-bus paths and scan enable in repair
03   0887bf8       place         +0.9                  0        +9.7   n/a       n/a                   8,372   placed timing met
04a  573149c       global route  -218.8                -15,820  -27.8  0         n/a                   8,372   port clock gate enabled by cand_valid cannot close
04b  3fe9777       global route  -61.6                 -2,098   -3.8   0         n/a                   8,370   port registers early against the mean; detailed route crashes
05   3fe9777       detail route  -61.6 (global route)  -2,098   -3.8   0         24,973 (iteration 0)  8,370   Pad dropped from the routing LEF; route ended unfinished
06a  cd613da       detail route  +3.0 (extracted)      0        -2.1   0         0                     8,371   outline frozen, SRAM pins on tracks, port registers balanced
06b  fc482f1       detail route  -10.6 (extracted)     -30      -2.9   0         0                     8,371   buffer at every port; routes clean in 23 minutes
07   fd285a1       repair (eco)  +0.4 (extracted)      0        +3.1   0         0                     8,371   sign-off groups: scan enable tree, scan-out buffers, clock slew, feed points
08   4d2259b       sign-off      +6.8 (sign-off)       0        +0.2   0         0                     8,371   clean-checkout make signoff; SIGNOFF OPEN with two slew items
09   56405d7       clock tree    -35.8                 -1,717   +10.0  n/a       n/a                   8,371   three-path floorplan, channel fences, chains by clock gate, split clock leaves
10   beb75f6       sign-off      +8.3 (sign-off)       0        +1.2   0         4                     8,371   abutted macros leave M4 markers; resized locked cell; cell and net of one name
11   3df05fa       sign-off      -35.1 (sign-off)      -3,770   +5.0   0         0                     8,371   clock slew and scan inputs met; setup and nine slews in u_select open
12   a3f36b7       sign-off      +5.2 (sign-off)       0        +4.2   0         0                     8,371   budgets taken with scan_en free; SIGNOFF PASS (record run)
13   630f44b       sign-off      +5.2 (sign-off)       0        +3.9   0         0                     8,371   release 1.0: clean checkout, SIGNOFF PASS under the release bars
14   450cfe5       sign-off      +58.2 (sign-off)      0        +6.6   0         0                     8,531   gates at their registers, early candidate registers; SIGNOFF FAIL on scan_en slew
15   0b5ec2b       sign-off      +55.4 (sign-off)      0        +4.4   0         0                     8,531   equal-depth candidate branch, constraints after parasitics; SIGNOFF FAIL on scan_en slew
16   0b233f3       sign-off      +63.9 (sign-off)      0        +9.1   0         0                     8,531   hold after routing, last shift pass, test inputs free for slew; SIGNOFF PASS (record run)
17   5262fb0       sign-off      +63.9 (sign-off)      0        +9.1   0         0                     8,531   release 1.1: clean checkout, SIGNOFF PASS under the release bars
18   143d914       place         +18.9                 0        -1.3   n/a       n/a                   10,578  chondrite_ofe_p4: outline 272.754 x 181.710 um (core), floorplan of the plan holds
19   working tree  clock tree    +3.2                  0        +3.5   n/a       n/a                   10,578  clock-tree trials: stray register, far chains, SRAM level, early gate copies; skew 84.5 to 61.4
20   b2312db       sign-off      +63.9 (sign-off)      0        +9.1   0         0                     8,531   chondrite_ofe on the two-level flow: databases as run 16's, SIGNOFF PASS (record run)
21   6bea57c       sign-off      +58.0 (sign-off)      0        +9.5   0         0                     10,578  chondrite_ofe_p4 first routed build: SIGNOFF PASS (record run), clk 287.1 ps, skew 49.3 ps
22   9ae330a       sign-off      +58.0 (sign-off)      0        +9.5   0         0                     10,578  release 1.2: both levels from a clean checkout, SIGNOFF PASS under the release bars (chondrite_ofe as run 20)
23   working tree  last passes   +36.9 (extracted)     0        +9.9   0         0                     10,578  trials: chains in clock-leaf order; SK 4,702 hold cells (5.2%) but clk 307.4 ps; chondrite_ofe repair stopped on 64 markers
24   d7c616b       CI            n/a                   n/a      n/a    n/a       n/a                   n/a     CI mutants at one thread: signoff's script race ("Text file busy") at -j 8
25   working tree  last passes   +36.9 (extracted)     0        +9.9   0         0                     10,578  trials: repair retry in a new process clears S3R's 64 markers; trunk rule: p4 clk 291.2 ps, 4,792 hold cells (5.3%); p3 6 ps later
26   6ee41af       sign-off      +51.4 (sign-off)      0        +7.6   0         0                     10,578  3:2 dies, record run of both levels: SIGNOFF PASS at both; p4 clk 333.9 ps, skew 102.9 ps miss 300 and 60
27   2020bf6       sign-off      +29.3 (sign-off)      0        +7.8   0         0                     10,578  p4 gate tree: second level split, no copy advanced; SIGNOFF PASS (record run), clk 280.3 ps, skew 47.2 ps
28   3124afb       sign-off      +29.3 (sign-off)      0        +7.8   0         0                     as 27   release 1.3: both levels on their 3:2 dies from a clean checkout, SIGNOFF PASS under the release bars (as runs 26 and 27)
===  ============  ============  ====================  =======  =====  ========  ====================  ======  =============================================================

Runs 18 on build the four-path derivative ``chondrite_ofe_p4`` unless the row names ``chondrite_ofe``; its area is cell area
without its twelve macros.

RTL freeze: the RTL is frozen at commit 3fe9777, which runs 04b to 13 use (runs 14 to 17 use dbe3eb6, release 1.1's RTL),
with the outline of 232.470 x 154.980 um (core) fixed from it in run 06; from run 26 on the die is the 3:2 rectangle of
that outline's area, 237.870 x 158.577 um.

Records: ``01_trial_four_paths.rst``, ``02_three_paths.rst``,
``03_placed_timing_met.rst``, ``04_clock_tree_global_route.rst``,
``05_detail_route_start.rst``, ``06_first_routed.rst``, ``07_signoff_probes.rst``, ``08_clean_signoff.rst``,
``09_three_path_floorplan.rst``, ``10_three_path_signoff.rst``, ``11_release_candidate.rst``,
``12_first_pass.rst``, ``13_release.rst``, ``14_clock_tree.rst``,
``15_balanced_branch.rst``, ``16_record.rst``, ``17_release.rst``, ``18_derivative_placed.rst``, ``19_derivative_clock_tree.rst``, ``20_released_level_record.rst``, ``21_derivative_record.rst``, ``22_release.rst``, ``23_scan_by_leaf.rst`` (with its trial code ``23_trial.tcl``), ``24_ci_mutants.rst``, ``25_eco_retry_trunk.rst`` (with its trial code ``25_trial.tcl`` and driver ``25_trial.sh``), ``26_die_record.rst``, ``27_clock_record.rst`` (with its trial driver ``27_trial.sh``, the trial's split ``27_upper_split.tcl`` and the reading scripts ``27_upper_nets.tcl``, ``27_gate_tree.tcl`` and ``27_late_gates.tcl``), ``28_release.rst``.
