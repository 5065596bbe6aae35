Run 21: four-path derivative, first routed build and record
===========================================================

Record run of ``chondrite_ofe_p4``: ``make signoff LEVEL=chondrite_ofe_p4
RECORD=1`` in the working build on commit 6bea57c's flow (the clock settings
of run 19's trial H), every stage from the floorplan on at eight threads,
beside the released level's record run 20. Commit cb32e02's clock-tree stage,
which shares two procs, gives the same tree-stage database (checked by a
second run of the stage). The build took 7,201 s to GDS and views, sign-off
1,796 s.

.. image:: 21_routed.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from the final
database, one colour a unit, macros grey, with UL (light blue) in the west
sandwich.

Sign-off::

    SIGNOFF PASS chondrite_ofe_p4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       14 figures were written to runs/signoff.csv, not compared

The run wrote the level's 14 rows of ``runs/signoff.csv`` beside the released
level's, which stay as run 20 left them. Every own script passed with its
self-test (9 passed, 0 failed, 10,781 s in all): worst paths, the reset
simulation, scan shift through the 16 chains (1,610 bits), the layout checks
(straps 17.4% on M6 and 15.9% on M7, no M8, M9, V7, V8 or V9 shape, SLVT
2.2%, utilization 49.9%, the clock tree below), the floorplan check on the
placed database and the views check. The views step ran the clock-tree
stage again, because commit cb32e02 had changed its inputs after the build,
and it wrote the same database, so no later stage ran.

Stages
------

==============  ===========  ========  ===============================================
stage           setup at SS  hold, FF  notes
==============  ===========  ========  ===============================================
place           +18.9        -1.3      ideal clocks, 83,267 cells
clock tree      +3.2         +3.5      4,916 hold cells
global route    +31.0        +5.0      overflow 0, 717,892 um
detail route    +58.4        -5.0      extracted, 0 router markers, 1,479 s
repair          +58.0        +9.5      functional then shift pass, 0 markers
recheck         +58.0        +9.5      0 markers
sign-off        +58.0        +9.5      func; shift +147.2 and +9.5
==============  ===========  ========  ===============================================

Sign-off figures by corner, in ps:

=====  ========================  =====================
mode   setup SS / TT / FF        hold SS / TT / FF
=====  ========================  =====================
func   +58.0 / +113.6 / +140.7   +16.2 / +12.5 / +9.5
shift  +147.2 / +338.6 / +440.5  +14.3 / +12.5 / +9.5
=====  ========================  =====================

Worst paths from sign-off's reports (``make worst-paths``)::

    func   setup SS  u_input.pix_data[5]_reg          u_cost.cost_epi[98]_reg                      268.9    231.2   4.6         30.0   +58.0
    func   hold FF   u_config_sync.cfg_table[15]_reg  u_input.accepted_table[15]_reg               158.2    173.5   2.5          8.0    +9.5
    shift  setup SS  rst_n                            u_path_ur.row_valid[0]_reg      port 0.0 ref 262.1        -     -            -  +147.2
    shift  hold FF   u_config_sync.cfg_table[15]_reg  u_input.accepted_table[15]_reg               158.2    173.5   2.5          8.0    +9.5

The worst setup path runs from a candidate register at the west end of the
south band to a cost unit, launched 37.7 ps after its capture.

Clock tree
----------

The project's clock-tree check on the final database with the repair
stage's extraction::

    check_clock_tree: PASS clk insertion 287.1 ps at ss (limit 300 ps)
    check_clock_tree: PASS clk skew 49.3 ps at ss (limit 60 ps)
    check_clock_tree: clk 14232 sinks, ss arrival 237.8 to 287.1 ps, mean 262.5 ps, ff arrival 141.5 to 180.7 ps, skew 39.2 ps
    check_clock_tree: PASS hclk insertion 112.9 ps at ss (limit 300 ps)

The tree stage read 308.5 and 61.4 ps on estimated wires (run 19), so the
estimate was 21.4 ps high in insertion and 12.1 ps in skew, against 17.6 and
2.6 ps at the released level. Sign-off's own figures: mean ``clk`` latency
242.9 ps at SS, clock skew 46.6 ps, port registers within 20.6 ps of the mean
(``clk``, limit 50) and 4.7 ps (``hclk``, limit 125), clock-pin slew 34.6 ps
at TT (limit 60). Arrival by branch at SS, in ps:

===========================================  =================  =================
branch                                       tree stage         final extraction
===========================================  =================  =================
ungated registers (8,216)                    248.1 to 297.2     241.7 to 287.0
candidate registers (1,036)                  258.4 to 291.9     246.6 to 277.9
UR bank 1 wide capture (128)                 295.6 to 308.5     274.5 to 287.1
SRAMs (12)                                   261.8 to 300.3     256.4 to 285.0
``hclk`` ungated (228)                       108.0 to 113.4     106.5 to 112.9
===========================================  =================  =================

The tree stage's column is the stage's report before repair, which its
repair does not change.

Hold cells
----------

=====================  ===================  ===================
class                  tree stage           final
=====================  ===================  ===================
input port             1,520                1,697
SRAM input             822                  840
scan SI                732                  1,782
register to register   1,842                2,222
total (area)           4,916 (358.4 um2)    6,541 (456.2 um2)
=====================  ===================  ===================

The final count is 7.1% of the 92,638 placed cells, against release 1.1's
5.5% (4,010 of 72,685). Up to two cells stand on one input, and 932 of the
976 inputs have one. The SRAM-input class comes from the SRAMs' clock one
level above their leaf, which puts them at or after the mean (run 19, trial
K keeps them ahead of it with 511 fewer cells at the tree stage). Scan SI
cells grow by 1,050 from the tree stage to the end, as at the released level,
where hops cross gate copies.

Cells and power
---------------

92,638 placed cells (13,449.1 um2): 65,839 logic, 14,582 scan flops, 753
clock-gate copies, 933 clock-tree buffers, 6,541 hold cells, 2,891 repair
buffers, 1,078 port buffers, and 6,424 taps beside them; 80,343 cells after
synthesis. Power at TT on the workload is 120.2 mW (clock 15.6 mW, macros
64.1 mW), and the static drop is 1.76% on VDD (12.3 mV) and 1.74% on VSS
(12.2 mV). Wire length 568,185 um.
