Run 09: three-path floorplan, placement and clock tree
======================================================

Development build of the three-path floorplan of the plan, from the
frozen netlist (RTL of 3fe9777) to the clock tree, at eight threads, judged
against run 08. The scripts are those of commit 56405d7, which differs from
the build only in the repair stage's margins and the floorplan check's chain
rule, neither of which runs before global route. The build's own global
route was stopped in its first repair round, so the global route figures
are run 10's, which ran the same scripts from a clean checkout.

.. image:: 09_placed.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from the placed
database, one colour a unit, macros grey: the U path (blue) and the UR path
(violet) fill the channels between their bank columns at the west and east
edges; the left path (green), selection (red), conversion (orange) and the
output queue (pink, under the flow pins) fill the centre; the register file
and crossing sit at the north-west over the U sandwich; input registers and
cost units line the south edge. Run 08's picture, ``08_routed.png``, shows
the four-path plan with the UL sandwich taken out.

Floorplan
---------

The U and UR sandwiches stand at the short edges, each two bank columns with
a 36 um channel between them, and the 256x64 of each column abuts its
256x128 (y 12.96 and 96.96 um in core coordinates; run 11 moves the 256x64
to 97.20 um after run 10's router markers at the abutment)::

    floorplan: u_path_u.u_bank1_wide.u_macro at x 52.704 y 12.960 um (core), R0
    floorplan: u_path_ur.u_bank0_narrow.u_macro at x 163.026 y 96.960 um (core), MY

The flow pins were first left to the pin placer within their span. It packed
all 66 into x 116.4 to 125.7 um, before any cell had a place, and 46 flops of
the output queue then stood more than 40 um from them (farthest 43.8 um).
They are now spread evenly, in bit order, over x 116.2 to 163.0 um,
alternating M3 and M5, and the farthest queue flop is 31.0 um away. The test
ports are on M6 only, so they can cross the bank columns.

Placement fences
----------------

Three global placements decided how the upper paths are held in their
sandwiches. Share is each path's cell area inside its sandwich's column
band, from ``make check-floorplan``.

=========================================  ===========  ===========  ==================
global placement                           U inside     UR inside    worst setup at SS
=========================================  ===========  ===========  ==================
no fence                                   89.5%        87.3%        -48.2 ps
fence over the sandwich, kept buffers      not read     not read     -186.5 ps
fence over the sandwich, after placement   82.2%        85.0%        -41.3 ps (placed)
fence over the channel, after placement    100.0%       99.9%        -1.5 ps (placed)
=========================================  ===========  ===========  ==================

Without a fence the path's cost inputs and results pulled about a tenth of
its area into the centre behind the bank 1 column, mostly ``out_cost`` and
``path_cost_q``. A fence over the whole sandwich made it worse in two ways.
Timing-driven placement kept its own buffers, which belong to no fence and
were placed outside it, so the UR path's stream select went through a
BUFx24 far from its loads::

    81.3   27.5   73.0  337.3 v place8826/Y (BUFx24_ASAP7_75t_L)
    15.1  140.2  250.2  587.5 v u_path_ur.prev_AO21x1_ASAP7_75t_L_Y_26/Y (AO21x1_ASAP7_75t_L)

and, once placement kept no buffers, about 43% of each path's cell area lay
on top of the macros, because the fence included them; legalization moved
part of it into the centre. The fence now covers only the channel between
the two columns, timing-driven placement keeps no buffers, and placement
repair buffers those nets. The fences are taken off before legalization.

At global placement the worst setup reads -6.4 ns, because no buffer has been
kept yet; run 08's -54.9 ps included the placer's 2,703 buffers, so the two
are not comparable there. After placement repair they are.

Placement, clock tree and global route against run 08
-----------------------------------------------------

Setup is the worst slack at SS in ps after each stage's repair, hold the
worst at FF.

===========================================  ==============  ====================
figure                                       run 08          run 09 (run 10 for
                                                             global route)
===========================================  ==============  ====================
placement: setup, TNS                        -0.0, 0         -1.5, -4.2
placement: hold                              +9.8            -1.3 (not repaired)
placement: cells                             68,316          65,845
clock tree, func: setup, TNS                 -14.8, -93.5    -35.8, -1,716.9
clock tree, func: hold                       +9.4            +10.0
clock tree: cells                            76,649          72,544
clock tree: hold cells                       9,393           5,036
global route: wire length                    610,216 um      see run 10
clk insertion, SS, tree stage estimate       274.0 to 379.1  287.8 to 403.7 ps
                                             ps              (SRAM clock pin)
===========================================  ==============  ====================

Placement no longer repairs hold, because against ideal clocks it only pads
paths that the tree changes anyway (2,317 buffers in run 08). The worst
setup after the tree is a set of candidate inputs into the input register,
which carry three HB4 hold cells each after the tree's hold repair; global
route's repair recovers it (run 10).

Hold cells
----------

In run 08, 4,278 of the 9,408 hold cells at sign-off sat on scan hops, every
one on a hop between two clock leaves, 3,701 of them on a hop that crossed
a clock gate. The chains are now stitched with the flops of one clock gate
together, each group a serpentine, the groups ordered south to north within
the chain's strip. Core chains change clock gate 3 to 28 times (the fabric
chain 143 times, since the register file's flops are ordered by height), and
the tree stage adds 5,036 hold cells against run 08's 9,393.

Clock leaves
------------

The tree builder leaves a leaf buffer at its branch point, so a leaf whose
registers are spread (the left path's state of one stream, the port
register) reached registers up to 100 um away. Each leaf driver, tree buffer
or clock gate, whose registers span more than 20 um is now cloned on the
same input nets, one clone for each part, each at its part's centre::

    clock pin slew as built: worst 97.6 ps at u_input.pix_data[898]_reg/CLK, 1 pins over 60 ps
    clock leaf reach as built: longest 100.3 um, 65 register clock pins over 20 um from their driver
    split_clock_leaves: 672 leaf drivers, 375 clones for parts wider than 20 um
    clock pin slew with split leaves: worst 30.6 ps at u_input.pix_data[530]_reg/CLK, 0 pins over 60 ps
    clock leaf reach with split leaves: longest 13.4 um, 0 register clock pins over 20 um from their driver

These slews are placement estimates at SS. Run 08's tree stage estimated
64 ps where sign-off read 119 ps at TT on the routed design, so only run 10
can show whether the limit is met.

Scan inputs
-----------

Placement repair now lifts the case analysis on every test input, so the
scan inputs get the same buffer trees as ``scan_en``. Placement's own report
then shows no slew, capacitance or fanout violation in either mode.

Not run
-------

Detailed route, repair, sign-off and the own scripts on this build. The
build's global route was stopped in its first repair round so that run 10
had the machine.
