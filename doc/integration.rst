Integration notes
=================

``chondrite_ofe`` is one flat hard block on ASAP7 with M8 and M9 removed. Its
die is a 3:2 rectangle of 237.870 x 158.577 um and its top layer is M7. It has two asynchronous clock domains, one supply pair and no shape above
M7. The behaviour at the ports is defined in the interface specification.

These notes describe the level ``chondrite_ofe``, built at three aggregation
paths. The same RTL is also delivered at four paths as the level
``chondrite_ofe_p4``, on a larger die. How the two are told apart is given
under Four-path derivative. These notes describe release 1.3 (commit
3124afb), the 3:2 dies of the record runs 26 (``chondrite_ofe``) and 27
(``chondrite_ofe_p4``), which its release run 28 repeated from a clean
checkout with SIGNOFF PASS at both levels and the same databases and
figures. Release 1.2 (run 22), signed off at both levels, has the dies of
the earlier rule, described in the notes of its commit, 9ae330a.

Pins
----

Coordinates are in um from the lower-left corner of the die. The core,
233.550 x 154.170 um, lies 2.16 um (eight rows) inside the die's west, south
and east edges and 2.247 um inside its north edge. The spans below are
the regions that the floorplan script gives the pin placer.

==================  ==================================  =====  ======  ==================
interface           ports                               edge   layers  span (um)
==================  ==================================  =====  ======  ==================
candidate k         ``cand_data[24k+47:24k+24]``        south  M3, M5  slot of candidate k
pixel and control   ``cand_data[23:0]``,                south  M3, M5  x 87.09 to 150.78
                    ``cand_data[899:600]``,
                    ``cand_valid``, ``cand_ready``,
                    ``clk``, ``rst_n``
flow output         ``flow_valid``, ``flow_data``,      north  M3, M5  x 118.94 to 166.27
                    ``flow_ready``
AHB-Lite            ``hclk``, ``hresetn``, ``hsel``,    north  M3, M5  x 2.16 to 71.60
                    ``haddr``, ``htrans``, ``hwrite``,
                    ``hsize``, ``hwdata``, ``hready``,
                    ``hrdata``, ``hreadyout``,
                    ``hresp``, ``irq``
scan inputs         ``scan_in[14:0]``                   west   M6      y 2.16 to 42.16
test control        ``test_mode``, ``scan_en``,         west   M6      y 116.33 to 156.33
                    ``scan_in[15]``
scan outputs        ``scan_out[15:0]``                  east   M6      whole edge
==================  ==================================  =====  ======  ==================

The south edge is divided into 33 slots of 7.077 um, one for each cost unit,
and slot s spans x = 2.16 + 7.077 s to 2.16 + 7.077 (s + 1). Candidate k uses
slot k for k below 12 and slot k + 9 from 12 on. Slots 12 to 20 hold the
pixel's own fields and the control pins. The AHB-Lite pins lie over the U
sandwich at the west edge and the flow pins over the east half of the centre.
The test pins use M6, the horizontal layer above the obstructions of the bank
columns along the short edges, which reach M4.

Every input is assumed to be driven by ``BUFx4_ASAP7_75t_R`` and every output
to drive 10 fF. Each port except the two clocks has a ``BUFx4f`` of its own
next to its pin, which repair may resize. ``cand_ready``, ``flow_valid``,
``flow_data``, ``hreadyout`` and ``irq`` come from flops through that buffer
alone.

Clocks and resets
-----------------

=========  ==================================  ===============================
clock      functional mode                     scan shift
=========  ==================================  ===============================
``clk``    1.0 GHz                             10 ns (100 MHz) from the tester
``hclk``   400 MHz, asynchronous to ``clk``    10 ns (100 MHz) from the tester
=========  ==================================  ===============================

Every flop takes its reset through its D input, and a reset acts only on
clock edges. Each reset must stay low for its minimum length with both clocks
running, because each length also covers the synchronizers of the other
domain.

===========  ===========  ===================  ===============================
reset        domain       minimum length       release
===========  ===========  ===================  ===============================
``rst_n``    core         16 ``clk`` cycles    any time, synchronized inside
``hresetn``  fabric       4 ``hclk`` cycles    on an ``hclk`` edge (AHB-Lite)
===========  ===========  ===================  ===============================

Either reset can be asserted alone or with the other, at any time and with
traffic running. No port accepts a transfer while the logic behind it is in
reset.
``hclk`` may stop at any time outside the minimum length of a reset.
Transfers between the domains then wait for it, and no status is lost.

A core reset alone drops ``cand_ready`` at the second ``clk`` edge after
``rst_n`` is first sampled low and clears the whole core domain one edge
later, when ``flow_valid`` falls. Pixels whose flow words were not taken by
that edge are lost, and the gather unit must send them again if it needs
them. The fabric registers keep their values. After release ``cand_ready``
stays low until the configuration has been copied to the core. With ``hclk``
running and ``hresetn`` high it rises within 64 ``clk`` cycles of the first
edge that samples ``rst_n`` high. The gather unit can then resume with any
stream, because the first accepted pixel loads the rotation. ``FRAME_COUNT`` reads zero after the next status transfer, and
status events not yet transferred are lost.

A fabric reset alone returns every register to its reset value, clears
``STATUS[4:0]``, ``FRAME_COUNT`` and ``irq``, and sends the default
configuration to the core. The core keeps running, and pixels accepted after the transfer
lands use the defaults. The slave answers nothing while ``hresetn`` is low
and accepts a transfer in the first cycle after it rises.

The cycle-exact rules are in the interface specification, Resets.

Timing
------

Port budgets are the part of the cycle that the SoC may use outside the
block. They count from the mean arrival of the clock at the block's
registers, not from the clock pin. The SoC must therefore balance its own
registers on these paths to that arrival. Every minimum delay is 0. Inputs
must hold until the mean arrival, and outputs change no earlier than it.
Sign-off holds the block's port registers within 5% of the period of the
mean at every corner (50 ps for ``clk``, 125 ps for ``hclk``); record run 26
measured 21.9 ps for ``clk`` and 6.1 ps for ``hclk``, both at SS.

==========================================  ======  =======  ========
interface                                   clock   input    output
==========================================  ======  =======  ========
``cand_valid``, ``cand_data``               clk     650 ps
``cand_ready``                              clk              650 ps
``flow_valid``, ``flow_data``               clk              450 ps
``flow_ready``                              clk     450 ps
AHB-Lite, ``hresetn`` and ``irq``           hclk    1.0 ns   1.0 ns
every port in scan shift                    both    3.0 ns   3.0 ns
==========================================  ======  =======  ========

In shift, chains 0 to 14 and the core ports are timed on ``clk``, and chain 15
and the fabric ports on ``hclk``. Sign-off checks the block's own side of
every path at SS, TT and FF with the margins below.

=============================  ============================================
item                           value
=============================  ============================================
``clk`` uncertainty            30 ps setup, 8 ps hold
``hclk`` uncertainty           75 ps setup, 8 ps hold
on-chip variation              5% early and late, on cells and nets
SRAM derate                    10% early and late on both macros, because
                               the kit gives them a typical view only
crossings between the clocks   at most 1.0 ns, no hold check
``rst_n`` to its synchronizer  at most 1.0 ns, no hold check
=============================  ============================================

Figures on paths through an SRAM are estimates, because they rest on that
typical-only view at every corner. No SRAM lies on a path to or from a port.

Timing models
~~~~~~~~~~~~~

Each Liberty model holds one corner and is written in an OpenROAD session
that loads that corner alone. With several corners loaded, the fast model
would take the slow corner's delays and hide hold misses at the top. The
models are written from the routed database with the extracted parasitics,
propagated clocks and the functional constraints. The driving cell is
removed from those constraints first, because the model would otherwise count
it into every arc.

A model contains the setup and hold arcs of every input, the clock-to-output
arcs as tables of load, the pin capacitances and limits, and the delay of each
clock tree. OpenROAD writes the arcs at the corner's nominal delays, with the
derates set aside, and a derate that the SoC puts on the block instance never
reaches a setup or hold arc. Each input's setup and hold values therefore
carry the block's own 5% OCV at that corner: the slack that the derates cost
the port's worst path inside the block is added to its constraint values, and
``ocv_margin_CORNER.txt`` lists it per port. The clock-to-output arcs stay
nominal, and the SoC derates them as cell arcs together with its own logic.
The clock uncertainty, the port budgets, the output load and the input
driving cell are left out of the model. The models describe the functional
mode only. The test ports have a capacitance and no arc, and shift is timed
inside the block against the budgets above. ``rst_n`` has a setup arc in the
models, which the SoC need not meet, because ``rst_n`` is asynchronous and
passes the block's own synchronizer.

The budgets count from the late clock arrival at a reference register, which
the model cannot hold. ``clock_arrival_CORNER.txt`` gives that register and
its late and early arrival from an ideal edge at the clock pin. The model must
be timed with a propagated clock at the top, or the timer subtracts the
model's clock tree delay from its setup arcs.

Clock tree delay in the models of record run 26, from the clock pin to the registers (the models' minimum and maximum clock
tree paths):

=========  ==============  ==============  ==============
clock      SS (ps)         TT (ps)         FF (ps)
=========  ==============  ==============  ==============
``clk``    181 to 256      146 to 210      128 to 191
``hclk``   69 to 93        53 to 72        44 to 62
=========  ==============  ==============  ==============

Power
-----

VDD and VSS are the block's only supplies, and its M7 straps are its supply
pins. Each rail has 26 vertical straps, 0.544 um wide, at a pitch of 9.0 um,
running from y 2.91 to 154.40 um (VDD; VSS from y 2.53 to 154.02, run 26). The abstract lists the lower
layers of the grid under the same pins, and the SoC connects on M7 alone.
The abstract obstructs M1 to M7 over the whole outline, and the SoC's stack
also ends at M7. No SoC wire can therefore cross the block, and signals reach
it only at the edge pins above.

The supply enters at the feed points, a regular array on the M7 straps that
the floorplan stage writes into ``signoff/chondrite_ofe.power.toml``. Run 26
used the points below.

=====  ======  ================================  ================================
rail   points  x (um)                            y (um)
=====  ======  ================================  ================================
VDD    104     3.832 to 219.832, every 18 um     11.913 to 137.913, every 18 um
VSS    104     3.160 to 219.160, every 18 um     11.529 to 137.529, every 18 um
=====  ======  ================================  ================================

The block's static IR analysis takes these points as ideal sources. Its drop
adds to the drop of the SoC's grid up to the points, and the two together
must stay within 3% per rail. The SoC's grid therefore gets 3% minus the
block's own drop, from the supply to every feed point. A supply that reaches
the straps only at the block's edges is not what the analysis assumed, and
needs an analysis of its own. The analysis runs at the typical corner
(0.7 V), where 3% is 21 mV.

=====  ===================  ===================  =====================
rail   limit, both levels   block (run 26)       left to the SoC
=====  ===================  ===================  =====================
VDD    21.0 mV (3%)         7.28 mV (1.04%)      13.72 mV (1.96%)
VSS    21.0 mV (3%)         7.63 mV (1.09%)      13.37 mV (1.91%)
=====  ===================  ===================  =====================

These drops are estimates, because the macros count as the assumed 3.0 mW for
each ``fakeram_256x128`` and 2.0 mW for each ``fakeram_256x64`` (86.4 mW in
all on the workload, record run 26). A later run renews them, and the SoC's
share follows the new figure.

Test
----

The block has full scan with 16 chains. Chains 0 to 14 hold the ``clk`` flops
and chain 15 the ``hclk`` flops, and no chain changes clock. Clock gates
(``ICGx1``) take ``scan_en`` on their SE pin and run during shift. The two
flops of the core reset synchronizer are the only flops that are not on a
chain.

===============  =================================  ================================
signal           functional operation               scan test
===============  =================================  ================================
``test_mode``    held at 0 by the SoC               held at 1 for the whole test
``scan_en``      held at 0 by the SoC               1 while shifting, 0 to capture
``scan_in``      held at 0 by the SoC               chain data
``scan_out``     0, gated by ``test_mode``          chain data
``clk``          1.0 GHz                            10 ns tester clock
``hclk``         400 MHz                            10 ns tester clock
``rst_n``        through the reset synchronizer     drives the core reset and the
                                                    ``cand_ready`` block directly
===============  =================================  ================================

``test_mode`` and ``scan_en`` are held by case analysis in both modes, and
their own delays are not timed. The test program must change them only with
time to settle before the next clock edge.

Every flop inverts, because ``SDFHx1`` has only a QN output. The last flop
drives ``scan_out`` through an AND gate with ``test_mode``, which does not
invert. A bit applied at ``scan_in`` before a shift edge appears at
``scan_out`` N edges later, where N is the chain's length. It is inverted when
N is odd and true when N is even. Chains are stitched by location after global placement,
and their order is read from the netlist of each build.

============================================  ======  =====  ====================
chains                                        clock   flops  at ``scan_out``
============================================  ======  =====  ====================
0, 3, 6, 9, 12                                clk     767    inverted
1, 2, 4, 5, 7, 8, 10, 11, 13, 14              clk     768    true
15                                            hclk    364    true
============================================  ======  =====  ====================

These are the lengths of record run 26, 11,879 flops in all.

Hand-off views
--------------

``make views`` builds the routed design and writes the views to
``build/flow/views/``.

=============================  ===================================================
file                           contents
=============================  ===================================================
``chondrite_ofe.gds``          layout, with the SRAMs as black-box cells because
                               the kit has no layout for them
``chondrite_ofe.lef``          abstract with M7 on top, pins, supply straps and
                               obstructions
``chondrite_ofe_ss.lib``       timing model at SS (0.63 V, 100 C)
``chondrite_ofe_tt.lib``       timing model at TT (0.70 V, 25 C)
``chondrite_ofe_ff.lib``       timing model at FF (0.77 V, 0 C)
``chondrite_ofe.v``            netlist without fill, taps or supply pins
``chondrite_ofe_ss.spef``,     extracted parasitics under each corner's name, the
``_tt``, ``_ff``               same set for every corner because the kit has one
                               rule set
``ocv_margin_ss.txt``,         each input's setup and hold margin in ps, carried
``_tt``, ``_ff``               by that corner's model
``clock_arrival_ss.txt``,      reference register of each clock and its late and
``_tt``, ``_ff``               early arrival in ps
``func.sdc``                   constraints of the functional mode
``shift.sdc``                  constraints of scan shift
=============================  ===================================================

The two SDC files are written by the timer from the routed design, with every
budget tied to the register that stood nearest the mean clock arrival at SS.
The shift file takes that mean with ``scan_en`` free and holds ``scan_en`` at
1 afterwards, since with ``scan_en`` held the timer passes no edge through the
clock gates and the mean would leave the gated registers out (15 ps early at
FF in run 11). They can be read without the ``signoff`` installation. A netlist with supply
pins and taps is written to ``build/flow/final/chondrite_ofe_power.v``.

``make check-views`` loads the views with a short script of the project's
own.

Four-path derivative
--------------------

The derivative ``chondrite_ofe_p4`` adds the UL aggregation path and its four
macros. Its ports, clocks, resets, modes, port budgets, uncertainties and
test structure are those given above. Its views carry the same module, cell
and library names as the released level's (``chondrite_ofe``,
``chondrite_ofe_ss`` and so on), so the two levels are told apart by the
items below.

========================  ============================================  ==============================================
item                      ``chondrite_ofe``                             ``chondrite_ofe_p4``
========================  ============================================  ==============================================
``ID`` register (0x000)   0x0FE0_0103                                   0x0FE0_0104
die (um)                  237.870 x 158.577 (37,720.7 um2)              278.046 x 185.380 (51,544.2 um2)
macros                    4 ``fakeram_256x128``, 4 ``fakeram_256x64``   6 ``fakeram_256x128``, 6 ``fakeram_256x64``
views                     ``build/flow/views/``                         ``build/flow_p4/views/``
netlist with supply pins  ``build/flow/final/chondrite_ofe_power.v``    ``build/flow_p4/final/chondrite_ofe_power.v``
feed points               ``signoff/chondrite_ofe.power.toml``          ``signoff/chondrite_ofe_p4.power.toml``
========================  ============================================  ==============================================

The low byte of ``ID`` is ``NUM_PATHS`` (interface specification, Registers).
``make LEVEL=chondrite_ofe_p4 views`` writes the derivative's views under
the same file names as the released level's, so the SoC must take every view
of one level from that level's folder and never mix the two.

The derivative's die is a 3:2 rectangle too. Its core is 273.726 x
180.900 um, 2.16 um (eight rows) inside the die's west, south and east edges
and 2.320 um inside its north edge, and its top layer is M7. The pins keep the
released edges and layers. The candidate bus, ``clk`` and ``rst_n`` are on
the south edge, the flow output and AHB-Lite on the north edge, the test
inputs on the west edge and ``scan_out`` on the east edge. In die
coordinates the spans are:

==================  =====  ======  ==================
interface           edge   layers  span (um)
==================  =====  ======  ==================
candidate k         south  M3, M5  slot of candidate k
pixel and control   south  M3, M5  x 101.70 to 176.35
flow output         north  M3, M5  x 151.04 to 206.45
AHB-Lite            north  M3, M5  x 2.16 to 77.60
scan inputs         west   M6      y 2.16 to 42.16
test control        west   M6      y 143.06 to 183.06
scan outputs        east   M6      whole edge
==================  =====  ======  ==================

Slot s spans x = 2.16 + 8.295 s to 2.16 + 8.295 (s + 1), and candidate k
uses slot k below 12 and slot k + 9 from 12 on, as released. The AHB-Lite
pins lie over the UL sandwich at the west edge and the flow pins over the
whole centre.

The derivative's figures below are from record run 27.

============================================  ==============================================
figure                                        ``chondrite_ofe_p4``, run 27
============================================  ==============================================
``clk`` insertion at SS, final extraction      233.2 to 280.3 ps (mean 257.6 ps, skew 47.2 ps)
``hclk`` insertion at SS                       93.0 to 109.4 ps
port registers from the mean arrival           18.8 ps (``clk``), 4.2 ps (``hclk``)
static drop at the 160 feed points of a rail   VDD 1.24% (8.69 mV), VSS 1.89% (13.2 mV)
power at TT on the workload                    119.6 mW, of which the clock 15.0 mW
scan chains                                    15 ``clk`` chains of 947 or 948 flops, the
                                               ``hclk`` chain of 364
============================================  ==============================================

The drop counts each 256x128 at 3.0 mW and each 256x64 at 2.0 mW, and is the
block's own share of the SoC's limit, as at the released level.
