Run 15: equal-depth candidate branch, constraints after parasitics (record run)
===============================================================================

Run 15 ran ``make signoff RECORD=1`` at eight threads in the working build
on the flow scripts of 0b5ec2b (RTL of dbe3eb6). The build step reran the
stages from the clock tree on (5,122 s, with a first start that stopped in
the clock-tree stage). Sign-off failed on slew, so its ``--record`` output
was not committed. It is no release run.

.. image:: 15_routed.png
   :width: 600

Changes against run 14
----------------------

- The candidate registers' branch is a tree of equal depth from the centre
  of the strip of gate copies along the candidate pins, with four halvings,
  and the copies away from the strip hang on chains of four buffers. Before
  any delay, the strip's parts lay within 5 ps of each other at FF (run 14:
  the registers spread from 50 ps ahead of the mean to 6 ps after it).
- The branch is delayed until the registers behind each part stand at most
  20 ps ahead of the mean at FF, counting every register behind the part's
  copies and not only the input registers.
- Gate copies whose registers stood more than 15 ps after the mean at SS
  were moved up one level (24 copies), and upper buffers of the gates' tree
  are split by span too, each copy halfway to its part.
- Every stage after the tree reads its constraints after its parasitics.
  Read without them, the tree stage's shift pass had taken a candidate
  register 20 ps ahead of the mean as the budgets' reference and put delay
  cells on candidate inputs that sign-off did not need.
- The tree stage's shift pass repairs hold to 5 ps, as its functional pass
  does.
- The repair stage routes once more where a pass leaves router markers and
  stops if they remain. The views self-test takes its ports from the model's
  own margins.

Stage results
-------------

=======================================  ================  ================
figure                                   run 14            run 15
=======================================  ================  ================
clock tree: setup WNS before / after     -309.6 / +20.4    -304.5 / +19.6
clock tree: hold cells (func + shift)    3,828 (279.1)     2,126 (155.0)
global route: setup WNS before repair    -32.8             -38.9
global route: setup / hold FF after      +40.2 / +10.0     +40.0 / +10.0
global route: hold cells                 3,949 (287.9)     3,732 (272.1)
global route: overflow, wire length      0, 551,248 um     0, 549,499 um
detailed route: setup / hold FF          +61.5 / +4.5      +54.5 / +3.4
repair, functional: setup / hold FF      +58.0 / +7.6      +54.6 / +7.9
repair, shift: shift hold FF             +8.6              +3.8
last pass: setup / hold FF               +57.9 / +9.3      +54.5 / +9.2
router markers after each pass           519, 0, 0         0, 0, 0
=======================================  ================  ================

Global route added 1,606 delay cells to the tree stage's 2,126, because its
hold margin of 10 ps covers the loss to detailed routing (6.6 ps at FF in
this run) on every endpoint. The shift pass of the repair stage reached
+10.0 ps on its estimate, and its own routing took the worst shift hold at
FF to +3.8 ps (``scan_in[0]`` to ``u_input.pix_data[24]_reg/SI``), with no
later shift pass.

Sign-off
--------

``signoff run signoff/chondrite_ofe.toml --record`` (1,168 s):

::

    FAIL  electrical   7 of 13 items passed, 453 s
        slew/func/SS 97 pins over; worst u_output.gen_entry[1].u_gate.u_cell_part11_split1/SE 0.3985 ns (at most 0.32)
        slew/func/FF 162 pins over; worst u_output.gen_entry[1].u_gate.u_cell_part11_split1/SE 0.4305 ns (at most 0.32)
    SIGNOFF FAIL chondrite_ofe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock-tree stage's repair with the test inputs free took the worst SE
slew from 1.58 to 0.43 ns, but global route and the repair stage repair
slew with ``scan_en`` held at 0, and the routed wires of the ``scan_en``
tree load the gate copies' SE pins beyond the placement estimate. Every
other check passed.

Worst paths (``make worst-paths``):

::

    mode   check     start             end                          launch  capture  crpr  uncertainty   slack
    func   setup SS  cand_valid        u_input.cand_ready_reg  port 650.0 ref 236.0    200.3   0.0   30.0   +55.4
    func   hold FF   u_path_ur.pending_data[124]_reg  u_path_ur.u_bank1_wide.u_macro  151.0  152.8  2.5  8.0  +9.2
    shift  setup SS  rst_n             u_input.frame_count[1][13]_reg  port 0.0 ref 236.0   -      -     -    +206.7
    shift  hold FF   scan_in[0]        u_input.pix_data[24]_reg  port 0.0 ref 141.1    154.8   0.0    8.0    +4.4

=========================  ===========================  ===========================
figure                     run 14                       run 15
=========================  ===========================  ===========================
setup SS / TT / FF, func   +58.2 / +113.9 / +144.9      +55.4 / +117.4 / +150.4
setup SS, shift            +221.9                       +206.7
hold SS / TT / FF, func    +18.4 / +13.7 / +9.3         +23.7 / +13.7 / +9.2
hold SS / TT / FF, shift   +6.6 / +13.5 / +8.3          +10.2 / +5.0 / +4.4
clk insertion, skew        262.2, 63.9                  266.2, 61.7
hold cells                 4,571 (324.2 um2)            4,054 (290.8 um2)
cells, cell area           73,133, 10,700.4             72,707, 10,688.9
power at TT                86.3 mW (clock 11.1)         86.7 mW (clock 11.6)
wire length                432,016 um                   433,454 um
=========================  ===========================  ===========================

Clock insertion and skew are those of ``make check-clock-tree`` on the last
pass's extraction. Sign-off's own figures were a mean latency of 218.3 ps,
a clock skew of 54.9 ps, port skew of 20.6 ps and clock-pin slew of
31.8 ps.

Hold cells on the final database: input port 1,621 (116.9 um2), SRAM
input 24 (1.8), scan SI 1,456 (103.9), register to register 953 (68.3);
3,732 ``HB2xp67`` and 322 ``HB1xp67``, at most two on one input. Clock
arrival at SS on the last pass's extraction by branch: ungated registers
217.1 to 259.6 ps, candidate registers 204.4 to 239.0, left path state
gates 210.0 to 266.1, SRAM capture gates 221.7 to 265.2, pending gates
225.7 to 266.2, output queue gates 214.6 to 248.0, SRAM clock pins 212.4
to 227.4. The earliest sinks were the registers behind the candidate
branch's chains away from the strip (204.4 to 212.4 ps), which read about
10 ps earlier on routed wires than on the estimate that set their delay.

Own scripts: 7 passed, 2 failed (sign-off, and the layout check on the clk
skew of 61.7 ps against 60). Scan shift (16 chains), the reset simulation,
the floorplan check, the views check with its self-test, the worst paths
and the cell counts passed.
