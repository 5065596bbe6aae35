Run 18: four-path derivative, first synthesis to placement
==========================================================

First build of ``chondrite_ofe_p4`` (``NUM_PATHS`` = 4), from synthesis to
detailed placement, in a working build at eight threads on the flow of
commit 143d914 (RTL of release 1.1 with the path count read from
``OFE_NUM_PATHS``). It fixes the derivative's outline and judges the
floorplan of the plan by the released level's placed-design rules.

.. image:: 18_placed.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from the placed
database, one colour a unit, macros grey. West to east: the UL sandwich
(light blue), the U sandwich (blue), the centre with the left path (green)
low and selection (red) above it, and the UR sandwich (violet). The output
queue (pink) sits in the north band under the flow pins, and the register
file and crossing (cyan) at the north-west over UL. Part of the left path's
state registers and of selection lie in the north band over U.

Synthesis and outline
---------------------

Synthesis gives 80,355 cells and 14,584 flops, against about 80,000 and
14,500 in the plan. UL has 15,382 cells and 2,703 flops, 15% more cells
than U (13,387), because it holds the previous column of every stream.

=============  =======  ======  ===============
unit           cells    flops   released level
=============  =======  ======  ===============
u_path_ul      15,382   2,703   absent
u_path_u       13,387   1,924   13,386
u_path_ur      13,389   1,924   13,395
u_left_path    12,045   1,874   12,045
u_select       9,205    1,341   8,534
u_output       4,029    1,552   4,029
others         12,918   3,266   12,928
total          80,355   14,584  64,317
=============  =======  ======  ===============

The floorplan stage computes the core by the released rule (cells with
flops at scan-flop size, macros and taps at 50% on a 3:2 rectangle)::

    floorplan: cells 11898.1 um2, macros 12640.3 um2, taps about 255.1 um2, computed core 272.754 x 181.710 um
    floorplan: core 272.754 x 181.710 um, die 277.074 x 186.030 um

This is now the derivative's frozen outline (5,051 sites by 673 rows), with
a die of 51,544.1 um2, which the level's sign-off configuration holds as a
goal of 51,544 to 51,545 um2. The three sandwiches and the two halos where
UL and U meet leave a centre of 54.434 um::

    floorplan: centre x 148.880 to 203.314 um (core), 54.434 um wide
    floorplan: 14582 flops rebuilt as scan flops

Placement
---------

Global placement fences each upper path into its channel, as in the
released level, and the fences go before legalization. The scan stitching
gives 15 ``clk`` chains of 947 and 948 flops and the ``hclk`` chain of 364.
Placed timing at SS with scan flops, clock gates, 5% OCV and 30 ps
uncertainty, before the tree (``timing.txt``)::

    ss_setup  wns      18.9 ps  tns          0.0 ps
    ff_hold   wns      -1.3 ps  tns       -259.9 ps
    ss_hold   wns      11.5 ps  tns          0.0 ps
    place: cells 83267, slvt 463 (0.6%, limit 32%)

The worst setup paths end in UL's path costs and in the left path's
minimum (``gen_up_left.u_path_ul.path_cost_q[3][40]_reg`` from its select
copy, ``u_left_path.path_min_q[5]_reg``), with 18.9 to 20.2 ps. Neither the
four-path sum in selection nor UL's crossing to selection is among the worst
five, so the RTL stays as released.

The floorplan check passes on the placed database (``make check-floorplan
LEVEL=chondrite_ofe_p4``). Region densities from it, against the plan's
budgets:

===================  ========  ============  =======  ========
region               area um2  cells um2     density  budget
===================  ========  ============  =======  ========
south band           2,989     1,045         34.9%    40%
UL channel           5,470     2,340         42.8%    45%
U channel            4,689     1,951         41.6%    44%
UR channel           4,689     1,921         41.0%    44%
centre               9,295     3,618         38.9%
north band over UL   3,056     302           9.9%
north band over U    2,813     1,140         40.5%
north band over UR   2,813     210           7.5%
===================  ========  ============  =======  ========

UL keeps 99.9% of its cell area inside its sandwich, U and UR 100.0%
(at least 90%). The output queue's 1,552 flops lie within 35.2 um of the
flow pins' span (at most 40 um), and the register file's 219 flops all lie
in the north-west quarter. Utilization after placement is 50.9%, 49.9%
after global placement.

The centre holds the left path and most of selection at 38.9%, so the
plan's centre is wide enough. The part of selection and of the left path's
state that does not fit lies in the north band over U, as the plan allows.

Released level
--------------

The same commit's synthesis, floorplan and global placement of
``chondrite_ofe`` give databases bit-identical to run 16's, so none of its
later stages runs again for these changes.
