Run 08: make signoff from a clean checkout
==========================================

``make signoff`` on a fresh clone of commit e959668 in a build folder of its
own, at eight threads, with ``SIGNOFF_ARGS=--record``. RTL of 3fe9777.

.. image:: 08_routed.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from the final
database, one colour a unit as in run 03, macros grey.

First attempt
-------------

The stages up to detailed routing ran clean, and the repair stage stopped
after 80 s::

    Signal 11 received
    rsz::Resizer::stitchTrees(...)
    rsz::UnbufferMove::doMove(sta::Path const*, float)

The resizer crashed while trying to remove a buffer on one of the build's
eight setup ends. Buffer removal is not wanted on a routed database, so the
repair stage now skips that move (commit 4d2259b). The clone was brought to
4d2259b and ``make signoff`` run again in it: every stage up to detailed
routing was kept, since their inputs were unchanged, and the run went on
from the repair stage. The scan shift check's filler models (c80b303) were
also in the clone by then.

Flow
----

===============  =========  =====================================================
stage            time       result
===============  =========  =====================================================
synthesis        85 s       63,186 cells
floorplan        63 s       core 232.470 x 154.980 um, 49.9% starting utilization
global place     274 s      16 chains stitched
place            100 s      68,316 cells, SS setup 0.0 ps, FF hold +9.8 ps
clock tree       396 s      port registers -8.0 .. +21.1 ps of the mean (clk),
                            -7.9 .. +10.6 ps (hclk)
global route     294 s      overflow 0, SS setup +0.1 ps, FF hold +5.1 ps
detailed route   1,016 s    0 markers after 8 iterations (17,259 after the first);
                            extracted SS setup -5.4 ps, FF hold -3.2 ps
repair           1,237 s    func SS setup +0.3 ps, FF hold +3.1 ps; shift FF hold
                            -21.4 to +3.1 ps; 0 markers
fill, GDS,       201 s
views
===============  =========  =====================================================

Figures are the flow's own timer with the extracted SPEF, at SS and FF.

Sign-off
--------

``signoff run`` of the whole configuration, both modes at SS, TT and FF,
took 1,007 s and ended SIGNOFF FAIL with 26 checks passed and two failed;
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and
record (written, not compared) had nothing to judge.

=========================  =============  =============  =============
slack (ns)                 SS             TT             FF
=========================  =============  =============  =============
setup, func                +0.0068        +0.1083        +0.1451
hold, func                 +0.0145        +0.0098        +0.0004
setup, shift               +0.1410        +0.3562        +0.4647
hold, shift                +0.0002        +0.0098        +0.0004
=========================  =============  =============  =============

TNS is 0 in every mode and corner. Other figures: 0 router markers, DRC
clean (77 of 384 windows, 32,185 markers in stock classes not judged), LVS
by wire trace, power 85.0 mW at TT on the workload (42.8 mW of it the macros'
figures), static IR drop 1.13% (7.94 mV) at 104 feed points a rail, clock
skew 58.0 ps, port registers within 28.8 ps of the mean, 48,279 timed ends,
sustained throughput 1.0 pixel per cycle, coverage 100% of lines and 98.9% of
branches, mutants 100%.

The two failures::

    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 118.98 ps (at most 60), u_left_path.gen_state[2].stored[25]_reg/CLK; 60 of 11580 pins over
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst u_input.pix_data[500]_reg/SI 0.4747 ns (at most 0.32), u_input.pix_data[766]_reg/SI 0.4567 ns (at most 0.32)

The clock-pin slew is the left path's gated state flops again: holding leaf
clusters to 30 um (from 122.7 ps on 22 pins in run 07) did not cure it. A
look at the final database with the extracted SPEF shows the cause. Each
such net is driven by one ``BUFx12f`` (``clkbuf_4_8_0_u_left_path.gen_state[k].state_clock``)
that stands at x = 110 um, inside the U sandwich, while its 13 sinks lie at
x = 73 to 84 um. The buffer's output slew is 14 ps and the sinks see 121 ps
at SS over 18 fF of wire.

The slow scan inputs are the first flops of six chains. Each is driven from
its ``scan_in`` port buffer at (3, 157) um over about 350 um (43 fF) to the
input register at the south edge. Placement lifted the case analysis on
``test_mode`` and ``scan_en`` for repair, but not on ``scan_in``, so repair
saw no transition on these nets.

Neither fix was built here, since a whole run takes longer than was left:
the placement stage should lift the case analysis on ``scan_in`` too, and the
tree stage should move a tree buffer that drives only flops to their
centroid before legalizing.
Both stand in ``signoff/pending``, and ``runs/signoff.csv`` holds this run's
figures.

With those two rows, and with the empty ``tb/pending`` removed (sign-off
takes one list of open items), ``signoff run`` was run again on the same
build at commit 914b754. It took 892 s and ended::

    SIGNOFF OPEN chondrite_ofe (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure as above and ``record`` now comparing against
``runs/signoff.csv`` (16 of 16 items).

Own scripts, all passed and each seen to reject its broken copy: scan shift
through all 16 chains (1,414 bits), four-state reset simulation (297 checks),
strap share 17.2% on M6 and 15.6% on M7, no shape on M8, M9, V7, V8 or V9,
SLVT 1.9% of 76,688 cells, starting utilization 49.9%, clk insertion
359.8 ps and skew 60.6 ps at SS, hclk 197.9 ps and 26.1 ps.

Run time
--------

The first ``make signoff`` ran 2,461 s until it stopped in the repair stage;
the second, from the repair stage on, 2,886 s: 1,438 s to the views, 1,007 s
of sign-off and 440 s of own scripts. By stage, a whole run from a clean
checkout comes to about 86 minutes at eight threads, of which detailed
routing and the repair stage take 38.
