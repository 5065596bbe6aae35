Run 10: make signoff on the three-path floorplan
================================================

``make signoff`` on a fresh clone of commit beb75f6 in a build folder of its
own, at eight threads. RTL of 3fe9777. The run found three faults, each fixed
in the next commit, and ended SIGNOFF FAIL.

First attempt
-------------

Every stage to detailed route ran. Detailed route left four markers that its
64 iterations never cleared, one in each bank column::

    violation type: Metal Spacing
        srcs: inst:u_path_u.u_bank1_wide.u_macro net:u_path_u.u_bank1_narrow.macro_rdata[0]
        bbox = (54.8640, 99.1200) - (54.8880, 99.1680) on Layer M4

The 256x64 abutted the 256x128 at y 96.96 um (core), as the plan had it, and
its lowest M4 pin (``rdata[0]``) stood against the 256x128's obstruction with
no room for the spacing rule. The upper macro now stands five M4 pitches
(0.24 um) higher, at 97.20 um, where its pins are still on the tracks
(commit 4091d2c; run 11 routes with 0 markers).

The repair stage then stopped in legalization::

    [WARNING DPL-0005] Overlap check failed (2).
     load_slew16403 (BUFx12f_ASAP7_75t_SL) overlaps clkload55 (INVx2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The stage locks every placed cell so that only new cells move, and
``repair_timing`` had upsized a locked buffer, which then overlapped its
neighbours. Resized cells are now unlocked before legalization (commit
50a9e0f: 7 cells in the functional pass). The clone was brought to beb75f6
plus that change alone and ``make signoff`` run again in it, which went on
from the repair stage.

Second attempt
--------------

The build passed (2,709 s for the whole first attempt's stages, 2,349 s for
the repair stage), and ``signoff run`` ended SIGNOFF FAIL:

======================  ========  ===================================================
check                   result    cause
======================  ========  ===================================================
gatesim, equiv, rtl,    error     the netlist names a cell and a net alike
structure, crossings,
power, ir
parasitics              fail      28 nets of those names have no parasitics
routing                 fail      the four M4 spacing markers above
clocks                  fail      clock-pin slew 69.2 ps at TT on 13 pins, limit 60
record                  fail      wire length 455,872 um against the recorded 483,334
======================  ========  ===================================================

The netlist fault reads::

    final.v:86042: ERROR: Cannot add cell `\port_balance_1_017465' because a signal with the same name
    was already created at final.v:55174.7-55174.28!

``insert_buffer`` appends the same number to the buffer's name and to the
net's, and the port balancing gave both the same stem, so 23 buffers and
their nets share a name, which a Verilog netlist cannot hold. Run 08 had the
same naming but, by chance, different numbers. The repair stage now renames
every net that carries an instance's name (commit 3df05fa). The stem itself
is left in the clock tree script, since changing it would change the tree
stage's input and the database that run 11 signs off.

The 13 slow clock pins are the registers of one leaf net,
``clknet_leaf_53_clk_regs``, which also clocks ``u_path_u.u_bank1_narrow``:
the SRAMs are hung on the nearest register leaf after the tree is built, and
the macro's clock pin loaded that leaf. The repair stage now gives each SRAM
a clone of its leaf's driver, next to the macro and on the same input net, so
the macro keeps its depth in the tree (commit 3df05fa). ``power_mw`` was not
measured because the power check stopped on the netlist, and the record's
wire length is run 08's.

What passed, against run 08 (sign-off's figures, ps unless stated):

=====================================  =======================  =======================
figure                                 run 08                   run 10
=====================================  =======================  =======================
setup, func, SS / TT / FF              +6.8 / +108.3 / +145.1   +8.3 / +111.1 / +158.2
hold, func, SS / TT / FF               +14.5 / +9.8 / +0.4      +18.5 / +12.8 / +1.2
setup, shift, SS                       +141.0                   +85.8
hold, shift, FF                        +0.2                     +1.2
routed wire length                     483,334 um               455,872 um
placed cells                           76,688                   72,753
hold cells                             9,408                    4,970
clk insertion / skew at SS (own)       359.8 / 60.6             364.9 / 70.9
hclk insertion / skew at SS (own)      197.9 / 26.1             152.7 / 13.3
SLVT share                             1.9%                     4.6%
clock-pin slew at TT                   119.0 on 60 pins         69.2 on 13 pins
slew at scan inputs                    0.475 ns                 within Liberty's limit
=====================================  =======================  =======================

The own scripts passed apart from the scan shift simulation, whose netlist
has the same name clash::

    build/scan_shift/netlist.v:610510: error: 'port_balance_1_517470' has already been declared in this scope.

The floorplan check on the placed database, the views check and the cell
count passed. The views check timed the model in a top of its own against
sign-off's port slack: inputs read 8.7 to 10.2 ps more slack than sign-off
(tolerance -5 to +19 ps, for the clock driver and reference register and the
lumped input pin that the model cannot hold), outputs 0.8 to 2.2 ps.

Cells by stage
--------------

From ``make cell-report`` on the stage databases:

==============  ======  =======  =======  =====  ======  ======
stage           cells   port     clock    hold   repair  logic
                        buffers  tree
==============  ======  =======  =======  =====  ======  ======
floorplan       63,186  0        0        0      0       51,565
placement       65,845  1,078    0        0      1,598   51,532
clock tree      72,544  1,078    1,622    5,036  1,639   51,532
global route    72,740  1,078    1,622    4,957  1,920   51,526
repair (eco)    72,753  1,078    1,622    4,970  1,920   51,526
==============  ======  =======  =======  =====  ======  ======

Clock tree counts the 29 port balancing buffers and the 375 leaf clones.
Every stage also holds 11,578 scan flops, 41 clock gates, two synchronizer
flops and 16 scan-out gates. Run 08 had 9,408 hold cells at sign-off, 4,278
of them on scan hops; the chains by clock gate and the tree-stage hold repair
alone leave 4,970.

Not run
-------

The scan shift simulation did not run past its netlist, and no sign-off
check that reads the netlist ran.
