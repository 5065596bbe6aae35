Run 28: release 1.3, both levels on their 3:2 dies from a clean checkout, SIGNOFF PASS under the release bars
=============================================================================================================

A fresh clone of commit 3124afb, with ``build/`` linked to an empty folder
and the lock of its time beside the clone, ran ``make signoff RELEASE=1``
for ``chondrite_ofe`` and ``make signoff RELEASE=1 LEVEL=chondrite_ofe_p4``
once each, side by side at eight threads each. The released level's run
started first, and the derivative's once the shared stack was built, a
minute later. The release commit is 3124afb. Its flow is that of the record
runs 26 (``chondrite_ofe``, commit 6ee41af) and 27 (``chondrite_ofe_p4``,
commit 2020bf6); the commits after 2020bf6 change only run records, the
README, the integration notes, the interface specification and the plan,
and ``runs/signoff.csv`` holds both record runs' rows.

====================  ==============  ===============  ===========  ========  ============
level                 build to views  ``signoff run``  own scripts  in all    verdict
====================  ==============  ===============  ===========  ========  ============
``chondrite_ofe``     5,908 s         1,182 s          673 s        7,763 s   SIGNOFF PASS
``chondrite_ofe_p4``  8,121 s         1,877 s          1,047 s      11,045 s  SIGNOFF PASS
====================  ==============  ===============  ===========  ========  ============

No other run shared the machine; the two layout pictures below were drawn
from the final databases during the derivative's sign-off,
in seconds.

.. image:: 28_routed.png
   :width: 600

.. image:: 28_routed_p4.png
   :width: 600

The pictures are drawn by ``scripts/layout_picture.py`` from run 28's final
databases, one colour a unit, macros grey, with a legend; the first is
``chondrite_ofe``, the second ``chondrite_ofe_p4`` with UL (light blue) in
the west sandwich. They are byte for byte the pictures of runs 26
(``26_routed.png``) and 27 (``27_routed_p4.png``).

Sign-off
--------

``signoff run signoff/LEVEL.toml -j 8 --release`` ended, for each level::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chondrite_ofe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS chondrite_ofe_p4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` was empty, and ``runs/signoff.csv`` was left as
committed (the script's record step). Each level's report holds 88 figures,
and each equals that of the level's record run (run 26 for
``chondrite_ofe``, run 27 for ``chondrite_ofe_p4``) except the RTL
simulation's own run time (2.8 s against 3.5 s, and 4.1 s against 3.1 s).
The mutants check ran at ``-j 8`` inside the full run at both levels and
did not meet signoff 1.6d's script race (README, Test command).

Databases and views
-------------------

Compared with the working builds of runs 26 and 27:

* every stage's database from synthesis to the final one, the synthesized
  netlist, the final DEF, netlist and power netlist, the abstract, the three
  timing models and both resolved constraint files are equal byte for byte;
* every SPEF file of the repair, recheck and views stages differs only in
  its ``*DATE`` line (line 3);
* the GDS files hold the same records (12,796,108 and 16,607,002), and
  only the date fields of the library and structure headers differ (137
  and 142 records), read by a record-by-record comparison of the streams.

As in run 27, the derivative's repair stage stopped on a pin without an
access point (``DRT-1231`` at ``u_output.gen_entry[16].value_q[5]_reg/SE``,
func mode) and routed that pass again in a new process from
``chondrite_ofe_func_retry.odb``, whose database is also equal to run 27's.

Stage times at eight threads, in seconds:

==============  ==================  ====================
stage           ``chondrite_ofe``   ``chondrite_ofe_p4``
==============  ==================  ====================
synthesis       100                 123
floorplan       73                  102
global place    376                 535
place           129                 171
clock tree      475                 553
global route    482                 662
detail route    1,237               1,523
repair          1,555               2,426
last passes     1,136               1,545
fill            34                  48
==============  ==================  ====================

Figures
-------

Sign-off's figures, in ps unless stated:

=========================  ==============================  ==============================
figure                     ``chondrite_ofe``               ``chondrite_ofe_p4``
=========================  ==============================  ==============================
setup func SS / TT / FF    +54.4 / +120.0 / +148.3         +29.3 / +87.7 / +117.7
setup shift SS / TT / FF   +207.4 / +406.7 / +514.2        +177.2 / +366.4 / +469.9
hold func SS / TT / FF     +22.9 / +14.7 / +9.5            +21.8 / +13.7 / +7.8
hold shift SS / TT / FF    +12.0 / +10.4 / +7.8            +17.2 / +13.7 / +7.8
timed endpoints            50,657                          62,599
cells after synthesis      64,309                          80,343
placed cells (area)        72,738 (10,665.4 um2)           92,865 (13,461.1 um2)
die                        237.870 x 158.577 um,           278.046 x 185.380 um,
                           37,720.7 um2                    51,544.2 um2
core                       36,006.4 um2                    49,517.0 um2
wire length                432,675 um                      570,231 um
power at TT                86.4 mW (clock 11.3 mW)         119.6 mW (clock 15.0 mW)
static IR drop             VDD 1.04%, VSS 1.09%            VDD 1.24%, VSS 1.89%
clock-pin slew at TT       32.0 ps                         32.7 ps
router and DRC markers     0 and 0                         0 and 0
throughput                 1.0 pixel per cycle             1.0 pixel per cycle
=========================  ==============================  ==============================

Worst paths
-----------

``make worst-paths`` on run 28's sign-off reports, ``chondrite_ofe``::

    mode   check     start                                      end                                           launch  capture  crpr  uncertainty   slack
    func   setup SS  u_path_ur.gen_control[2].p1_copy_q[1]_reg  u_path_ur.path_cost_q[3][85]_reg               242.7    208.5  28.7         30.0   +54.4
    func   hold FF   u_input.frame_count[0][8]_reg              u_input.frame_count[0][9]_reg                  144.0    169.6  20.4          8.0    +9.5
    shift  setup SS  rst_n                                      u_input.frame_count[1][13]_reg    port 0.0 ref 238.5        -     -            -  +207.4
    shift  hold FF   scan_in[0]                                 u_input.pix_data[24]_reg          port 0.0 ref 142.7    155.0   0.0          8.0    +7.8

and ``chondrite_ofe_p4``::

    mode   check     start                                   end                                                   launch  capture  crpr  uncertainty   slack
    func   setup SS  cand_valid                              u_input.cand_ready_reg                  port 650.0 ref 257.0    208.8   0.0         30.0   +29.3
    func   hold FF   u_path_ur.u_bank0_wide.rdata_q[76]_reg  u_path_ur.u_bank0_wide.rdata_q[79]_reg                 158.0    190.6  16.2          8.0    +7.8
    shift  setup SS  rst_n                                   u_output.read_pointer[3]_reg              port 0.0 ref 257.0        -     -            -  +177.2
    shift  hold FF   u_path_ur.u_bank0_wide.rdata_q[76]_reg  u_path_ur.u_bank0_wide.rdata_q[79]_reg                 158.0    190.6  16.2          8.0    +7.8

Own scripts
-----------

10 passed, 0 failed at each level (build, sign-off, record, worst paths, the
reset simulation, scan shift, layout, floorplan, views, cells), each
self-test rejecting its broken input. The logs of worst paths, the reset
simulation, scan shift, layout, floorplan and cells equal those of runs 26
and 27 but for the folder's path. In the views logs the check's own lines
(83 and 84) are the same; in the working builds the views step also wrote
the views again and printed the repair and recheck stages' summaries first,
where run 28's found them up to date.

=========================  ==============================  ==============================
script                     ``chondrite_ofe``               ``chondrite_ofe_p4``
=========================  ==============================  ==============================
scan shift                 16 chains, 1,433 bits           16 chains, 1,610 bits
reset simulation           297 checks                      297 checks
strap share M6 / M7        17.4% / 15.6%                   17.4% / 15.9%
M8, M9, V7, V8, V9         no shape                        no shape
SLVT                       2.7% of 72,738 cells            2.0% of 92,865 cells
starting utilization       50.4%                           49.9%
clk insertion, skew at SS  261.2 ps, 47.1 ps (limits 280,  280.3 ps, 47.2 ps (limits 300,
                           60)                             60)
hclk insertion, skew       116.8 ps, 13.1 ps               109.4 ps, 16.4 ps
floorplan check (placed)   PASS                            PASS
hold cells                 4,096 (273.3 um2)               6,842 (477.6 um2)
=========================  ==============================  ==============================

Not checked
-----------

DRC runs on the windows that sign-off samples (77 of 384 at
``chondrite_ofe``, 107 of 532 at ``chondrite_ofe_p4``); LVS traces metal to
the cells' pins without device extraction; the SRAMs are black boxes with
typical-only timing and stated power; equivalence and the RTL comparison run
with ``scan_en`` and ``test_mode`` low only. The hold-cell targets of release
1.1 and the derivative's hold cells against release 1.1's share stay open
(README, Closed and open).

CI
--

``.ci/run`` on a fresh clone of c0dd61b (this record's documents on the
release commit) with an empty ``HOME``: 17 passed, 0 failed, in 976 s.
