Run 26: 3:2 dies at both levels, record runs
============================================

Each level's die is now the 3:2 rectangle of the area that its frozen core
and an eight-row margin give, with the core of whole sites and rows inside
it from the west and south margins (commit fd2fcf7). Both levels were laid
out again from the floorplan on with ``make signoff RECORD=1`` and ``make
signoff RECORD=1 LEVEL=chondrite_ofe_p4`` in the working build, side by side
at eight threads each, on a machine whose build folder started empty
(synthesis and the stack ran again as well). Nothing else in the RTL,
constraints or flow changed, except the repair stages' retry below, which
the derivative's new floorplan needed.

.. image:: 26_routed.png
   :width: 600

.. image:: 26_routed_p4.png
   :width: 600

The pictures are drawn by ``scripts/layout_picture.py`` from run 26's final
databases, one colour a unit, macros grey, with a legend; the first is
``chondrite_ofe``, the second ``chondrite_ofe_p4``.

Outline
-------

The floorplan stage prints, for the level's netlist and then for the frozen
outline::

    chondrite_ofe
    floorplan: cells 9568.3 um2, macros 8426.9 um2, taps about 201.6 um2, computed die 239.058 x 159.352 um (38094.3 um2)
    floorplan: die 237.870 x 158.577 um (37720.7 um2, aspect 1.50003), core 233.550 x 154.170 um
    chondrite_ofe_p4
    floorplan: cells 11898.1 um2, macros 12640.3 um2, taps about 255.1 um2, computed die 278.100 x 185.435 um (51569.4 um2)
    floorplan: die 278.046 x 185.380 um (51544.2 um2, aspect 1.49987), core 273.726 x 180.900 um

The frozen dies carry the frozen cores' areas with their margins (37,720.6
and 51,544.1 um2) onto a 3:2 rectangle whose width is a whole number of
sites (4,405 and 5,149). The present netlists would give dies 1.0% and 0.05%
larger, within the stage's 2% bound. The cores are 4,325 sites by 571 rows
and 5,069 sites by 670 rows, 0.06% and 0.09% smaller than before. The macro
columns keep their rows and west-packed positions; the east sandwich (UR)
moves east with the core's east edge, by 1.08 um at ``chondrite_ofe`` and by
0.97 um at ``chondrite_ofe_p4``, and the north band is 0.81 um lower at both.
The M7 straps and the feed points are those of the earlier grid, so
``signoff/LEVEL.power.toml`` did not change.

The floorplan check now holds the die, not the core, to 3:2: the die's width
must lie within one site (0.054 um) of 1.5 times its height. On floorplan
databases that release 1.2's floorplan script (commit e4973a2) wrote from
run 26's netlists, and on run 26's own::

    chondrite_ofe     release 1.2 rule  check_floorplan: FAIL die 236.790 x 159.300 um is not 3:2 within a site: width less 1.5 x height is -2.160 um
    chondrite_ofe     run 26            check_floorplan: die 237.870 x 158.577 um, aspect 1.50003, width less 1.5 x height +0.005 um
    chondrite_ofe_p4  release 1.2 rule  check_floorplan: FAIL die 277.074 x 186.030 um is not 3:2 within a site: width less 1.5 x height is -1.971 um
    chondrite_ofe_p4  run 26            check_floorplan: die 278.046 x 185.380 um, aspect 1.49987, width less 1.5 x height -0.024 um

Those runs of the check were on floorplan databases, before placement, so the
placement rules failed there as well; only the die lines are quoted. On run
26's global placement, as CI runs it, the check passes every rule at both
levels, and its self-test, whose broken copy now also has a die of release
1.2's rule (a 3:2 core with an even eight-row margin, -2.160 um at both
levels), rejects every break. The first form of the self-test's die change
called ``odb::Rect`` with four numbers, which this OpenROAD's Tcl does not
take; it crashed and was fixed (commit 91689f4) before the self-test was
counted.

Repair stages: a stopped route is routed again in a new process
----------------------------------------------------------------

At ``chondrite_ofe_p4`` the functional repair pass's route stopped on a
scan-enable pin without an access point (``DRT-1231``,
``gen_up_left.u_path_ul.write_data[74]_reg/SE``). The stage's retry then
routed again in the same OpenROAD process, which kept the stopped route's
markers: 1,268 markers stood through all 64 iterations, the stage's second
route began with them, and the run was stopped there. This is the defect
that run 25 found in trial S3R (64 markers). Commit 6ee41af makes such a
pass write its database and leave with code 3, and make routes the pass again
in a new process with ``ECO_ROUTE_ONLY``, up to ten processes in all. The
derivative's functional pass then took four processes, stopping on
``gen_up_left.u_path_ul.write_data[74]_reg/SE``, then
``u_output.gen_entry[18].value_q[60]_reg/SE``, then
``u_output.gen_entry[20].value_q[28]_reg/SE`` and ``match_q[0][63]_reg/SE``
together, and the fourth routed with 0 markers. The shift pass and both
last passes did not stop.

``chondrite_ofe`` was built before commit 6ee41af, and its route never
stopped. The views step of its own scripts ran the repair stage and the last
passes again with the new script, because their input had changed: the
repaired database (MD5 1992ba5e...) and the last passes' database (MD5
1db30b4d...) came out byte for byte as before, so the fill stage and the GDS
did not run again. The hand-off views were written again, since the last
passes' SPEF carries its date in its header.

Sign-off
--------

``signoff run signoff/LEVEL.toml -j 8 --record``::

    SIGNOFF PASS chondrite_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

    SIGNOFF PASS chondrite_ofe_p4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The runs wrote both levels' rows of ``runs/signoff.csv``. ``signoff/pending``
is empty. At ``chondrite_ofe`` every step of ``make signoff`` passed (9
passed, 0 failed: build, sign-off, worst paths, the reset simulation, scan
shift, layout, floorplan, views, cells, each own script with its self-test).
At ``chondrite_ofe_p4`` 8 passed and 1 failed: the layout step's clock-tree
check (below), after its strap, top-layer, SLVT and utilization checks had
passed, so that step's self-tests did not run. ``make signoff`` took 12,228 s
at ``chondrite_ofe`` (6,241 s to GDS and views, 1,542 s of sign-off, 4,445 s
of own scripts, of which 3,733 s went to the views step's second run of the
repair stages) and 10,190 s at ``chondrite_ofe_p4`` from the repair stage on
(6,621 s to GDS and views, 2,433 s of sign-off, 1,136 s of own scripts),
after a first attempt that ran from the global placement to the stopped
repair stage.

Stage times at eight threads, in seconds:

==============  ==================  ====================
stage           ``chondrite_ofe``   ``chondrite_ofe_p4``
==============  ==================  ====================
synthesis       105                 146
floorplan       88                  105
global place    358                 515
place           126                 150
clock tree      437                 630
global route    467                 749
detail route    1,326               1,716
repair          1,941               4,306 (four processes in the functional pass)
last passes     1,363               1,754
fill            51                  59
==============  ==================  ====================

``chondrite_ofe``'s last passes are timed on the second run in its views
step.

Figures
-------

Sign-off's figures, in ps unless stated, against release 1.2 (run 22):

=========================  ==============================  ==============================
figure                     ``chondrite_ofe``               ``chondrite_ofe_p4``
=========================  ==============================  ==============================
setup func SS / TT / FF    +54.4 / +120.0 / +148.3         +51.4 / +112.1 / +140.5
                           (release 1.2: +63.9 / +124.5 /  (release 1.2: +58.0 / +113.6 /
                           +151.5)                         +140.7)
setup shift SS / TT / FF   +207.4 / +406.7 / +514.2        +171.0 / +359.1 / +462.1
hold func SS / TT / FF     +22.9 / +14.7 / +9.5            +17.1 / +13.3 / +7.6
hold shift SS / TT / FF    +12.0 / +10.4 / +7.8            +15.9 / +13.3 / +7.6
                           (release 1.2: +10.6 / +13.6 /   (release 1.2: +14.3 / +12.5 /
                           +9.1)                           +9.5)
timed endpoints            50,657                          62,599
cells after synthesis      64,309                          80,343
placed cells (area)        72,738 (10,665.4 um2)           93,135 (13,491.8 um2)
die                        237.870 x 158.577 um,           278.046 x 185.380 um,
                           37,720.7 um2                    51,544.2 um2
core                       36,006.4 um2                    49,517.0 um2
wire length                432,675 um                      569,891 um
power at TT                86.4 mW (clock 11.3 mW)         120.4 mW (clock 15.8 mW)
static IR drop             VDD 1.04%, VSS 1.09%            VDD 1.47%, VSS 1.38%
clock-pin slew at TT       32.0 ps                         32.9 ps
port registers from mean   clk 21.9, hclk 6.1              clk 27.9, hclk 3.7
DRC windows sampled        77 of 384, clean                107 of 532, clean
throughput                 1.0 pixel per cycle             1.0 pixel per cycle
=========================  ==============================  ==============================

Worst paths
-----------

``make worst-paths`` on run 26's sign-off reports, ``chondrite_ofe``::

    mode   check     start                                      end                                           launch  capture  crpr  uncertainty   slack
    func   setup SS  u_path_ur.gen_control[2].p1_copy_q[1]_reg  u_path_ur.path_cost_q[3][85]_reg               242.7    208.5  28.7         30.0   +54.4
    func   hold FF   u_input.frame_count[0][8]_reg              u_input.frame_count[0][9]_reg                  144.0    169.6  20.4          8.0    +9.5
    shift  setup SS  rst_n                                      u_input.frame_count[1][13]_reg    port 0.0 ref 238.5        -     -            -  +207.4
    shift  hold FF   scan_in[0]                                 u_input.pix_data[24]_reg          port 0.0 ref 142.7    155.0   0.0          8.0    +7.8

and ``chondrite_ofe_p4``::

    mode   check     start                                                     end                                                                      launch  capture  crpr  uncertainty   slack
    func   setup SS  gen_up_left.u_path_ul.gen_select[1].select_copy_q[0]_reg  gen_up_left.u_path_ul.path_cost_q[3][38]_reg                              271.1    216.7  26.4         30.0   +51.4
    func   hold FF   gen_up_left.u_path_ul.u_bank1_wide.rdata_q[53]_reg        gen_up_left.u_path_ul.gen_hold.gen_stream[2].stored[53]_reg               165.1    256.7  22.0          8.0    +7.6
    shift  setup SS  rst_n                                                     u_output.read_pointer[3]_reg                                 port 0.0 ref 260.6        -     -            -  +171.0
    shift  hold FF   gen_up_left.u_path_ul.u_bank1_wide.rdata_q[53]_reg        gen_up_left.u_path_ul.gen_hold.gen_stream[2].stored[53]_reg               165.1    256.7  22.0          8.0    +7.6

The released level's worst setup path is the same UR control copy to a path
cost register as in release 1.2, with 9.5 ps less slack; its worst hold in shift is
now the first scan input's port path, 7.8 ps above zero against the job
target of 5.

Own scripts
-----------

=========================  ==============================  ==============================
script                     ``chondrite_ofe``               ``chondrite_ofe_p4``
=========================  ==============================  ==============================
scan shift                 16 chains, 1,433 bits           16 chains, 1,610 bits
strap share M6 / M7        17.4% / 15.6%                   17.4% / 15.9%
M8, M9, V7, V8, V9         no shape                        no shape
SLVT                       2.7% of 72,738 cells            2.0% of 93,135 cells
starting utilization       50.4%                           49.9%
clk at SS                  214.1 to 261.2 ps, skew 47.1    231.0 to 333.9 ps, skew 102.9
                           (limits 280, 60): PASS          (limits 300, 60): FAIL
hclk at SS                 103.7 to 116.8 ps               93.2 to 109.7 ps
floorplan check (placed)   PASS                            PASS
=========================  ==============================  ==============================

The derivative's clock tree misses both targets. ``make check-layout``::

    check_clock_tree: FAIL clk insertion 333.9 ps at ss (limit 300 ps)
    check_clock_tree: FAIL clk skew 102.9 ps at ss (limit 60 ps)
    check_clock_tree: clk 14232 sinks, ss arrival 231.0 to 333.9 ps, mean 261.3 ps, ff arrival 140.6 to 208.7 ps, skew 68.0 ps
    check_clock_tree: PASS hclk insertion 109.7 ps at ss (limit 300 ps)

Arrival by branch at SS, in ps, for the late branches and the ungated
registers (the tree stage's report before repair, and the final extraction):

===================================================  =================  =================
branch                                               tree stage         final extraction
===================================================  =================  =================
UL hold-register gates, streams 0 to 3 (192 each)    271.0 to 337.9     247.5 to 333.9
UL bank 0 wide capture (128)                         278.8 to 336.7     262.9 to 333.0
UR bank 1 wide capture (128)                         296.3 to 333.0     276.9 to 317.2
UR bank 0 wide capture (128)                         304.3 to 321.2     283.2 to 303.2
SRAMs (12)                                           270.3 to 297.9     252.5 to 282.3
ungated registers (8,216)                            248.5 to 296.8     231.0 to 279.1
===================================================  =================  =================

In release 1.2's record run 21 the tree stage read 308.5 ps at most, from UR
bank 1's wide capture gate, and the UL hold-register gates were not among
the late branches. The clock settings are the same, so the tree built on the
new floorplan puts some copies of these gates, or the buffers that feed them,
about 30 ps later than before. A read of the final database at SS (a short
script outside the repository, on run 26's extraction) finds every one of
the 432 sinks later than 300 ps on one of 31 gate copies: the UL path's
hold-register and bank 0 capture copies at x 21 to 41 um, y 15 to 30 um, and
UR's wide capture copies at x 239 to 256 um, y 21 to 50 um (die
coordinates), the south ends of the two outermost channels. The latest sink,
``gen_up_left.u_path_ul.gen_hold.gen_stream[0].stored[49]_reg``, is clocked
through::

    clk_port_buffer10804             BUFx24_ASAP7_75t_SL   (101.0,   2.7)  output at  31.9 ps
    clkbuf_0_clk_trunk10804          BUFx16f_ASAP7_75t_SL  (130.9,  98.0)             88.3
    clkbuf_1_0_0_clk_trunk10804      BUFx12f_ASAP7_75t_SL  (100.4,  98.0)            111.1
    clkbuf_2_0_0_clk_trunk10804      BUFx12f_ASAP7_75t_SL  (110.4,  75.1)            137.0
    clkbuf_3_0_0_clk_trunk10804      BUFx12f_ASAP7_75t_SL  ( 56.4,  36.5)            207.5  (slew 94.6 ps)
    ...gen_stream[0].u_hold_gate.u_cell_part4  ICGx4_ASAP7_75t_L  (26.1, 30.0)  clock pin 277.7 (slew 228.8 ps), output 332.5

The net of ``clkbuf_3_0_0`` has 33 loads over x 21 to 102 um and y 15 to 48
um: 28 ``ICGx4`` gate copies, 4 leaf buffers and the load cell ``clkload0``
(``CKINVDCx8``, at (102, 48)), with 49.9 to 73.6 fF of pins and 20.0 fF of
wire. The tree's split of upper buffers whose loads span more than 45 um
(``branch_span_um``) did not act on it. Why was not read in this run. Sign-off's clock figures pass: port registers within 27.9 ps of the mean
(limit 50), clock-pin slew 32.9 ps at TT (limit 60), and its own skew figure
reads 86.9 ps, which it does not bound.

Hold cells (``make hold-cells`` on the final databases):

=====================  ===================  ===================
class                  ``chondrite_ofe``    ``chondrite_ofe_p4``
=====================  ===================  ===================
input port             1,652                1,785
SRAM input             5                    795
scan SI                1,323                1,910
register to register   1,116                2,561
total (area)           4,096 (273.3 um2)    7,051 (492.8 um2)
at the tree stage      2,207                5,326
most on one input      2                    3
=====================  ===================  ===================

``chondrite_ofe`` has 4,096 hold cells against release 1.2's 4,010 (267.9
um2), 5.6% of its placed cells; ``chondrite_ofe_p4`` has 7,051 against release 1.2's 6,541 (456.2 um2), 7.6% of its placed cells against 7.1%. The classifier first
stopped on one delay cell at ``chondrite_ofe`` that design repair had placed
on a long wire (``wire10879``, ``HB1xp67``), which it did not know; it now
counts such cells as repair buffers, as the cell count does (commit
793456c), and 116 delay cells of repair stand beside the hold cells there.

Clock-tree cells: ``chondrite_ofe`` 747 tree buffers (200.8 um2) and 628
clock-gate copies (192.3 um2); ``chondrite_ofe_p4`` 930 tree buffers (246.8 um2, two of them balance buffers) and 769 clock-gate copies (235.5 um2).

CI
--

``bash .ci/run`` on a fresh clone of commit 4a0bca1 with an empty HOME and
the machine's tools, beside the derivative's repair stages and sign-off: 17
passed, 0 failed, in 1,256 s. The floorplan step passed at both levels on the
new placed databases, and the floorplan self-test rejected the broken copy's
die at both. Commits after 4a0bca1 change scripts that CI does not run and
documents.
