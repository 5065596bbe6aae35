Run 12: make signoff with the port budgets taken as sign-off takes them, SIGNOFF PASS
=====================================================================================

``make signoff`` on a fresh clone of commit a3f36b7, at eight threads, RTL of
3fe9777. The clone was brought to 0b3f604 at the start of its repair stage (that
commit changes only ``flow/eco.tcl``); the repair stage then ran from the
routed database, and the last functional pass (``make recheck``) with the
same script. The sign-off step of ``make signoff`` stopped at once, because
``signoff`` takes ``--record`` and ``--release`` only in separate runs
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``). ``signoff run signoff/chondrite_ofe.toml -j 8
--record`` was then run on the same build, which gives the verdict below.
``make signoff RELEASE=1`` (commit c7e6580) now runs the record run and the
release run apart.

.. image:: 13_routed.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from the final
database, one colour a unit, macros grey. At this scale run 12's picture is
the same file as run 13's, whose copy is shown.

Causes found in run 11 and fixed here
-------------------------------------

- The shift passes of the clock tree and repair stages read the shift
  constraints with ``scan_en`` held at 1. The timer then passes no edge through
  the clock gates, the gated registers drop out of the mean clock arrival, and
  the port budgets counted from a register 15 ps earlier than sign-off's at FF
  (175.4 against 190.6 ps at ``cand_data[560]``). Hold repair in shift then
  put delay cells on functional input paths (214 at the clock tree, 220 in the
  repair stage), which cost run 11 its setup at SS. Both passes now read the
  constraints with ``scan_en`` free; the shift passes added 11 and 13 delay
  cells. The repair stage reads its extracted parasitics before the
  constraints, so that the mean arrival is taken on extracted wires, and the
  views write the shift constraints the same way.
- Nine slews in ``u_select`` (0.381 ns against 0.32): an ``INVx1`` in the
  upper-right path drove a 107 um net whose wire capacitance extraction reads
  at 27.1 fF and global route at 19.3 fF. Global route's repair now keeps 30%
  of slew in hand, and the repair stage runs ``repair_design`` on the
  extracted parasitics (it buffered four nets in this run).
- Run 11's last pass stopped in rebuffering (RSZ-0074). The repair stage now
  sizes and swaps thresholds only, without pin swaps, and a threshold swap
  keeps its place and wires.

Stages
------

Synthesis 95 s, floorplan 70 s, global placement 396 s, placement 312 s,
clock tree 366 s, global route 385 s (no overflow), detailed route 1,074 s (0
markers), repair 1,288 s, last pass 868 s, fill 34 s; ``signoff run`` 1,064 s.

Slack by pass (ps, the stage's own extraction):

=====================  ==========  ========  ========
database               setup SS    hold FF   hold SS
=====================  ==========  ========  ========
global route           -3.5        +5.0      +11.7
detailed route         -1.9        -1.2      +15.9
repair, functional     -11.7       -2.2      +14.5
repair, shift (shift)  +77.1       +4.4      +5.4
last pass              +5.2        +5.0      +14.9
=====================  ==========  ========  ========

The functional pass estimated +5.6 ps and read -11.7: its hold repair put an
``HB4xp67`` on ``cand_data[513]``, whose hold was 0.3 ps short of the 5 ps
margin, and the path lost 90 ps of setup at SS. The last pass recovered it by
sizing. Commit 630f44b lets the repair stage's hold repair use only the
smallest delay cell; that change is not in this run.

Sign-off
--------

``signoff run --record``: **SIGNOFF PASS**, 28 checks passed; frozen, antenna
(the kit has no antenna rules), rebuilt, levels and faults have nothing to
judge, and record wrote 14 figures to ``runs/signoff.csv``.

=============  ======================================================================
check          figure
=============  ======================================================================
slack          setup func +5.2 / +107.8 / +150.1 ps (SS / TT / FF), shift +76.4 /
               +309.3 / +434.2; hold func +14.2 / +12.7 / +5.0, shift +4.2 / +7.2 /
               +4.7; TNS 0 everywhere, 48,279 timed endpoints
electrical     no slew, capacitance or fanout over its limit
clocks         clock-pin slew 35.2 ps at TT (limit 60); port registers within 34.1 ps
               of the mean (clk at FF, limit 50)
routing, drc   0 router markers; deck clean on the sampled windows (31,462 markers
               in stock classes not judged); LVS by wire trace
ir, power      VDD 1.09% (7.62 mV), VSS 1.50% (10.47 mV); 87.1 mW at TT on the
               workload
size           63,186 cells after synthesis, 72,637 placed, wire length 454,352 um
=============  ======================================================================

Own scripts
-----------

All passed, each with its self-test rejecting its broken input: scan shift
through all 16 chains (1,414 bits compared), the four-state reset simulation,
strap share 17.2% on M6 and 15.6% on M7, no shape on M8, M9, V7, V8 or V9,
SLVT 4.3% of 72,637 cells, starting utilization 49.8%, clk insertion 365.2 ps
and skew 63.3 ps at SS, hclk 154.9 ps and 16.2 ps, the floorplan check on the
placed database, the views check, and the cell count by stage.

Cells by kind after each stage:

==============  =========  ======  ======  ======  ======  ======  ======  =======  ======
kind            floorplan  place   cts     groute  droute  eco fn  eco     recheck  final
==============  =========  ======  ======  ======  ======  ======  ======  =======  ======
cells           63,186     65,746  72,248  72,580  72,580  72,626  72,638  72,638   72,638
port buffers    0          1,078   1,078   1,078   1,078   1,078   1,078   1,078    1,078
clock tree      0          0       1,614   1,614   1,614   1,622   1,622   1,622    1,622
hold cells      0          0       4,861   4,793   4,793   4,827   4,839   4,839    4,839
repair          0          1,493   1,522   1,924   1,924   1,928   1,928   1,928    1,928
==============  =========  ======  ======  ======  ======  ======  ======  =======  ======

The clock tree row counts tree and port-balancing buffers. Hold cells in
shift fell from 214 at the clock tree in run 11 to 11.
