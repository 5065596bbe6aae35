Implementation plan
===================

Chondrite-OFE computes one optical-flow vector per pixel for four interleaved
camera streams. A pixel enters with its census descriptor, 24 previous-frame
candidates along its epipolar line and its previous-frame 3x3 neighbourhood.
The engine takes the Hamming cost of every candidate, aggregates the costs
along four paths by semi-global matching, picks the best candidate with a
subpixel fit, converts it to a flow vector, and falls back to the best local
match where the result is not unique or too costly. The block
``chondrite_ofe`` is closed flat on ASAP7 with M8 and M9 removed, at 1.0 GHz
at the slow corner (SS, 0.63 V, 100 C). What is seen at the ports and
registers is specified in the interface specification. This document adds the
pipeline, memories, clocking, test structure, floorplan and power grid.

Pipeline
--------

One pixel is accepted per cycle and nothing inside the pipeline stalls.
Cycle numbers count from the edge A at which the input register takes the
pixel.

=====================  ==========================  =======  ===========================================
unit                   module                      edge     function
=====================  ==========================  =======  ===========================================
input                  ``ofe_input``               A        port register, rotation, order check,
                                                            credit, configuration sample
cost                   ``ofe_cost``                A+1      33 ``ofe_hamming``: 24 epipolar and 9 local
                                                            costs of 5 bits
distribution           in each path                A+2      registered copy of the 24 costs at the
                                                            path's entry
left path              ``ofe_left_path``           A+6      four-cycle loop over the stream's state
upper paths            ``ofe_upper_path`` x 3      A+6      UL, U and UR from the previous row's
                                                            normalized costs in the banks
selection              ``ofe_select``              A+7 on   path sum, best and second best, parabola
                                                            fit by a pipelined divider
fallback               ``ofe_fallback``                     local match from A+1, moving test
conversion             ``ofe_convert``                      position and flow, two cycles
output                 ``ofe_output``                       24-entry queue, ``flow_*`` from flops
registers              ``ofe_regfile``             hclk     AHB-Lite slave and interrupt
crossing               ``ofe_config_sync``         both     configuration to the core, status back
=====================  ==========================  =======  ===========================================

``ofe_path_update`` and ``ofe_min_tree`` hold the arithmetic that the four
paths share.

Left-path loop
~~~~~~~~~~~~~~

The left path keeps one 192-bit normalized state per stream in flops. A
pixel reads its stream's state in the first loop stage, after A+2, and the
fourth stage writes the new state at A+6. The next pixel of the same stream
comes at least four cycles later because of the rotation, so it reads the
new value without a bypass. The loop cannot be made deeper. Its four stages
hold about 3.4 ns of logic at the slow corner after clock overhead,
uncertainty and derate: the penalty minimum, the add and saturation in the
first stage, the 24-input minimum in the second and third, and the
normalization in the fourth.

The state flops carry no reset. One valid bit per stream, cleared by the core
reset and set by the state write, starts the path until the stream's state
has been written.

Upper paths and banks
~~~~~~~~~~~~~~~~~~~~~

Each upper path keeps the previous row's normalized costs, 192 bits per
column and stream, in two banks. A bank is one ``fakeram_256x128`` and one
``fakeram_256x64`` side by side. Bank b holds the streams whose stream[0] is
b, at address {stream[1], column}. Three paths with two banks each make the
twelve macros.

=====  ========================================  ============
path   reads, for the pixel at column x          writes
=====  ========================================  ============
U      column x                                  column x
UR     column x + 1                              column x
UL     column x, held in flops for the stream's  column x
       next pixel, which uses it as x - 1
=====  ========================================  ============

Each pixel makes one read and one write in its bank. The read address is
presented from the input register and read data is captured by the wrapper at
A+2. The normalized result is written back after A+6. Reads sit at a fixed
stage and have priority. Two pixels of one bank are at least two cycles apart,
so a write that meets a read waits one cycle in a one-entry buffer and never
meets another. No read wants the buffered address: the only reads near a
write to column x are of columns x + 1 and x + 2 of the same stream. The UL
hold costs 4 x 192 flops. The macros' read data is undefined after a cycle
without a read in the kit's model, so each wrapper captures it in the cycle
after a read and holds it. The kit's Verilog model ORs a write into the old
word, so the bench uses the project's own model with the kit's pins.

An upper path also starts where its stream's previous row was not written in
full since the last core reset, so unwritten words are never used.

At ``NUM_PATHS`` = 3 the UL path and its four macros are not built, and the
throughput is unchanged.

Output queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

``cand_ready`` is a registered credit check against the 24 places of the
output queue. Credits count pixels accepted and not yet taken at the flow
port, so back-pressure stops acceptance before a word can be lost. With
``flow_ready`` high, a pixel occupies a credit for the pipeline latency plus
one cycle, which the 24 places cover with room to keep ``cand_ready`` high.

Clocks, resets and crossings
----------------------------

``clk`` (1.0 GHz) clocks everything but the register file side of the
crossing, which ``hclk`` (400 MHz, asynchronous) clocks. In scan shift both
ports carry the tester's 10 ns clock.

The core reset ``rst_n`` comes from the SoC's reset controller, asynchronous
to ``clk``. Both of its edges pass a two-flop synchronizer in
``ofe_reset_sync``. The synchronizer's output first clears the ``cand_ready``
flop, and a third flop takes the whole core domain into reset one cycle
later, so the ports change only on ``clk`` edges and no pixel is accepted
while the logic behind the port is in reset. The fabric reset ``hresetn`` is
released synchronously to ``hclk``, as AHB-Lite defines, so it is timed as an
AHB-Lite input and used directly. Every flop takes its domain's reset through
its D input, because ASAP7's scan flops have no reset pin. In scan test the
core synchronizer is bypassed.

Configuration moves from the fabric registers to the core by a four-phase
request and acknowledge handshake with two-flop synchronizers. Status and
frame counters move back by the same scheme, continuously. The transferred
words sit in holding registers without reset, which load only while the
request and the synchronized acknowledge are both low and the sender is not
in reset. The core drives a ``config_wanted`` level from its reset until a
transfer lands, and the fabric sends whenever the handshake is idle and that
level is high or a register was written. The minimum reset lengths of the
interface specification follow from these synchronizers.

Crossing paths are bounded with ``set_max_delay -ignore_clock_latency`` of
1.0 ns with ``set_false_path -hold``. No clock groups and no blanket false
paths are used.

Clock tree
~~~~~~~~~~

The flow builds its own tree for each clock with SLVT ``BUFx12f`` buffers,
estimates clock wires on M5 and routes them on M4 to M7. The SRAM clock pins are taken off the net while
the tree is built and joined to the nearest leaf of the ungated register tree
afterwards, so the macros are clocked with their flops and not on a tree of
their own. The tree's own targets at SS are an insertion delay of at most
400 ps and a skew of at most 100 ps over all registers of a clock, which keep
hold repair to a few thousand delay cells. Port registers must lie within
30 ps of the mean arrival, which sign-off checks, because the port budgets
count from that mean. The tree builder takes no pin latencies, so after the
tree the flow puts a buffer between a leaf net and its port registers
wherever their mean arrival at SS lies more than 8 ps ahead of the mean, and
measures again, for up to eight rounds.

Routing and repair
------------------

Global routing uses M2 to M7 with half of M2 and a third of M3 held back for
pin access, and must end without overflow. Detailed routing runs to no
marker. A repair stage then reads the extracted parasitics, repairs setup
and hold with every placed cell locked, first under the functional and then
under the shift constraints, and routes only the touched nets again. It
removes no buffer, and where the router finds no access point at a pin of
an untouched net, that net is routed again as a whole.

Test structure
--------------

Full scan with 16 chains: 15 on ``clk`` and one on ``hclk``, so no chain
changes clock and no lockup latch is needed. Flops are mapped to
``DFFHQNx1`` and swapped for ``SDFHx1`` after the floorplan. Chains are
balanced within each domain, stitched by location after global placement, and
never end on a synchronizer's first stage. ``SDFHx1`` has only QN, so the
chains invert. Clock gates (``ICGx1``) take ``scan_en`` on their SE pin. The
two flops of the core reset synchronizer are the only flops left out of the
chains. ``test_mode`` holds ``scan_out`` low in functional operation, where
the SoC ties ``test_mode``, ``scan_en`` and ``scan_in`` to 0.

Floorplan
---------

The outline is a 3:2 rectangle with the long edges north and south, sized at
RTL freeze so that cells, taps and macros fill 50% of the core. For the frozen
netlist (9,386 um2 of cells counted as scan flops, 8,427 um2 of macros and
about 200 um2 of taps) that is a core of 232.470 x 154.980 um (4,305 sites by
574 rows) inside a die of 236.790 x 159.300 um, 37,720.6 um2, with a margin of
eight rows on every side. The floorplan script keeps these figures fixed and
stops if a later netlist would need a core more than 2% larger or smaller.
Data flows from the south edge to the north edge.

============  =============================================================
region        contents
============  =============================================================
south edge    the 900 candidate pins, ``cand_valid``, ``cand_ready``,
              ``clk`` and ``rst_n``; candidate k's pins below its cost unit
south band    input registers within about 30 um of their pins, then the
              33 cost units in a row
middle band   three macro sandwiches: UL at the west edge, U at the centre,
              UR at the east edge. A sandwich is bank 0's column (MY, pins
              east), a channel with that path's datapath, and bank 1's column
              (R0, pins west). A column stacks the 256x64 above the
              256x128. The left path sits between the UL and U sandwiches
north band    selection, fallback, conversion and output queue at the centre
              and east; register file and crossing at the west
north edge    ``flow_*`` east of centre; AHB-Lite, ``irq``, ``hclk`` and
              ``hresetn`` west of centre
short edges   ``test_mode``, ``scan_en`` and ``scan_in`` on the west,
              ``scan_out`` on the east
============  =============================================================

A macro column is 126 um tall (84 um and 42 um) and needs 130 um with a 2 um
row halo at each end, which sets the middle band. The macros' signal pins are
on M4 at 0.288 um steps from 0.060 um above their origin, so each macro sits
on a multiple of 2.16 um in y, the smallest step that is both a row (0.27 um)
and an M4 track pitch (0.048 um) and puts every pin on a track. The south band is 10 um.
It holds the input register (about 320 um2 of scan flops with the
configuration table) and the cost units (about 510 um2), which fit its
2,300 um2 at the planned density, and the north band takes the remaining
15 um of the 155 um core for selection, conversion, output queue and register
file. At ``NUM_PATHS`` = 3 the UL sandwich is not built and its place at the
west edge is left to the left path and to the U path's cells that do not fit
their channel. The UL channel is 26 um and
the U and UR channels 22 um, so that each starts near 45% of its rows; the
UL channel is wider because its hold flops make it the largest path. Pins on
the long edges use M5 and M3, on the short edges M4 and M6. Every port that
switches in some mode has a buffer of its own next to its pin, clocks aside,
so the SoC sees one known input load and one known driver.

Power grid
----------

One supply pair, VDD and VSS. M1 and M2 rails follow the rows. M5 straps run
vertically every 5.4 um, cross the macros and join their M4 pins. M6 straps
run horizontally and M7 straps vertically, each on about 12% of its layer's
tracks against the limit of 25%, which leaves M6 and M7 to the macros' data
buses. The feed points are a regular array on the M7 straps about 20 um
apart, and sign-off takes them as the power sources.

The static IR drop limit is 3% per rail, 18.9 mV at 0.63 V, or 21 mV at the
typical corner's 0.7 V. The block is the lower level of the SoC's hierarchy,
so this limit is the block's share of the SoC's budget. For IR analysis each
``fakeram_256x128`` counts 3.0 mW and each ``fakeram_256x64`` 2.0 mW.

Technology
----------

A build-time script copies the kit's technology LEF, layer map and RC data
into ``build/`` and removes M8, M9, V7, V8 and V9 and every via definition
that uses them, changing nothing else, so the kit's decks still apply. The
routing LEF and the extraction rules also lose the Pad layer: with V9 gone
nothing can reach it, and a routing layer right above M7 with no cut layer
between them stops OpenROAD's detailed router with a segmentation fault in
track assignment. The GDS layer map keeps Pad, so the decks are unchanged. Every
stage and sign-off reads the copy. Signals and clocks route on M2 to M7.
Cells are LVT, with SLVT only where LVT cannot close a path, on at most 32% of
the cells.
