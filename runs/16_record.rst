Run 16: hold repair after routing, last shift pass, test inputs free for slew (record run)
=========================================================================================

Run 16 ran ``make signoff RECORD=1`` at eight threads in a build of its own
on the flow scripts of 0b233f3 (RTL of dbe3eb6). Synthesis, floorplan and
placement were those of run 15, whose stage inputs are unchanged, and the
build step reran the stages from the clock tree on (4,968 s: clock tree
7 min, global route 7, detailed route 21, repair 23, last passes 19).
Sign-off took 1,065 s and the whole run 6,582 s. It ended **SIGNOFF PASS**
with every own script passing, and its ``--record`` wrote
``runs/signoff.csv``, which is committed with this record. It is no release
run: the release run builds the record's commit from a clean checkout.

.. image:: 16_routed.png
   :width: 600

Changes against run 15
----------------------

- Global route and the repair stage repair slew and capacitance with the
  test inputs' case analysis lifted, as placement and the tree stage do.
  Run 15 signed off with 97 SE pins of the gate copies over the slew limit,
  because the routed ``scan_en`` tree was repaired only with ``scan_en``
  held at 0.
- Global route repairs hold to 5 ps instead of 10 and leaves the loss to
  detailed routing to the repair stage, which repairs it on extracted
  parasitics with ``HB1xp67``.
- The repair stage ends with a last shift pass after the last functional
  pass (hold margin 7 ps). In run 15 the shift pass's own routing took shift
  hold at FF from its estimate of +10.0 ps to +3.8 ps.
- The candidate branch's chains to the copies away from the strip are
  delayed to the mean. Their long wires read about 10 ps earlier once
  routed, and in run 15 their registers were the earliest sinks of ``clk``.

Stage results
-------------

=======================================  ================  ================
figure                                   run 15            run 16
=======================================  ================  ================
clock tree: hold cells (func + shift)    2,126 (155.0)     2,215 (161.5)
clock tree: clk skew, insertion (est.)   57.3, 280.3       56.1, 281.4
global route: setup WNS before repair    -38.9             -38.4
global route: setup / hold FF after      +40.0 / +10.0     +40.0 / +5.0
global route: hold cells                 3,732 (272.1)     2,337 (170.4)
global route: overflow, wire length      0, 549,499 um     0, 549,523 um
detailed route: setup / hold FF          +54.5 / +3.4      +64.1 / -2.5
repair, functional: cells, setup / hold  75, +54.6 / +7.9  1,073, +63.9 / +7.1
repair, shift: cells, shift hold FF      247, +3.8         599, +3.1
last functional pass: cells, hold FF     0, +9.2           0, +9.1
last shift pass: cells, shift hold FF    none              1, +9.1
router markers after each pass           0                 0
=======================================  ================  ================

The repair stage now adds the delay cells that global route no longer
does, as ``HB1xp67`` where global route used ``HB2xp67``, so the count of
hold cells is about the same as run 15's and their area is 8% smaller.

Sign-off
--------

``signoff run signoff/chondrite_ofe.toml --record`` (1,065 s):

::

    PASS  electrical   13 of 13 items passed, 418 s
    PASS  slack        36 of 36 items passed, 420 s
    PASS  ir           2 of 2 items passed, 762 s
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS chondrite_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed: lock, size, structure, design, equivalence, bench,
coverage (100% lines, 98.9% branches), placement, crossings, LVS (wire
trace), grid, electrical, parasitics, corners, slack, power, macros, RTL,
gate simulation, IR (VDD 1.03%, VSS 1.10%), routing (0 markers), mutants
(100%), DRC (the sampled windows), constrained, exceptions, clocks, SDC and
goals. Record has nothing to compare on a ``--record`` run.

Worst paths (``make worst-paths``):

::

    mode   check     start                                      end                                      launch  capture  crpr  uncertainty   slack
    func   setup SS  u_path_ur.gen_control[2].p1_copy_q[1]_reg  u_path_ur.path_cost_q[3][77]_reg         238.0    201.7  28.0         30.0   +63.9
    func   hold FF   u_left_path.path_cost_q[5][16]_reg         u_left_path.gen_state[2].stored[16]_reg  145.2    191.9   2.5          8.0    +9.1
    shift  setup SS  rst_n                                      u_input.rotation_loaded_reg     port 0.0 ref 237.5       -     -            -  +205.1
    shift  hold FF   u_left_path.path_cost_q[5][16]_reg         u_left_path.gen_state[2].stored[16]_reg  145.2    191.9   2.5          8.0    +9.1

=========================  ===========================  ===========================
figure                     run 15                       run 16
=========================  ===========================  ===========================
setup SS / TT / FF, func   +55.4 / +117.4 / +150.4      +63.9 / +124.5 / +151.5
setup SS, shift            +206.7                       +205.1
hold SS / TT / FF, func    +23.7 / +13.7 / +9.2         +20.3 / +13.6 / +9.1
hold SS / TT / FF, shift   +10.2 / +5.0 / +4.4          +10.6 / +13.6 / +9.1
clk insertion, skew        266.2, 61.7                  263.8, 53.5
hold cells                 4,054 (290.8 um2)            4,010 (267.9 um2)
cells, cell area           72,707, 10,688.9             72,685, 10,671.3
power at TT                86.7 mW (clock 11.6)         86.7 mW (clock 11.7)
wire length                433,454 um                   432,540 um
slew over Liberty's limit  97 SE pins at SS             none
=========================  ===========================  ===========================

Clock insertion and skew are those of ``make check-clock-tree`` on the last
pass's extraction (``clk`` arrival 210.3 to 263.8 ps at SS, mean 236.3 ps;
``hclk`` 117.7 ps and 17.9 ps). Sign-off's own figures were a mean latency
of 218.3 ps, a clock skew of 50.4 ps, port skew of 21.6 ps (limit 50) and
clock-pin slew of 31.3 ps at TT.

Clock arrival by branch at SS on the last pass's extraction (ps):

=================================  ======  ==============  ==============
branch                             sinks   release 1.0     run 16
=================================  ======  ==============  ==============
ungated registers                  6,866   302.0 to 351.6  217.1 to 259.4
``u_input`` port gate (candidate)  1,036   319.6 to 355.3  212.7 to 263.8
output queue gates (23)            1,472   328.4 to 365.2  212.5 to 249.1
left path state gates (4)          768     310.2 to 342.2  210.3 to 261.3
SRAM capture gates (8)             768     305.3 to 346.8  221.8 to 259.7
pending gates (2)                  402     310.5 to 340.7  223.9 to 260.7
SRAM clock pins                    8       324.3 to 358.6  212.1 to 227.5
``hclk`` registers                 364     138.7 to 154.9  99.8 to 117.7
=================================  ======  ==============  ==============

The earliest sinks are now the left path's state registers behind the gate
copies that were moved up a level (210.3 ps), and the latest the registers
behind the candidate branch's chains, which stand at the mean at FF and
about 25 ps after it at SS.

Hold cells
----------

On the final database (``make hold-cells``):

==========================  ==============  ==============  ==============
class                       release 1.0     run 15          run 16
==========================  ==============  ==============  ==============
input port                  1,831 (186.3)   1,621 (116.9)   1,608 (108.0)
SRAM input                  542 (55.3)      24 (1.8)        24 (1.8)
scan SI                     1,059 (107.3)   1,456 (103.9)   1,371 (88.5)
register to register        1,407 (142.9)   953 (68.3)      1,007 (69.7)
all                         4,839 (491.9)   4,054 (290.8)   4,010 (267.9)
==========================  ==============  ==============  ==============

Run 16's cells are 2,337 ``HB2xp67`` and 1,673 ``HB1xp67``. 927 of the 976
inputs carry a delay cell, and at most two lie on one. The targets of at
most 3,200 hold cells, at most 246 um2 and one cell per input are not met
after three attempts (runs 14, 15 and 16). The causes read on the stage
databases:

- Input ports: the candidate registers stand 12 to 24 ps ahead of the mean
  at FF, which covers most of the 5% derate on both unshared clocks, the
  8 ps of uncertainty and the hold time, and the tree stage put one
  ``HB2xp67`` on 912 inputs. Routing and extraction then took a few
  picoseconds from about 700 of them, and the repair stage added a second,
  smaller cell there.
- Scan SI: chain hops run straight from one flop's ``QN`` to the next
  flop's ``SI``, and where the two flops sit behind different gate copies
  the hop needs a cell at FF. The output queue's entries alone take 329
  (run 15), because the chain runs from entry to entry across their copies.
- Register to register: mostly the path units' write data to their
  pending registers and the candidate registers' copies into the pixel
  information registers, both short paths between branches.

Own scripts
-----------

9 passed, 0 failed: sign-off, worst paths, the reset simulation, scan shift
(16 chains, 1,433 bits compared), layout (straps 17.2% on M6 and 15.6% on
M7, no shape on M8, M9 or V7 to V9, SLVT 2.6% of 72,685 cells,
utilization 50.3%, ``clk`` insertion 263.8 ps and skew 53.5 ps), the
floorplan check, the views check with its self-test (ports chosen from the
model's margins) and the cell counts.

Cells by kind (final): 72,685 cells, 10,671.3 um2: 52,371 logic, 11,879
scan flops, 640 clock gates (196.0 um2), 778 clock tree (209.5 um2), 4,010
hold (267.9 um2), 1,911 repair, 1,078 port buffers, 16 scan-out gates.
