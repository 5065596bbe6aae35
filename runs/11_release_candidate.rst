Run 11: make signoff with the macros apart and the SRAMs on leaves of their own
===============================================================================

``make signoff`` on a fresh clone of commit 4091d2c, at eight threads, RTL of
3fe9777. The clone was brought to 50a9e0f during its clock tree stage (that
commit changes only the repair stage), and once more to 3df05fa after its
first build: the run then went on from the repair stage, since no earlier
stage's input had changed. ``signoff run`` ends SIGNOFF FAIL with three open
items, which stand in ``signoff/pending``.

.. image:: 11_routed.png
   :width: 600

The picture is drawn by ``scripts/layout_picture.py`` from the final
database, one colour a unit, macros grey.

Stages: synthesis 92 s, floorplan 72 s, global placement 407 s, placement
348 s, clock tree 412 s, global route 499 s (576,728 um, no overflow),
detailed route 1,324 s (0 markers), repair 1,142 s (0 markers), fill 29 s;
``signoff run`` 975 s; own scripts 522 s. Runs 10 and 11 shared the machine,
so the times are long.

Sign-off
--------

=============  ========  ==========================================================
check          result    figure
=============  ========  ==========================================================
slack          fail      setup at SS -35.1 ps, 217 endpoints, TNS -3.77 ns; TT +64.9,
                         FF +116.4; hold +15.7 / +11.9 / +5.0 ps (SS / TT / FF)
electrical     fail      nine pins in ``u_select`` at 0.381 ns against 0.32 ns
record         fail      ``runs/signoff.csv`` holds run 08's figures
clocks         pass      clock-pin slew 37.4 ps at TT (limit 60), port registers
                         within 34.4 ps of the mean
routing, drc   pass      0 router markers, deck clean on the sampled windows
ir, power      pass      1.49% (10.44 mV), 87.2 mW at TT on the workload
gatesim        pass      netlist with scan; equiv passes in the functional mode
all others     pass      coverage 100% lines, 98.9% branches, mutants 100%
=============  ========  ==========================================================

The worst setup path runs from ``cand_data[560]`` into the input register.
The repair stage's functional pass estimated +5.0 ps after inserting 34 hold
buffers on candidate inputs, and its own extraction read -16.2 ps once they
were routed; the shift pass then added 220 hold buffers on scan hops, and
sign-off reads -35.1 ps. A last functional pass with its own extraction
(``make recheck``, commit bda7a3f) is committed; its run was started on a
copy of this build and did not finish before this record was written, so
it has not run.

Own scripts
-----------

Every own script passed: scan shift through all 16 chains (1,414 bits
compared), the four-state reset simulation, strap share 17.2% on M6 and 15.6%
on M7, no shape on M8, M9, V7, V8 or V9, SLVT 4.3% of 72,666 cells,
starting utilization 49.8%, clk insertion 367.5 ps and skew 64.7 ps at SS,
the floorplan check on the placed database, the views check with its
self-tests, and the cell count by stage.

Before and after
----------------

======================  ====================  =====================
figure                  run 08                run 11
======================  ====================  =====================
clock-pin slew at TT    119.0 ps, 60 pins     37.4 ps
scan-input slew         0.475 ns              within the limit
setup at SS             +6.8 ps               -35.1 ps
hold, worst             +0.2 ps               +5.0 ps
placed cells            76,688                72,666
routed wire length      483,334 um            455,430 um
router markers          0                     0
IR drop                 1.13%                 1.49%
======================  ====================  =====================
