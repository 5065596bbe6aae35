Run 27: the derivative's clock tree on its 3:2 die, record run
==============================================================

Run 26 laid ``chondrite_ofe_p4`` out on its 3:2 die with release 1.2's clock
settings, and the project's clock-tree check failed there: ``clk`` insertion
333.9 ps against the 300 ps target and skew 102.9 ps against 60 ps at SS on
the final extraction. This run reads why, tries the tree stage on run 26's
placed database, and lays the derivative out again from the tree stage on
with the chosen settings (commit 2020bf6), with ``make signoff RECORD=1
LEVEL=chondrite_ofe_p4`` in the working build at eight threads.
``chondrite_ofe`` keeps its settings; its tree stage was run again under the
new scripts and its three tree-stage databases came out byte for byte as in
run 26 (MD5 59c672a9..., ab6efa12..., e0ac99fb...), so no later stage of it
ran again and its record rows of run 26 stand.

.. image:: 27_routed_p4.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from run 27's final
database of ``chondrite_ofe_p4``, one colour a unit, macros grey, with a
legend.

Cause
-----

Read on run 26's databases of ``chondrite_ofe_p4`` with two short scripts,
``runs/27_upper_nets.tcl`` (each upper clock net's loads and span) and
``runs/27_gate_tree.tcl`` (the gate tree from the trunk down, with each
buffer's output arrival and slew at SS on estimated wires), and with
``runs/27_late_gates.tcl`` (the sinks later than a bound, grouped by the gate
copy in front of them).

The tree stage builds the gate copies' tree beside the register tree, and its
last upper level drives the copies and leaf buffers directly. Two steps of
the stage then load the nets of that level and the one above it:

* ``advance_late_gates`` moves every copy more than 15 ps late up one level,
  from its leaf onto the last upper net. At the derivative it moved 91 copies
  (27 at the released level), after ``split_clock_branches`` had split the
  upper nets by span. In the tree-stage database of run 26 the UL net of
  ``clkbuf_3_0_0_clk_trunk10804`` so carried 28 ``ICGx4`` copies, 4 leaf
  buffers and the load cell ``clkload0`` over 77.9 um. This is why the
  45 um split did not act on it: the net was loaded after the split.
* ``split_clock_branches`` puts every copy that it makes on the net above.
  In trial a's database (below), ``clkbuf_3_5_0_clk_trunk10804`` in the east
  had become ten buffers, and the
  second-level net of ``clkbuf_2_2_0_clk_trunk10804`` at (175, 127) then drove
  16 buffers down to (231, 60) and (237, 50), with 75.1 ps of slew. The
  stage from that buffer's output (158.8 ps) to the copy
  ``clkbuf_3_5_0_clk_trunk10804_branch2`` at (203, 66) took 96.6 ps, against
  39.4 ps from ``clkbuf_2_3_0`` to ``clkbuf_3_6_0`` in the north, and the UR
  wide capture copies behind it were the latest sinks.

The released level's second-level nets carry the last level's copies too
(up to 8 buffers over 77.3 um in run 26's tree-stage database), and it moved
27 copies up; its tree met both targets in run 26 (261.2 ps, skew 47.1 ps),
and its settings stay as they were.

Trials
------

Each trial is the tree stage of commit 35c3544 on run 26's placed database
of ``chondrite_ofe_p4``, with the lines after ``advance_late_gates`` changed
(``runs/27_trial.sh``, which writes each trial's script; the second-level
split is ``runs/27_upper_split.tcl``). The project's clock-tree check then
read the trial's database on estimated parasitics, at SS:

=====  ===========================================  ===============  ==============  =============
trial  change after the copies' tree is built       database         clk insertion   clk skew
=====  ===========================================  ===============  ==============  =============
r26    none: run 26's own tree stage                after repair     337.9 ps        89.4 ps
r26    none: run 26's own tree stage                before repair    353.0 ps
a      last upper level split again after the       after repair     322.0 ps        73.5 ps
       advance
b      no copy advanced                             before repair    328.9 ps
c      as a, then the second level split (45 um)    before repair    310.3 ps
d      as c, at most 8 loads a part in a's split    before repair    311.4 ps
e      no copy advanced, second level split         before repair    310.3 ps
cf     c through the whole stage                    after repair     297.9 ps        49.4 ps
ef     e through the whole stage                    after repair     297.9 ps        49.4 ps
=====  ===========================================  ===============  ==============  =============

Before repair the skew is not a figure of the tree: the candidate registers'
branch is delayed to its place after that database is written, so the
earliest sinks there (187.2 ps) are that branch's. The latest sink of c and
e before repair (310.3 ps) is an ungated register under
``clkbuf_1_0_0_clk_trunk10804_regs``; after repair the latest in cf and ef,
297.9 ps, is one register there too. The latest gated sinks after repair are
the UL hold-register copies: 297.8 ps in cf, which advanced them onto the
upper net again (18 loads after its second split), and 294.4 ps in ef, which
left them on their leaves. Both read 14.5 and 13.8 ps of setup at SS and
3.8 and 3.9 ps of hold at FF on the stage's estimated wires (run 26's stage:
15.4 and 3.9 ps). The flow takes ef, the simpler rule with the earlier gate
copies: at the derivative no copy moves up (``late_gate_ps`` empty), and the
gate tree's second-level buffers whose loads are clock buffers and copies and
span more than 45 um get a copy for each part, halfway towards it
(``upper_branch_span_um`` 45, ``split_upper_clock_branches``). In ef the east
second level became five buffers with 19.3 to 29.7 ps of slew, and the last
level's outputs there stand at 191.0 to 207.6 ps.

The released level's clock file sets ``late_gate_ps`` to 15 and
``upper_branch_span_um`` to 0, which is release 1.2's behaviour. The split's
step that places a copy for each part is now one procedure
(``clone_clock_driver``) for both levels of split; the released level's
identical databases above show that the last level's split is unchanged by
it.

The record run's tree-stage database before the shift repair (``func.odb``)
came out byte for byte as trial ef's (MD5 5761e988...), although the trial
ran at four threads, called the move of late copies with a bound that moved
none, and named its copies as the flow does (``_upper``). The project's
clock-tree check reads it at 248.5 to 297.9 ps (skew 49.4 ps) at SS on
estimated wires. The derivative's tree stage in this run printed::

    split_clock_branches: 76 clones for upper tree buffers whose loads span more than 45 um
    split_upper_clock_branches: 13 clones for level 2 buffers whose loads span more than 45 um

Sign-off
--------

``signoff run signoff/chondrite_ofe_p4.toml -j 8 --record``::

    SIGNOFF PASS chondrite_ofe_p4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The run wrote the derivative's rows of ``runs/signoff.csv``; five of its 14
figures changed (setup slack, hold slack, cell area, wire length, power).
``signoff/pending`` is empty. Every step of ``make signoff`` passed (9
passed, 0 failed: build, sign-off, worst paths, the reset simulation, scan
shift, layout, floorplan, views, cells, each own script with its self-test),
in 8,992 s: 6,326 s to GDS and views from the tree stage on, 1,681 s of
sign-off and 985 s of own scripts. The functional repair pass's route
stopped once on a scan-enable pin without an access point
(``u_output.gen_entry[16].value_q[5]_reg/SE``, ``DRT-1231``) and routed
clean in its second process.

Stage times at eight threads, in seconds: clock tree 537, global route 604,
detail route 1,377, repair 2,141, last passes 1,290, fill 42.

Figures
-------

Sign-off's figures, in ps unless stated, against run 26:

=========================  ==============================  ==============================
figure                     run 27                          run 26
=========================  ==============================  ==============================
setup func SS / TT / FF    +29.3 / +87.7 / +117.7          +51.4 / +112.1 / +140.5
setup shift SS / TT / FF   +177.2 / +366.4 / +469.9        +171.0 / +359.1 / +462.1
hold func SS / TT / FF     +21.8 / +13.7 / +7.8            +17.1 / +13.3 / +7.6
hold shift SS / TT / FF    +17.2 / +13.7 / +7.8            +15.9 / +13.3 / +7.6
timed endpoints            62,599                          62,599
placed cells (area)        92,865 (13,461.1 um2)           93,135 (13,491.8 um2)
wire length                570,231 um                      569,891 um
power at TT                119.6 mW (clock 15.0 mW)        120.4 mW (clock 15.8 mW)
static IR drop             VDD 1.24% (8.69 mV),            VDD 1.47%, VSS 1.38%
                           VSS 1.89% (13.2 mV)
clock-pin slew at TT       32.7 ps                         32.9 ps
port registers from mean   clk 18.8, hclk 4.2              clk 27.9, hclk 3.7
DRC windows sampled        107 of 532, clean               107 of 532, clean
throughput                 1.0 pixel per cycle             1.0 pixel per cycle
=========================  ==============================  ==============================

The worst drop of both rails is at x 100.9 um, y 98.0 um, at
``clkbuf_1_0_0_clk_trunk10804`` (VDD) and at
``u_path_u.u_bank0_wide.u_macro_clock_buffer`` (VSS); why the VSS drop rose
by 0.5 points was not read. Both stay within the 3% limit.

Worst paths (``make worst-paths LEVEL=chondrite_ofe_p4``)::

    mode   check     start                                   end                                                   launch  capture  crpr  uncertainty   slack
    func   setup SS  cand_valid                              u_input.cand_ready_reg                  port 650.0 ref 257.0    208.8   0.0         30.0   +29.3
    func   hold FF   u_path_ur.u_bank0_wide.rdata_q[76]_reg  u_path_ur.u_bank0_wide.rdata_q[79]_reg                 158.0    190.6  16.2          8.0    +7.8
    shift  setup SS  rst_n                                   u_output.read_pointer[3]_reg              port 0.0 ref 257.0        -     -            -  +177.2
    shift  hold FF   u_path_ur.u_bank0_wide.rdata_q[76]_reg  u_path_ur.u_bank0_wide.rdata_q[79]_reg                 158.0    190.6  16.2          8.0    +7.8

The worst setup path is now the candidate input ``cand_valid`` to the
register of ``cand_ready``: its budget counts from the mean arrival (257.0
ps), and the register's clock, on the candidate branch that stands early for
hold, arrives at 208.8 ps. Its slack is 9.3 ps above the job target of +20.

Own scripts
-----------

=========================  ==============================
script                     ``chondrite_ofe_p4``, run 27
=========================  ==============================
scan shift                 16 chains, 1,610 bits
strap share M6 / M7        17.4% / 15.9%
M8, M9, V7, V8, V9         no shape
SLVT                       2.0% of 92,865 cells
starting utilization       49.9%
clk at SS                  233.2 to 280.3 ps, skew 47.2
                           (limits 300, 60): PASS
hclk at SS                 93.0 to 109.4 ps
floorplan check (placed)   PASS
=========================  ==============================

``make check-layout``::

    check_clock_tree: PASS clk insertion 280.3 ps at ss (limit 300 ps)
    check_clock_tree: PASS clk skew 47.2 ps at ss (limit 60 ps)
    check_clock_tree: clk 14232 sinks, ss arrival 233.2 to 280.3 ps, mean 257.6 ps, ff arrival 138.3 to 174.4 ps, skew 36.2 ps
    check_clock_tree: PASS hclk insertion 109.4 ps at ss (limit 300 ps)

Arrival by branch at SS on the final extraction, in ps, for run 26's late
branches and the ungated registers:

===================================================  =================  =================
branch                                               run 27             run 26
===================================================  =================  =================
UL hold-register gates, streams 0 to 3 (192 each)    241.8 to 279.5     247.5 to 333.9
UL bank 0 wide capture (128)                         260.9 to 279.4     262.9 to 333.0
UR bank 1 wide capture (128)                         244.8 to 271.7     276.9 to 317.2
UR bank 0 wide capture (128)                         257.8 to 266.9     283.2 to 303.2
SRAMs (12)                                           254.4 to 280.3     252.5 to 282.3
ungated registers (8,216)                            233.2 to 280.3     231.0 to 279.1
===================================================  =================  =================

At the detailed route, before the repair stages, the same check read 280.6
ps and 47.2 ps of skew. Release 1.2's derivative (run 21) had 287.1 ps and
49.3 ps.

Hold cells (``make hold-cells LEVEL=chondrite_ofe_p4``):

=====================  ===================  ===================
class                  run 27               run 26
=====================  ===================  ===================
input port             1,724                1,785
SRAM input             1,099                795
scan SI                1,563                1,910
register to register   2,456                2,561
total (area)           6,842 (477.6 um2)    7,051 (492.8 um2)
at the tree stage      5,281                5,326
most on one input      3                    3
=====================  ===================  ===================

6,842 hold cells are 7.4% of the placed cells, against release 1.1's 5.5%
(open, as before). 221 delay cells placed by repair (12.9 um2) stand beside
them and are not counted.

Clock-tree cells: 925 tree buffers (245.7 um2) and 769 clock-gate copies
(235.5 um2).

CI
--

CI does not run the tree stage. ``bash .ci/run`` on a fresh clone of commit
20dcd53 with an empty HOME and the machine's tools, with nothing else
running: 17 passed, 0 failed, in 948 s.
