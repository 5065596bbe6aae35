Run 14: gates at their registers, early candidate registers, margins by stage (record run)
==========================================================================================

Run 14 ran ``make signoff RECORD=1`` at eight threads in the working build
on the flow scripts of 450cfe5 (RTL of dbe3eb6). Its ``--record`` wrote
``runs/signoff.csv``, which was not committed, because the run failed
sign-off. It is no release run. Every stage from synthesis on
had been rebuilt in that build during the clock-tree trials, and the build
step reran the stages from the clock tree on, whose inputs had changed
(4,706 s: clock tree 338 s, global route 297 s, detailed route 1,202 s,
repair 1,897 s, last pass 597 s).

.. image:: 14_routed.png
   :width: 600

Causes read from release 1.0
----------------------------

Release 1.0 (run 13) kept one clock gate per enable. The tree builder built
a tree of up to six levels behind each gate, treated the 40 gates as macros
on a tree of their own, and padded the register tree to the deepest gated
branch with five delay buffers at its root. At sign-off the registers behind
``u_input``'s gate (1,036 candidate registers) arrived at up to 355 ps and the
output queue's at up to 365 ps, against 302 ps for the earliest ungated
register. The candidate registers' hold checks count from the mean arrival
with no shared clock path, so 5% derate on both clocks over about 330 ps,
8 ps of uncertainty and the hold time came to about 68 ps, and the clock-tree
stage covered it with two ``HB4xp67`` on each input, the longest delay cell
being the one the resizer takes.

The worst setup path (+5.2 ps) started at the upper-right path's bank select
register, whose fan-out to 192 mux bits cost 182 ps in five buffer levels
ahead of the twelve-level saturating update.

Changes
-------

- RTL (dbe3eb6): the first loop stage's controls are registered in unmerged
  copies, the bank select once per pair of path costs and the penalties,
  start flag and the left path's one-hot stream select once per group of
  four.
- Clock tree (450cfe5): every gate is cloned for each group of at most 20 of
  its registers within 25 um (``ICGx4``), and no tree is built behind a
  gate. A ``BUFx24`` at the ``clk`` pin drives the trunk. Upper buffers
  whose loads span more than 45 um are split. Each SRAM has a buffer of its
  own two levels above its nearest leaf. The candidate registers' gates hang
  on a branch of their own, delayed until each part stands about 20 ps ahead
  of the mean at FF.
- Repair: delay cells ``HB1xp67`` and ``HB2xp67`` only, hold repair without
  setup violations before routing, and setup margins of 20, 20, 40, 30 and
  25 ps at placement, clock tree, global route, the repair stage and its last
  pass (the plan's repair margins).

Clock-tree stage and global route
---------------------------------

Both builds were judged at the clock-tree stage and at global route before
routing. Figures are the stages' own, on estimated parasitics (hold cells
and cells by ``make hold-cells`` and ``count_cells`` on the stage
databases).

=======================================  =================  =================
figure                                   release 1.0        run 14
=======================================  =================  =================
clock tree: clk arrival at SS (ps)       329.7 to 393.9     219.0 to 281.1
clock tree: setup WNS at SS before        -85.4 (repair      +20.4 (repair
repair / after (ps)                      from -44.5)        from -309.6)
clock tree: hold cells (func + shift)    4,861 (496.1 um2)  3,828 (279.1 um2)
global route: setup WNS before repair    -135.9             -32.8
global route: setup WNS / TNS after      -3.5 / -16.5       +40.2 / 0
global route: hold at FF after           +5.0               +10.0
global route: overflow                   0                  0
global route: wire length (um)           575,177            551,248
global route: hold cells                 4,793 (489.2 um2)  3,949 (287.9 um2)
global route: cells, cell area           72,580, 10,751     72,506, 10,664
=======================================  =================  =================

The -309.6 ps before repair at the clock tree is the ``cand_ready`` output,
whose register now also drives the enables of the 56 copies of the port
gate; the repair splits that net. Hold cells at global route by class:

==========================  ==============  ==============
class                       release 1.0     run 14
==========================  ==============  ==============
input port                  1,817 (185.4)   1,235 (90.0)
SRAM input                  542 (55.3)      4 (0.3)
scan SI                     1,042 (106.4)   1,392 (101.5)
register to register        1,392 (142.1)   1,318 (96.1)
==========================  ==============  ==============

Routed design
-------------

=============================  ========  ========  ========  ======
database, its own parasitics   setup SS  hold FF   hold SS   router
=============================  ========  ========  ========  ======
detailed route                 +61.5     +4.5      +16.4     0
repair, functional             +58.0     +7.6      +17.8     519
repair, shift (shift)          +222.2    +8.6      +6.7      0
last pass                      +57.9     +9.3      +18.4     0
=============================  ========  ========  ========  ======

The functional pass's router stopped at 519 markers after its last
iteration, most of them shorts and corner spacing, and the stage does not
stop on them. The shift pass's routing, which runs over the same region,
ended at 0, and so did the last pass. The stage should stop on markers left
by any pass, and it does not yet.

Clock arrival by branch at SS on the last pass's extraction (ps):

=================================  ======  ==============  ==============
branch                             sinks   release 1.0     run 14
=================================  ======  ==============  ==============
ungated registers                  6,866   302.0 to 351.6  224.8 to 256.7
``u_input`` port gate (candidate)  1,036   319.6 to 355.3  198.3 to 241.2
output queue gates (23)            1,472   328.4 to 365.2  219.2 to 247.4
left path state gates (4)          768     310.2 to 342.2  220.4 to 240.6
SRAM capture gates (8)             768     305.3 to 346.8  231.2 to 262.2
pending gates (2)                  402     310.5 to 340.7  230.2 to 245.2
SRAM clock pins                    8       324.3 to 358.6  212.1 to 226.4
``hclk`` registers                 364     138.7 to 154.9  99.1 to 116.9
=================================  ======  ==============  ==============

``make check-clock-tree`` on the final database: ``clk`` insertion 262.2 ps
(limit 280), skew 63.9 ps (limit 60, FAIL), mean 237.7 ps; ``hclk`` 116.9 and
17.8 ps. The skew miss is the candidate branch, whose earliest registers
stand 39 ps ahead of the mean by design but whose parts spread over 43 ps,
because the branch's far ends sit 110 um from its root.

Hold cells on the final database (``make hold-cells``):

==========================  ==============  ==============
class                       release 1.0     run 14
==========================  ==============  ==============
input port                  1,831 (186.3)   1,652 (114.4)
SRAM input                  542 (55.3)      4 (0.3)
scan SI                     1,059 (107.3)   1,522 (109.1)
register to register        1,407 (142.9)   1,393 (100.5)
all                         4,839 (491.9)   4,571 (324.2)
==========================  ==============  ==============

Run 14's cells are 3,949 ``HB2xp67`` and 622 ``HB1xp67``; 926 of the 976
inputs carry a delay cell and at most three lie on one. The targets of at
most 3,200 hold cells, at most 246 um2 and one cell per input are not met.
The causes read on the stage databases:

- The candidate registers in the branch's near parts stand about 20 ps ahead
  of the mean at FF, but the far parts stand up to 5 ps behind it, and each
  of their inputs needs two ``HB2xp67`` (``cand_data[275]``: capture at
  180.9 ps against the reference register's early 160.3 ps at FF, slack
  -24.5 ps without its cells).
- The shift pass of the clock-tree stage still repairs hold to 10 ps while
  the functional pass was brought to 5 ps, so it added 1,127 cells on
  functional paths that it times with ``scan_en`` free.
- The repair stage adds every delay cell that routing and extraction still
  need (622 ``HB1xp67`` at margins of 8 and 10 ps).

Cells by kind (final): 73,133 cells, 10,700.4 um2 (release 1.0: 72,638,
10,756): 52,371 logic, 11,879 scan flops, 640 clock gates (196.0 um2), 706
clock tree (189.5 um2), 4,571 hold (324.2 um2), 1,870 repair, 1,078 port
buffers, 16 scan-out gates.

Trials that were dropped
------------------------

The tree was judged at the clock-tree stage on release 1.0's placement and
then on the new netlist, with these results at SS on estimated wires:

- Gate copies with ``-no_insertion_delay``: every gated branch got a tree of
  two levels behind its gate, 196 to 338 ps.
- Copies hoisted one level above their leaves, and then hung from the net
  above the nearest register leaf: 31 nets took 535 gates and their branches
  reached 313 to 385 ps.
- Splitting every upper tree buffer by span, and upper buffers by count:
  the parents of the copies took the load, up to 369 ps.
- A second tree-builder run for the candidate branch in the same session
  stopped in its characterization (CTS-0065), so the branch is built by
  the stage's own procedure.
- The candidate branch fed from the pin's own net slowed every other branch
  by about 25 ps through that net's wire, so it is fed from the trunk.

Sign-off
--------

``signoff run signoff/chondrite_ofe.toml --record`` (1,119 s):

::

    FAIL  electrical   7 of 13 items passed, 379 s
        fail slew/func/SS: 505 pins over; worst u_output.gen_entry[1].u_gate.u_cell_part11_split1/SE 1.582 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 381 s
    PASS  clocks       16 of 16 items passed, 1067 s
    PASS  routing      7 of 7 items passed, 1106 s
    SIGNOFF FAIL chondrite_ofe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, size, structure, design, equivalence, bench,
coverage (100% lines, 98.9% branches), placement, crossings, LVS (wire
trace), grid, parasitics, corners, power, macros, RTL, gate simulation, IR,
mutants (100%), DRC (0 violations on the 77 sampled windows), exceptions,
constrained, SDC, routing (0 markers) and goals.

=========================  ==================  ==================
figure (sign-off's)        release 1.0         run 14
=========================  ==================  ==================
setup func SS / TT / FF    +5.2 / +106.2 /     +58.2 / +113.9 /
                           +149.4              +144.9
setup shift SS             +76.8               +221.9
hold func SS / TT / FF     +14.6 / +12.7 /     +18.4 / +13.7 /
                           +5.1                +9.3
hold shift SS / TT / FF    +4.2 / +5.5 / +3.9  +6.6 / +13.5 / +8.3
clock latency, mean (ps)   304.7               219.6
clock skew, port skew      56.4, 34.1          56.8, 35.4
clock-pin slew at TT (ps)  35.2                31.5
power at TT (mW)           87.1 (clock 11.6)   86.3 (clock 11.1)
IR drop, worst rail        1.49% (10.46 mV)    1.53% (10.74 mV)
cells, cell area (um2)     72,638, 10,756.0    73,133, 10,700.4
wire length (um)           454,340             432,016
timed endpoints            48,279              50,681
=========================  ==================  ==================

Worst paths, read from the run's reports with ``make worst-paths``:

::

    mode   check     start                                   end                                      launch               capture  crpr  uncertainty   slack
    func   setup SS  u_input.cand_ready_reg                  cand_ready                                240.9  port 650.0 ref 237.4   0.0         30.0   +58.2
    func   hold FF   u_path_ur.u_bank0_wide.rdata_q[97]_reg  u_path_ur.u_bank0_wide.rdata_q[96]_reg    148.7                 182.9  23.4          8.0    +9.3
    shift  setup SS  rst_n                                   u_input.frame_count[0][0]_reg            port 0.0 ref 237.4           -     -            -  +221.9
    shift  hold FF   scan_in[4]                              u_left_path.gen_state[0].stored[40]_reg  port 0.0 ref 141.9       159.3   0.0          8.0    +8.3

The worst setup path is now the ``cand_ready`` output, whose register also
drives the enables of the port gate's 56 copies. The release 1.0 worst path
(the upper-right path's bank select) no longer limits.

The slew failure is the clock-gate copies' SE pins. The copies are made in
the clock-tree stage and take ``scan_en`` from the net that placement had
buffered for its loads then, and the clock-tree and repair stages repair
design with ``scan_en`` held at 0, which shows them no transition on it.
The clock-tree stage now lifts the test inputs' case analysis for its
``repair_design``, as placement does. Rebuilt to the clock-tree stage in a
separate build, it reported ``violations: slew 0, capacitance 0, fanout 0``
with the test inputs free. That stage was not routed or signed off, and
``runs/signoff.csv`` keeps release 1.0's record, because a record from a
failing run would make the next release run compare with figures that the
fix moves.

Own scripts
-----------

``make signoff`` ended ``6 passed, 3 failed`` in 6,361 s: sign-off (above),
layout and views failed.

- Worst paths, four-state reset (pass), scan shift (16 chains, 1,433 bits
  compared, pass), floorplan on the placed database (pass), cells (pass).
- Layout: straps 17.2% on M6 and 15.6% on M7, no shape on M8, M9, V7, V8 or
  V9, SLVT 2.4% of 73,133 cells, starting utilization 50.3%; clock tree
  ``FAIL clk skew 63.9 ps at ss (limit 60 ps)``, with insertion 262.2 ps.
- Views: the check passed, but its self-test failed with ``no timing failure
  at cand_data[899] without the margin``. The candidate registers' latency
  fell, so the model's OCV margin at that input is 7.5 ps, inside the
  check's tolerance of -5 to +19 ps, and the broken copy no longer shows
  there. The self-test needs ports whose margin exceeds the tolerance.

Next
----

Rebuild from the clock-tree stage with the test inputs free in its repair,
sign off, then make the record run and the clean-checkout release run.
Before that, balance the candidate branch from the strip's centre, bring the
clock-tree stage's shift-pass hold margin to 5 ps, read why scan SI cells
rose, and mend the views self-test's ports. The clock-tree change also needs
its design review.
