Run 17: release 1.1, make signoff from a clean checkout, SIGNOFF PASS under the release bars
==========================================================================================

A fresh clone of commit 5262fb0 (flow of 0b233f3, RTL of dbe3eb6, record
of run 16) with ``build/`` linked to an empty folder ran ``make signoff
RELEASE=1`` once, at eight threads, with nothing else on the machine. The
build step built every stage from synthesis to GDS and the hand-off views
(5,301 s), ``signoff run signoff/chondrite_ofe.toml -j 8 --release`` took
1,149 s, and the own scripts 576 s: 7,027 s in all (117 minutes). The
release commit is 5262fb0.

.. image:: 17_routed.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from run 17's final
database, one colour a unit, macros grey, with the legend below the die. It
is byte for byte the picture of run 16.

Stages
------

Synthesis 91 s, floorplan 71 s, global placement 323 s, placement 115 s,
clock tree 407 s, global route 338 s (no overflow), detailed route 1,153 s
(0 markers), repair 1,427 s, last passes 1,041 s, fill 32 s, then GDS and
views. Every stage repeated run 16's. Each report that a stage writes
(timing, worst paths, clock branches, router markers, netlists) equals run
16's, and each extraction equals it but for its date line. The stage logs
differ only in their paths and run times, and the clock-tree stage's
``electrical.txt`` only in that run 16's folder still held the sections of
two earlier runs above its own, which equals run 17's (the report is
appended to, not renewed).

Sign-off
--------

``signoff run signoff/chondrite_ofe.toml -j 8 --release`` ended:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chondrite_ofe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty. ``runs/signoff.csv`` was left as committed
(the script's record step), and the record check found every figure within
its band. Each of the 88 figures in the report equals run 16's, except the
RTL simulation's own run time (3.08 s against 3.09 s).

The lock check was not applicable: the clone had no lock folder beside it,
so sign-off compared nothing. ``signoff run signoff/chondrite_ofe.toml
--only lock`` was then run in the same clone with the lock folder placed
beside it, with its own output folder: **PASS lock, 3 of 3 items** (0 of 6
locked files missing or changed, 0 pending rows off the locked list). A
release run in a checkout that has the lock beside it runs that check
inside the full run, 29 checks in all, as release 1.0's did.

=============  ======================================================================
check          figure
=============  ======================================================================
slack          setup func +63.9 / +124.5 / +151.5 ps (SS / TT / FF), shift +205.1 /
               +402.2 / +506.5; hold func +20.3 / +13.6 / +9.1, shift +10.6 /
               +13.6 / +9.1; TNS 0 in every mode and corner, 50,681 timed endpoints
electrical     no slew, capacitance or fanout over its limit in either mode
clocks         clock-pin slew 31.3 ps at TT (limit 60); port registers within
               21.6 ps of the mean (clk at SS, limit 50 ps) and 7.1 ps (hclk at
               SS, limit 125 ps); mean clk latency 218.3 ps at SS
routing, drc   0 router markers; the kit's deck clean on the sampled windows
               (31,238 markers in the stock classes that sign-off does not judge);
               LVS by wire trace (the kit has no LVS deck)
ir             VDD 1.03% (7.20 mV), VSS 1.10% (7.67 mV), limit 3%
power          86.7 mW at TT on the workload (clock 11.7 mW, macros' stated
               figures 42.7 mW, leakage 1.2 mW)
function       1.0 pixel per cycle; coverage 100% lines, 98.9% branches; mutants
               100%; equivalence and gate-level simulation pass
size           64,309 cells after synthesis, 72,685 placed (10,671.3 um2), wire
               length 432,540 um, 687,526 vias, die 37,720.6 um2
record         every figure within its band of ``runs/signoff.csv``
=============  ======================================================================

Worst paths
-----------

``make worst-paths`` on run 17's sign-off reports (the same as run 16's):

::

    mode   check     start                                      end                                      launch  capture  crpr  uncertainty   slack
    func   setup SS  u_path_ur.gen_control[2].p1_copy_q[1]_reg  u_path_ur.path_cost_q[3][77]_reg         238.0    201.7  28.0         30.0   +63.9
    func   hold FF   u_left_path.path_cost_q[5][16]_reg         u_left_path.gen_state[2].stored[16]_reg  145.2    191.9   2.5          8.0    +9.1
    shift  setup SS  rst_n                                      u_input.rotation_loaded_reg     port 0.0 ref 237.5       -     -            -  +205.1
    shift  hold FF   u_left_path.path_cost_q[5][16]_reg         u_left_path.gen_state[2].stored[16]_reg  145.2    191.9   2.5          8.0    +9.1
    times in ps, and a dash marks a term that a max_delay or min_delay path does not have

Own scripts
-----------

10 passed, 0 failed (sign-off, record, worst paths, the reset simulation,
scan shift, layout, floorplan, views, cells), each self-test rejecting its
broken input:

- scan shift through all 16 chains, 1,433 bits compared; chains 0, 3, 6, 9
  and 12 have 767 flops, the other ``clk`` chains 768, and 15 (``hclk``)
  364;
- four-state reset simulation;
- strap share 17.2% on M6 and 15.6% on M7 (limit 25%); no shape on M8, M9,
  V7, V8 or V9; SLVT 2.6% of 72,685 cells (limit 32%); starting utilization
  50.3%; ``clk`` 11,525 sinks at SS from 210.3 to 263.8 ps (insertion 263.8
  ps, skew 53.5 ps, job targets 280 and 60), ``hclk`` 99.8 to 117.7 ps
  (skew 17.9 ps);
- floorplan check on the placed database;
- views check and its self-test;
- cell count by stage (below).

==============  =========  ======  ======  ======  ======  ======  ======  =======  ======
kind            floorplan  place   cts     groute  droute  eco fn  eco     recheck  final
==============  =========  ======  ======  ======  ======  ======  ======  =======  ======
cells           64,309     66,536  70,226  71,009  71,009  72,085  72,684  72,685   72,685
port buffers    0          1,078   1,078   1,078   1,078   1,078   1,078   1,078    1,078
clock tree      0          0       778     778     778     778     778     778      778
clock gates     41         41      640     640     640     640     640     640      640
hold cells      0          0       2,215   2,337   2,337   3,410   4,009   4,010    4,010
repair          0          1,149   1,247   1,908   1,908   1,911   1,911   1,911    1,911
==============  =========  ======  ======  ======  ======  ======  ======  =======  ======

Taps (4,718) and fill are not counted as cells. Hold cells on the final
database are 4,010 (267.9 um2): input port 1,608 (108.0), SRAM input 24
(1.8), scan SI 1,371 (88.5), register to register 1,007 (69.7); 2,337
``HB2xp67`` and 1,673 ``HB1xp67``, at most two on one input. Their causes
are those of run 16's record.

Release 1.0 against release 1.1
-------------------------------

===========================  ===========================  ===========================
figure                       release 1.0 (run 13)         release 1.1 (run 17)
===========================  ===========================  ===========================
setup SS / TT / FF, func     +5.2 / +106.2 / +149.4       +63.9 / +124.5 / +151.5
setup SS, shift              +76.8                        +205.1
hold SS / TT / FF, func      +14.6 / +12.7 / +5.1         +20.3 / +13.6 / +9.1
hold SS / TT / FF, shift     +4.2 / +5.5 / +3.9           +10.6 / +13.6 / +9.1
clk insertion, skew at SS    365.2, 63.3                  263.8, 53.5
hold cells                   4,839 (491.9 um2)            4,010 (267.9 um2)
clock-tree cells             1,622 and 41 gates           778 and 640 gate copies
cells, cell area             72,638, 10,756.0 um2         72,685, 10,671.3 um2
power at TT on the workload  87.1 mW (clock 11.6)         86.7 mW (clock 11.7)
===========================  ===========================  ===========================

Not checked
-----------

DRC runs on 77 of the die's 384 windows that sign-off samples; LVS traces
metal to the cells' pins without device extraction; the SRAMs are black boxes
with typical-only timing (10% derate) and stated power; equivalence and the
RTL comparison run with ``scan_en`` and ``test_mode`` low only. The hold-cell
targets of release 1.1 stay open (README, Closed and open).
