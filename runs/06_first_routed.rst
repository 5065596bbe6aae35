Run 06: frozen outline, balanced port registers, first routed design
=====================================================================

Commits cfd1314 (floorplan), cd613da (clock tree) and fc482f1 (port
buffers), RTL of 3fe9777. Every stage was rebuilt from synthesis on a new
machine, at eight threads.

Floorplan
---------

The outline is now fixed at the figures that 50% utilization gives for the
frozen netlist: 9,386 um2 of cells (flops counted as their scan twins),
8,427 um2 of macros and about 200 um2 of taps make a core of
232.470 x 154.980 um in a die of 236.790 x 159.300 um (37,720.6 um2).
These equal run 03's core, so nothing moved for that reason.

Run 05's router reported 3,012 "Rect Only" markers on M4 after its first
iteration. The SRAM signal pins are on M4 at 0.060 um plus multiples of
0.288 um from the macro origin, and the macros stood on the 0.27 um row grid
at y = 14.31 and 98.31 um, 6 nm off the M4 tracks (0.012 um plus multiples
of 0.048 um). The rows now snap to 2.16 um (15.12 and 99.36 um), and the
floorplan stops on any macro pin off the tracks. On the old placement it
stops as expected::

    Error: floorplan.tcl, 207 floorplan: pin u_path_u.u_bank0_narrow.u_macro/rd_out[0] of u_path_u.u_bank0_narrow.u_macro lies off the m4 tracks

After the fix the first iteration had no "Rect Only" marker.

Clock tree
----------

In run 04b the candidate port registers were clocked about 80 ps ahead of
the mean arrival at global route, and clk insertion reached 430 ps. Three
changes:

- After the tree, the flow measures each port register's arrival against
  the mean at SS and FF and puts a ``BUFx6f`` between a leaf net and its port
  registers wherever they are more than 8 ps early on average, and measures
  again (19 buffers in one round for clk, one for hclk).
- Clock buffers are SLVT. With LVT ones the slowest gated branch reached
  427 ps at SS, and the tree builder padded every other branch towards it
  with four or five delay buffers at the roots.
- Clock nets route on M4 to M7. In run 04b they ran on M2 and M3, at well
  above the M5 resistance that the tree was built for.

=====================================  ==================  ==================
figure (clk, SS unless named)          before              after
=====================================  ==================  ==================
port registers against the mean, SS    -32.9 .. +15.8 ps   -8.4 .. +11.8 ps
port registers against the mean, FF    -19.0 .. +23.8 ps   -5.6 .. +19.7 ps
hclk port registers, SS and FF         -9.7 .. +12.4 ps    -8.5 .. +9.5 ps
clk latency, early to late             304.3 .. 427.5 ps   268.1 .. 373.2 ps
hclk latency, early to late            182.5 .. 233.1 ps   158.9 .. 208.1 ps
=====================================  ==================  ==================

"Before" is the first tree of this run, with LVT buffers and no balancing,
and "after" the tree of commit cd613da, both from the stage's own reports
(port registers after repair, latency with early and late derates). The own
check on the global-route database gives clk insertion 373.2 ps and skew
59.3 ps, hclk 208.1 ps and 24.5 ps, against 400 ps and 100 ps.

Port buffers
------------

A probe of sign-off's structure and crossings checks on the global-route
database showed that the ports went straight to the registers, where sign-off
wants a buffer or pad at every port that switches. The place stage now runs
``buffer_ports`` (943 inputs, 97 outputs) and gives the 18 test inputs, which
the functional constraints hold by case analysis, a buffer each. The same
probe led to the crossing entries and the allowed constant and unread ports
in the sign-off configuration (both checks then passed).

Results
-------

======================================  ================  ================
figure                                  cd613da           fc482f1
======================================  ================  ================
placed cells (no taps, no macros)       67,725            68,121
SS setup after the tree                 +0.1 ps           +0.1 ps
global route overflow                   0                 0
SS setup, global route                  +0.1 ps           +0.1 ps
hold FF / SS, global route              +5.1 / +11.6 ps   +5.0 / +12.9 ps
router violations by iteration          17,314, 2,722,    18,002, 2,526,
                                        1,790, 132, 34,   1,721, 135, 11,
                                        1, 1, 0           0
detailed route time                     25 min            23 min
SS setup, extracted                     +3.0 ps           -10.6 ps (4 ends)
hold FF / SS, extracted                 -2.1 / +0.6 ps    -2.9 / +10.9 ps
wire length, vias                       478,060 um        481,859 um, 701,557
======================================  ================  ================

The four setup misses at fc482f1 end on ``u_path_u.path_cost_q[3]``. The
hold misses are on a few short paths, which the repair on the routed
database takes up (run 07).
