Run 13: release 1.0, make signoff from a clean checkout, SIGNOFF PASS under the release bars
==========================================================================================

A fresh clone of commit 630f44b with ``build/`` empty ran ``make signoff``
at eight threads (RTL of 3fe9777). Its build step (every stage to GDS and the
views) passed in 4,752 s. The sign-off step then stopped at once, because it
was started with ``--release --record`` together, which ``signoff`` refuses;
the make was stopped there. The clone was brought to 6bc2652, which changes
only ``scripts/signoff.sh`` (``RELEASE=1``: a record run, then a release
run) and records, and ``make signoff RELEASE=1`` ran in it: the build step
found every stage up to date (2 s), then the record run, the release run and
the own scripts. No flow script, constraint or RTL differs between 630f44b
and the release commit, c5ff7da.

.. image:: 13_routed.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from the final
database, one colour a unit, macros grey. It was drawn again from the same
database to add the legend below the die, and its drawing of the die equals
the first one pixel for pixel.

Stages
------

Synthesis 97 s, floorplan 64 s, global placement 351 s, placement 306 s,
clock tree 340 s, global route 286 s (no overflow), detailed route 1,064 s (0
markers), repair 1,421 s, last pass 562 s, fill 28 s; record run 799 s,
release run 836 s, own scripts 431 s. The machine ran run 12's sign-off and
a repair-stage probe beside this run's first hour.

Slack by pass (ps, the stage's own extraction):

=====================  ==========  ========  ========
database               setup SS    hold FF   hold SS
=====================  ==========  ========  ========
global route           -3.5        +5.0      +11.7
detailed route         -1.9        -1.2      +16.9
repair, functional     -1.5        -2.2      +14.5
repair, shift (shift)  +77.1       +4.4      +5.4
last pass              +5.2        +5.1      +14.9
=====================  ==========  ========  ========

The functional pass buffered four nets for slew, sized 37 cells and added 34
delay cells (the smallest alone). It estimated +5.6 ps of setup and +5.0 ps
of hold at FF, and read -1.5 and -2.2 ps once its cells were routed (run 12,
with the larger delay cells: -11.7 ps of setup). The repair stage's estimate
thus stays a few picoseconds optimistic for the cells that it adds, which the
last pass takes up: it estimated +5.7 ps and read +5.2, with 70 of its 75
resized cells threshold swaps that kept their place and wires.

Sign-off
--------

``signoff run signoff/chondrite_ofe.toml -j 8 --record`` wrote 14 figures
to ``runs/signoff.csv`` (SIGNOFF PASS, 28 checks). ``signoff run
signoff/chondrite_ofe.toml -j 8 --release`` then gave **SIGNOFF PASS
chondrite_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults**, with ``signoff/pending`` empty. frozen has nothing to judge (no
ECO), the kit has no antenna rules, no view is rebuilt, no macro is a
hardened block, and no fault is listed.

=============  ======================================================================
check          figure
=============  ======================================================================
slack          setup func +5.2 / +106.2 / +149.4 ps (SS / TT / FF), shift +76.8 /
               +307.7 / +433.6; hold func +14.6 / +12.7 / +5.1, shift +4.2 / +5.5 /
               +3.9; TNS 0 in every mode and corner, 48,279 timed endpoints
electrical     no slew, capacitance or fanout over its limit in either mode
clocks         clock-pin slew 35.2 ps at TT (limit 60); port registers within
               34.1 ps of the mean (clk at FF, limit 50 ps) and 6.8 ps (hclk, limit
               125 ps)
routing, drc   0 router markers; the kit's deck clean on the sampled windows
               (31,462 markers in the stock classes that sign-off does not judge);
               LVS by wire trace (the kit has no LVS deck)
ir             VDD 1.09% (7.63 mV), VSS 1.49% (10.46 mV), limit 3%
power          87.1 mW at TT on the workload (42.7 mW of it the macros' stated
               figures, 1.2 mW leakage)
function       1.0 pixel per cycle; coverage 100% lines, 98.9% branches; mutants
               100%; equivalence and gate-level simulation pass
size           63,186 cells after synthesis, 72,638 placed, wire length 454,340 um,
               691,099 vias, die 37,720.6 um2
record         every figure within its band of ``runs/signoff.csv``
=============  ======================================================================

Worst paths
-----------

The worst setup path at SS and the worst hold path at FF of each mode were
read from run 13's sign-off reports after the run, with ``make worst-paths``
on its ``build/signoff/chondrite_ofe``:

::

    mode   check     start                               end                                                  launch  capture  crpr  uncertainty  slack
    func   setup SS  u_path_ur.stream_q[0][4]_reg        u_path_ur.path_cost_q[3][29]_reg                      342.9    277.4  25.5         30.0   +5.2
    func   hold FF   u_left_path.path_cost_q[5][17]_reg  u_left_path.gen_state[2].stored[17]_reg               177.3    225.3   0.0          8.0   +5.1
    shift  setup SS  rst_n                               u_input.frame_count[1][9]_reg            port 0.0 ref 327.3        -     -            -  +76.8
    shift  hold FF   scan_in[6]                          u_input.pix_data[18]_reg                 port 0.0 ref 186.7    223.3   0.0          8.0   +3.9
    times in ps, and a dash marks a term that a max_delay or min_delay path does not have

Launch and capture are the clock arrivals at the start and end registers'
clock pins. An input's delay is referred to a register's clock pin (ref), so
its launch is the external delay after that pin's arrival. The shift setup
path is bounded by the 1.0 ns ``set_max_delay`` from ``rst_n``, which has no
capture clock, uncertainty or pessimism term. The functional hold path
launches from the register tree and captures through the ``gen_state[2]``
clock gate, 48 ps later.

Own scripts
-----------

All passed, each self-test rejecting its broken input:

- scan shift through all 16 chains, 1,414 bits compared; chains 0, 2, 5, 7,
  10 and 12 have 747 flops, 1, 3, 4, 6, 8, 9, 11, 13 and 14 have 748, and 15
  (``hclk``) has 364;
- four-state reset simulation;
- strap share 17.2% on M6 and 15.6% on M7 (limit 25%); no shape on M8, M9,
  V7, V8 or V9; SLVT 4.4% of 72,638 cells (limit 32%); starting utilization
  49.8%; clk insertion 365.2 ps and skew 63.3 ps at SS, hclk 154.9 ps and
  16.2 ps (own targets 400 ps and 100 ps);
- floorplan check on the placed database: macros in their columns and
  orientations, each upper path's cells 99.9% inside its sandwich, the output
  queue's 1,552 flops at most 31.4 um from the flow pins' span (limit 40 um),
  register file in the north-west quarter, test pins on M6 on the short edges;
- views check: abstract and slow model loaded as a macro in a small top (1,093
  pins in each, every pin on its edge and layer), both SDC files read against
  the netlist with no unmatched object, the GDS without M8, M9, V7, V8 or V9.
  The model's setup and clock-to-output at SS agree with sign-off's port
  slack within 2.1 ps at every output and read 3.6 to 9.4 ps more slack at the
  inputs, which the check allows because the model cannot hold sign-off's
  clock-port driver and RC net (tolerance -5 to +19 ps);
- cell count by stage (below).

==============  =========  ======  ======  ======  ======  ======  ======  =======  ======
kind            floorplan  place   cts     groute  droute  eco fn  eco     recheck  final
==============  =========  ======  ======  ======  ======  ======  ======  =======  ======
cells           63,186     65,746  72,248  72,580  72,580  72,626  72,638  72,638   72,638
port buffers    0          1,078   1,078   1,078   1,078   1,078   1,078   1,078    1,078
clock tree      0          0       1,614   1,614   1,614   1,622   1,622   1,622    1,622
hold cells      0          0       4,861   4,793   4,793   4,827   4,839   4,839    4,839
repair          0          1,493   1,522   1,924   1,924   1,928   1,928   1,928    1,928
==============  =========  ======  ======  ======  ======  ======  ======  =======  ======

The clock tree row counts tree and port-balancing buffers; taps (4,718) and
fill are not counted as cells.

Not checked
-----------

DRC runs on 77 of the die's 384 windows that sign-off samples; LVS traces
metal to the cells' pins without device extraction; the SRAMs are black boxes
with typical-only timing (10% derate) and stated power; equivalence and the
RTL comparison run with ``scan_en`` and ``test_mode`` low only.
