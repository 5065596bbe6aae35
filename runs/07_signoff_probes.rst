Run 07: repair on the routed database, sign-off checks by group
===============================================================

Routed design of run 06b (commit fc482f1) with the repair stage of commit
fd285a1, checked by ``signoff run --only`` group by group, each with its own
output folder, while the next build ran. The configurations pointed
``files.odb`` at the detailed-route database for the logic and timing groups
and at the final database for the layout group.

Repair on the routed database
-----------------------------

``make eco`` reads the extracted SPEF, repairs setup and hold with the placed
cells locked, routes the touched nets again and extracts, first in the
functional mode and then in shift.

==========================  ===============  ===============
figure (flow's own timer)   before           after
==========================  ===============  ===============
func SS setup               -10.6 ps (4)     +0.4 ps
func FF hold                -2.9 ps          +3.1 ps
shift FF hold               -20.7 ps         +3.1 ps
shift SS hold               -18.2 ps         +10.9 ps
router violations           0                0
==========================  ===============  ===============

The functional round resized four cells (three to SLVT) and added 20 hold
buffers; the shift round touched four nets. Both took 21 minutes, most of it
in the router. In a trial on run 06a's database the router stopped with::

    [ERROR DRT-1231] Pin u_output.gen_entry\[16\].value_q\[35\]_reg/SE does not have access point

on a pin of a net that the repair had not touched. The stage now catches
that stop, removes the wires of the named pin's net and routes again; the
trial then went on (``scan_en`` was routed again in full).

Sign-off checks
---------------

============================  ======  ====================================================
group                         result  notes
============================  ======  ====================================================
size, equiv, rtl, gatesim     pass    equiv and rtl compare with scan_en and test_mode at 0
structure, crossings          pass    after the entries of commit 417d94e (global route)
placement, macros, grid       pass
routing                       pass    0 router markers, 481,882 um of wire
drc                           pass    77 of 384 windows; 32,232 markers of stock classes
lvs                           pass    no device extraction for ASAP7: wires traced to pins
power                         pass    87.5 mW at TT on the workload run (42.8 mW macros)
ir                            fail    feed points beyond the M7 straps' ends
corners, sdc, constrained     pass
exceptions                    pass    15 exceptions, 1,170 ends
slack                         fail    before the repair stage: func SS -10.6 ps,
                                      shift FF hold -21.1 ps
clocks                        fail    clock-pin slew 122.7 ps at TT on 22 pins (limit 60)
electrical                    fail    11,641 SE pins with up to 731 ns of slew;
                                      16 scan outputs without a port buffer
============================  ======  ====================================================

Causes and fixes (commit e959668):

- ``scan_en`` drove all 11,620 scan-enable pins from the one port buffer.
  Repair ran with the functional constraints, which hold it by case analysis,
  so it saw no transition to repair. The place stage now lifts the case
  analysis on ``test_mode`` and ``scan_en`` for ``repair_design``.
- ``buffer_ports`` left out the scan outputs. They get a buffer each.
- The slow clock pins are on a 38 um leaf net of the left path's state flops
  (``clknet_4_8_0_u_left_path.gen_state[1].state_clock``, one ``BUFx12f`` for
  13 sinks). Leaf clusters are now held to 30 um.
- The M7 straps end at the last M6 crossing, 154.4 um, and the top row of
  feed points stood at 155.16 um. Points now stay within each strap. With the
  new points ``ir`` passes on this design: 1.15% (8.06 mV at TT).

The own scripts on this final database: strap share 17.2% on M6 and 15.6% on
M7, no shape on M8, M9, V7, V8 or V9, SLVT 2.4% of 76,764 cells, starting
utilization 49.9%, clk insertion 371.1 ps and skew 84.4 ps at SS with the
extracted SPEF (hclk 195.7 and 26.2 ps). Scan shift first stopped on the
filler cells, which had no model; with empty models it passed through all
16 chains (1,414 bits) and rejected the broken copy.

Not run on this design: the function group (bench, coverage, mutants, at
the same RTL in CI), goals and record.
