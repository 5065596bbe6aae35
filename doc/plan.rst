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
pipeline, memories, clocking, test structure, floorplan and power grid. The
same RTL is also built at four paths as the level ``chondrite_ofe_p4``, which
is described under Four-path derivative.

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
paths share. Each path registers the controls of its first loop stage at A+2
in copies that synthesis must not merge (``keep``), so that no copy drives
more than about 32 gate pins. The penalties, the start flag and the left
path's one-hot stream select have one copy for each group of four candidates,
and the upper paths' bank select has one for each pair.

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
estimates clock wires on M5 and routes them on M4 to M7. A ``BUFx24`` at the
``clk`` pin drives the trunk to the tree's root, because the port's driving
cell alone took 34 ps on that 80 um wire.

Every clock gate is cloned before the tree is built, one copy (``ICGx4``)
for each group of at most 20 of its registers within 25 um, placed at the
group's centre. A copy drives its registers directly, as a leaf buffer
would, and no tree is built behind a gate. The gates are the sinks of a tree
of their own beside the register tree, whose extra root buffer stands for the
gate's delay, so no branch is padded at the root. In release 1.0 one gate per
enable drove up to 1,036 registers through a tree of up to six levels, and
every other branch was padded to the deepest with five delay buffers at the
root. After the tree, leaf drivers whose registers span more than 20 um are
cloned, one copy for each part at the part's centre. Last upper-level
buffers of either tree whose loads span more than 45 um are cloned too, each
copy placed halfway from the buffer towards its part, so that the wires on
both sides of it share the distance.

The tree builder balances a gate copy's clock pin with the registers' own,
so the registers behind a copy arrive one gate delay later than the others.
Each copy whose registers stand more than 15 ps after the mean arrival at SS
is therefore moved from its leaf buffer's net to the net that feeds that
buffer. The same move for late leaf buffers loaded the upper nets and made
the latest register leaves 20 ps later, so leaf buffers are not moved.

The SRAM clock pins are taken off the net while the tree is built. Each SRAM
then gets a buffer of its own next to its clock pin, fed two levels above the
nearest leaf of the ungated tree, so that the macro is clocked a little ahead
of its registers. That gains setup on the read data, which feeds the path
update, and hold at the macro's inputs.

The candidate input registers stand behind the copies of ``u_input``'s gate.
Their hold checks count from the mean arrival with no clock path shared, so
5% derate on both clocks, 8 ps of uncertainty and the hold time must be
covered at FF. Their gates therefore get a branch of their own from the
trunk. The copies stand in a strip along the candidate pins, with a few
copies elsewhere for registers of the input unit away from it. The branch's
root stands at the strip's centre, and the strip gets a tree of equal depth
in which each buffer drives two halves of its part (four levels). Each copy
away from the strip (more than 40 um across it) gets a chain of four buffers
from the root. The branch is then delayed one buffer at a time, at its root
while every part is early and then at each part that still is, until the
registers behind each part stand at most 20 ps ahead of the mean arrival at
FF. The chains are then delayed until their registers stand at the mean,
because their long wires read about 10 ps earlier once routed than on the
estimate (run 15: 32 ps ahead of the mean at SS, the earliest sinks of
``clk``), and only about 35 registers stand behind them.

Run 14 built this branch from parts within 120, 60 and 30 um of a root at
all copies' centre. The root then drove nine parts over 83 fF of wire to the
far copies, and the registers spread from 50 ps ahead of the mean to 6 ps
after it, where delay could not reach them. In the equal-depth tree the
strip's parts lie within 5 ps of each other at FF before any delay.

The port budgets count from a reference register that the constraints
choose, as they are read, nearest the mean arrival at every corner. Each
stage after the tree therefore reads its constraints after its parasitics.
Read without them, run 14's shift pass chose a candidate register 20 ps
ahead of the mean and added delay cells that sign-off, with its own
reference, did not need.

The tree's own targets at SS are an insertion delay of at most 280 ps and a
skew of at most 60 ps over all registers of a clock. Port registers must lie
within 5% of the period of the mean arrival (50 ps for ``clk``, 125 ps for
``hclk``), which sign-off checks, because the port budgets count from that
mean. The tree builder takes no pin latencies, so after the tree the flow
puts a buffer between a leaf net and its other port registers wherever their
mean arrival at SS lies more than 8 ps ahead of the mean, and measures again,
for up to eight rounds.

Hold repair uses the two smallest delay cells, ``HB1xp67`` and ``HB2xp67``,
and may not cost setup. The resizer takes the longest delay cell that it may
use, and with all four it put an ``HB4xp67`` on deficits of a few
picoseconds (release 1.0: 4,792 of 4,839 hold cells).

Routing and repair
------------------

Global routing uses M2 to M7 with half of M2 and a third of M3 held back for
pin access, and must end without overflow. Detailed routing runs to no
marker. A repair stage then reads the extracted parasitics, repairs setup
and hold with every placed cell locked, first under the functional and then
under the shift constraints, and routes only the touched nets again. A last
pass of each mode, functional and then shift, then repairs what the first
passes' routing left on its own extraction. Its
hold repair uses ``HB1xp67`` alone, because on a routed database the
resizer put an ``HB4xp67`` on a deficit of 0.3 ps (run 12). A pass that
leaves router markers routes once more, and one that still leaves markers
stops the stage (run 14's functional pass left 519, which only the shift
pass's route cleared). It
removes no buffer, and where the router finds no access point at a pin of
an untouched net, that net is routed again as a whole.

Repair margins
~~~~~~~~~~~~~~

Each repair aims at a margin above zero slack, because its estimate moves
once its cells are placed, routed and extracted. The margins below follow
from the slack lost between each repair and the next measurement in runs 10
to 13, so that sign-off meets the specification's 20 ps of setup at SS in
the functional mode and 5 ps of hold in both modes at every corner. Slack
changes are in ps and a negative figure is a loss. Setup is at SS and hold
at FF in the functional mode unless a row says otherwise.

=========================================================  ======  ======  ======  ======
step                                                       run 10  run 11  run 12  run 13
=========================================================  ======  ======  ======  ======
tree stage result to global route input, setup             -37.4   -51.4   -50.5   -50.5
tree stage result to global route input, hold              -7.2    -7.0    -7.0    -7.0
global route estimate to detailed route extraction, setup  -4.5    -16.8   -2.0    -2.0
global route result to detailed route extraction, hold     -11.4   -10.6   -6.2    -6.2
functional pass estimate to its routed result, setup       +0.2    -21.2   -17.3   -7.1
functional pass estimate to its routed result, hold        -3.9    -1.0    not     -7.2
                                                                           kept
shift pass estimate to sign-off, shift hold at FF or SS    -3.8    0.0     not     -1.1
                                                                           kept
last functional pass estimate to its routed result, setup  no      no      not     -0.5
                                                           pass    pass    kept
last functional figure to sign-off, setup                  +2.2    +12.3   0.0     0.0
last functional figure to sign-off, hold at FF or SS       0.0     0.0     -0.7    -0.3
=========================================================  ======  ======  ======  ======

Run 09 read the same figures as run 10 up to the input of global route, and
runs 12 and 13 read the same figures up to detailed route. Run 10's last
functional figure is that of the functional pass, ahead of the shift pass.
In runs 10 and 11 the repair stage read the constraints before the extracted
parasitics, so the port budgets counted from a mean clock arrival on
estimated wires, and the last functional figure of those runs (run 11: -47.4
ps against sign-off's -35.1) is not used.

=======================  =====  =====  ==============================  ==============================
repair                   setup  hold   setup from                      hold from
=======================  =====  =====  ==============================  ==============================
placement                20     none   the sign-off figure             not repaired against ideal
                                                                       clocks
clock tree, functional   20     5      the sign-off figure             global route repairs its own
                                                                       loss of up to 7.2 (run 10)
clock tree, shift        0      5      shift setup gains 63 to 84 ps   its loss leaves 6 to 13
                                       before the shift pass (runs     endpoints to the shift pass
                                       10, 11, 13)                     (runs 10, 13); 10 added 1,127
                                                                       cells in run 14
global route             40     5      20, 16.8 (run 11) and 3.2       the routing loss (6.6 in run 15)
                                                                       is left to the repair stage
repair, functional pass  30     8      20, 7.1 (run 13) and 2.9        7.2 (run 13) and 0.8
repair, shift pass       5      10     shift setup of 77.1 ps or more  5, 3.8 (run 10) and 1.2
                                       there (runs 10 to 13)
last functional pass     25     6      20, 0.5 (run 13) and 4.5        5, 0.7 (run 12) and 0.3
last shift pass          5      7      as the shift pass               5 and 2, since the shift pass
                                                                       lost 6.2 to its routing (run 15)
=======================  =====  =====  ==============================  ==============================

Global route's repair closed its input deficit of 73 to 137 ps to its own
estimate in every run. That deficit comes from the tree stage's delay cells
and the change from estimated to routed wires, and placement and the tree
therefore aim only at the sign-off figure. After global route, setup can be
recovered only by sizing, so global route and each later repair aim at the
sign-off figure plus their worst loss to the next repair, or to sign-off for
the last functional pass, which also keeps room for the larger number of
cells that it will resize. Run 13's loss stands for the functional pass,
because the losses of runs 11 and 12 came from delay cells above the
smallest one and from routing threshold swaps again, which the repair stage
no longer does. A hold margin before the last hold repair of a mode only
keeps violations from the next repair, and the last functional pass stays
below the shift pass, which also times the functional paths with ``scan_en``
free, to avoid delay cells whose routing loss no later pass could repair.

Global route holds 5 ps, the tree stage's margin, and leaves the loss to
detailed routing to the repair stage, which repairs on extracted parasitics
with the smallest delay cell. At 10 ps it covered that loss on every
endpoint and added 1,606 delay cells in run 15, where the trial at 5 ps
added 361 on the same tree stage. On run 13's routed database 1,509
endpoints lay within 13 ps of hold at FF against 436 within 10, so each
picosecond of margin ahead of routing costs a few hundred cells.

Global route and the repair stage repair slew and capacitance with the test
inputs' case analysis lifted, as placement and the tree stage do, because
sign-off's slew check sees ``scan_en`` switch. Held at 0 there, the routed
``scan_en`` tree left 97 SE pins of the gate copies over the limit at SS
(run 15, worst 0.40 ns).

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

The outline is sized at RTL freeze so that cells, taps and macros fill 50% of
the core. For the frozen netlist (9,386 um2 of cells counted as scan flops,
8,427 um2 of macros and about 200 um2 of taps) that is a 3:2 core of 232.470 x
154.980 um, which with a margin of eight rows (2.16 um) on every side takes
37,720.6 um2. The die is the 3:2 rectangle of that area with the long edges
north and south: 4,405 sites by 158.577 um, or 237.870 x 158.577 um,
37,720.7 um2. The core takes whole sites and rows inside it from the eight-row
margin at the west and south edges: 233.550 x 154.170 um (4,325 sites by 571
rows), 2.160 um from the east edge and 2.247 um from the north edge. The
floorplan script keeps the die fixed and stops if a later netlist would need
a die more than 2% larger or smaller.

The released level is built at ``NUM_PATHS`` = 3, so two macro sandwiches
hold the eight macros, U at the west edge and UR at the east edge. Data flows
from the candidate pins on the south edge through the cost units, then north
through the three paths side by side, to the selection and the output queue
under the flow pins on the north edge. Coordinates in this section are in um
from the lower-left corner of the core.

==================  =====================  ===================================================
region              extent (um)            contents
==================  =====================  ===================================================
south band          y 0 to 10.96           input registers near their pins, then the 33 cost
                                           units in a row
U sandwich          x 0 to 69.44,          bank 0 column, a 36 um channel with the U path,
                    y 10.96 to 141.20      bank 1 column
UR sandwich         x 164.11 to 233.55,    the same for the UR path
                    y 10.96 to 141.20
centre              x 69.44 to 164.11,     the left path low in the band, then selection,
                    y 10.96 to 154.17      fallback and conversion where the three paths'
                                           results meet, and the output queue at the north
                                           edge under the flow pins
north band over U   x 0 to 69.44,          register file and crossing, under the AHB-Lite pins
                    y 141.20 to 154.17
north band over UR  x 164.11 to 233.55,    no unit of its own
                    y 141.20 to 154.17
==================  =====================  ===================================================

Every port that switches in some mode has a buffer of its own next to its
pin, clocks aside, so the SoC sees one known input load and one known driver.

Macro columns
~~~~~~~~~~~~~

A bank column stacks a ``fakeram_256x64`` (42 um tall) on a
``fakeram_256x128`` (84 um tall). Both are 16.72 um wide, and every macro has
a 2 um halo. Bank 0's column is mirrored so that its pins face east into the
channel, and bank 1's column faces west.

=====  ====  ==================  ======================  ===========
path   bank  ``chondrite_ofe``,  ``chondrite_ofe_p4``,   orientation
             x (um)              x (um)
=====  ====  ==================  ======================  ===========
UL     0     not built           0.000                   MY
UL     1     not built           58.698                  R0
U      0     0.000               79.434                  MY
U      1     52.704              132.138                 R0
UR     0     164.106             204.282                 MY
UR     1     216.810             256.986                 R0
=====  ====  ==================  ======================  ===========

The x positions follow from the column and channel widths and are snapped
down to the 0.054 um site grid, which puts the released level's U bank 1 at
52.704 um rather than 52.72 um. Every 256x128 sits at y 12.96 um and every
256x64 at y 97.20 um.

The macros' signal pins lie on M4 at 0.060 um plus multiples of 0.288 um from
the macro origin, and the M4 tracks at 0.012 um plus multiples of 0.048 um.
A macro whose origin is a multiple of 0.048 um therefore has every pin on a
track. The lower macro sits on the 2.16 um grid, the least common multiple of
the 0.27 um row and the M4 pitch, at the first step that leaves a 10 um south
band below its halo (12.96 um). The upper macro stands 0.24 um (five M4
pitches) above it, at 97.20 um, off the 2.16 um grid but on the tracks,
because 84 um is 1,750 M4 pitches. Abutted at 96.96 um, each upper macro's
lowest M4 pin broke the spacing rule against the lower macro's obstruction,
one marker per column that the router could not clear (run 10). With the
halos the column band runs from y 10.96 to 141.20 um and leaves a north band
of 12.97 um. The floorplan stage stops on a macro pin off the M4
tracks, a lower macro off the row grid, a macro off the site grid or outside
the core, and two macros that overlap.

The channel is 36 um wide. The U path has 1,555 um2 of cells after synthesis
and grows by the block's own 30.5% from synthesis to sign-off (run 08: 8,370
to 10,922 um2), to about 2,030 um2. The placer held the old 22 um channel at
about 45% (run 03), and a 36 x 130 um channel takes the grown path at 43%,
with room for the repeaters on the cost buses, the path's clock buffers and
the taps. A sandwich is then 2 x 16.72 + 36 = 69.44 um wide, and the centre
94.67 um.

Region budgets
~~~~~~~~~~~~~~

The budgets share out run 08's 10,922 um2 of cells after repair by unit, and
the planned density is the budget over the region's area. Run 09's densities
are those of global placement, before repair, hold and clock buffers, with a
utilization of 49.8%.

==================  =========  ==================  =======  ==============
region              area um2   budget after        planned  run 09, global
                               repair um2          density  placement
==================  =========  ==================  =======  ==============
south band          2,560      1,205               47%      34.1%
U channel           4,680      2,030               43%      38.7%
UR channel          4,680      2,030               43%      38.7%
centre              13,558     5,310               39%      35.2%
north band over U   901        350                 39%      21.8%
north band over UR  901        none                         8.0%
==================  =========  ==================  =======  ==============

Pins
~~~~

The south edge is divided into 33 slots of 7.077 um, one under each cost
unit. Candidate k uses slot k below 12 and slot k + 9 from 12 on, and slots 12
to 20 take the pixel's own fields and the control pins.

===================  ====================================  =====  ======  ============================
group                ports                                 edge   layers  span (um)
===================  ====================================  =====  ======  ============================
candidate k          ``cand_data[24k+47:24k+24]``          south  M3, M5  slot of candidate k
pixel and control    ``cand_data[23:0]``,                  south  M3, M5  slots 12 to 20
                     ``cand_data[899:600]``,
                     ``cand_valid``, ``cand_ready``,
                     ``clk``, ``rst_n``
AHB-Lite             ``hclk``, ``hresetn``, ``hsel``,      north  M3, M5  x 0 to 69.44
                     ``haddr``, ``htrans``, ``hwrite``,
                     ``hsize``, ``hwdata``, ``hready``,
                     ``hrdata``, ``hreadyout``,
                     ``hresp``, ``irq``
flow output          ``flow_valid``, ``flow_data``,        north  M3, M5  x 116.8 to 164.1
                     ``flow_ready``
scan inputs          ``scan_in[14:0]``                     west   M6      y 0 to 40
test control         ``test_mode``, ``scan_en``,           west   M6      y 114.17 to 154.17
                     ``scan_in[15]``
scan outputs         ``scan_out[15:0]``                    east   M6      whole edge
===================  ====================================  =====  ======  ============================

The floorplan script places the flow pins itself, evenly and in bit order
over the east half of the centre, alternating between M3 and M5. The pin
placer runs before any cell has a place and packed them at the west end of
their span, and 46 output-queue flops then stood more than 40 um from the
pins (run 09).

The short edges carry only test ports, all on M6, because the bank columns
lie along both short edges and their obstructions reach M4. The core chains
start in the south band, so ``scan_in[14:0]`` sit low on the west edge.
``test_mode``, ``scan_en`` and ``scan_in[15]`` sit high on it, near the
register file.

Placement fences
~~~~~~~~~~~~~~~~

During global placement only, the cells of each upper path are fenced into
the channel between its two bank columns by an exclusive region (core x 16.72
to 52.70 um for U and 180.83 to 216.81 um for UR, over the column band).
Without fences the cost inputs and the results pulled about a tenth of each
path's cell area into the centre behind the bank 1 column (run 09: 89.5% of U
and 87.3% of UR inside). A fence over the whole sandwich was tried first and
failed, because global placement kept about 43% of each path's cell area on
top of the macros and legalization then moved part of it into the centre
(82.2% of U and 85.0% of UR inside after legalization). With the channel
fences both paths are 100% inside at global placement, and 100.0% and 99.9%
after placement repair, where the channels stand at 39.9% and 40.2% density
(run 09). The fences are removed before legalization, so that repair, hold
and clock buffers can stand anywhere. Timing-driven global placement keeps no
buffers of its own, because they would belong to no fence and were placed
outside it (worst setup at global placement -186.5 ps with kept buffers, run
09); placement repair buffers those nets instead.

Placed-design rules
~~~~~~~~~~~~~~~~~~~

The floorplan check holds the placed database to the rules below. CI runs it
on the global placement, where the keep-out rule covers rows only, because
cells are not yet legal.

=====================  ===========================================================  ==============
rule                   limit                                                        run 09
=====================  ===========================================================  ==============
outline                die aspect 3:2 within one site (die width within 0.054 um     49.8%
                       of 1.5 times its height), utilization 50% within 3 points
                       at global placement
macros                 in their columns (within one site in x, exact in y), with
                       the orientations above
keep-outs              no row, and after legalization no cell but a tap, within a
                       macro's 2 um halo
upper paths            at least 90% of each path's cell area inside its             U 100%,
                       sandwich's column band                                       UR 100%
output queue           every flop within 40 um of the flow pins' span               31.0 um
register file          every flop and at least 90% of the cell area inside the      100%
                       north-west quarter
pins                   edge, layers and span of the pin table
scan chains            every flop but the two of the core reset synchronizer in
                       one of the 16 chains, each chain on one clock and ending
                       at its ``scan_out`` through its gate, core chains within
                       one flop of each other in length
layers                 no M8, M9, V7, V8 or V9 in the technology, supply shapes
                       on M1 to M7 and signal wires on M2 to M7
=====================  ===========================================================  ==============

Run 09 passes every rule at global placement, and run 26, on the 3:2 dies,
passes every rule at both levels.

Scan order
~~~~~~~~~~

Chains are stitched by location after global placement. The core flops are
sorted by x and cut into 15 strips of equal count, one for each core chain,
and chain 15 takes the fabric flops from south to north. Within a strip the
flops of one clock gate follow one another. The groups are ordered by their
mean y from south to north, and each group runs as a serpentine in 5 um
bands. A hop between two gated clocks meets the skew between them, which a
shift path without logic can only absorb with hold cells. Run 08 ordered each
strip as one serpentine, and after the tree 6,380 of its 11,562 scan hops
changed clock leaf and 3,715 crossed a clock-gate boundary. Hold repair at the
tree stage put 4,161 hold cells on scan hops, of the 9,408 that the block
held at sign-off. Run 09 has 3 to 28 clock-gate changes in each core chain
and 143 in the fabric chain. Since release 1.1 the tree stage splits each gate
into copies, and in release 1.2's builds 4,779 hops (``chondrite_ofe``) and
5,734 (``chondrite_ofe_p4``) change clock net after the tree. Run 23 tried
restitching each chain in clock-leaf order at the tree stage, which left 1,686
and 1,906. That trial is not in the flow (run 23 gives its figures and why).
Run 25 traced the repair-stage markers that held it back to the stage's retry
after a stopped route, which must run in a new process, and tried a rule of
double width and spacing for the clock trunk; neither is in the flow yet.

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
track assignment. The kit's KLayout layer map never mapped Pad. Its only
mention in the KLayout technology was the connection M9, V9, Pad, which goes
with M9 and V9, and the kit's DRC deck reads Pad (GDS 96/0) straight from the
GDS, so the decks are unchanged. Every stage and sign-off reads the copy.
Signals and clocks route on M2 to M7. Cells are LVT, with SLVT only where LVT
cannot close a path, on at most 32% of the cells.

Four-path derivative
--------------------

The level ``chondrite_ofe_p4`` builds the same RTL at ``NUM_PATHS`` = 4
(left, UL, U and UR) with six ``fakeram_256x128`` and six ``fakeram_256x64``,
on an outline of its own. Its function is that of the released level with one
more aggregation path, behind the same ports, clocks, modes, constraints,
corners, margins and scan architecture. Both levels are built, signed off
and released from one commit.

======================  ===================================  ======================================
item                    ``chondrite_ofe``                    ``chondrite_ofe_p4``
======================  ===================================  ======================================
state                   released (release 1.3)               derivative, released (release 1.3)
paths                   3 (left, U, UR)                      4 (left, UL, U, UR)
macros                  8                                    12
``ID`` register         0x0FE0_0103                          0x0FE0_0104
design description      ``design.json``                      ``designs/chondrite_ofe_p4.json``
sign-off configuration  ``signoff/chondrite_ofe.toml``       ``signoff/chondrite_ofe_p4.toml``
flow settings           ``flow/levels/chondrite_ofe.tcl``    ``flow/levels/chondrite_ofe_p4.tcl``
build folder            ``build/flow``                       ``build/flow_p4``
======================  ===================================  ======================================

``make`` builds the released level unless told otherwise, and
``make LEVEL=chondrite_ofe_p4`` with any target builds the derivative in its
own folder. The package reads ``NUM_PATHS`` from the define
``OFE_NUM_PATHS`` and takes 3 where it is not set. The derivative's design
description sets it to 4 for synthesis and for the testbench. The top module
is ``chondrite_ofe`` at both levels, and the low byte of ``ID`` reads the
path count. The derivative's sign-off configuration includes the
specification's limits of the level (``signoff/chondrite_ofe_p4.limits.toml``)
and its feed points (``signoff/chondrite_ofe_p4.power.toml``). The flow
settings of a level hold its frozen outline, its sandwiches (path instance,
channel width and the core edge that the sandwich is packed against) and the
span of the flow pins.

Run 18 (flow of commit 143d914) built both levels. The released level's
synthesized netlist and floorplan database are bit-identical to run 16's.
The locked testbench runs unchanged at four paths, and
``signoff run --only lock,design,bench,coverage,mutants`` on the derivative
passed 16 of 16 bench items, coverage 3 of 3 and mutants 2 of 2. Run 18
also placed the derivative, and its record gives the region densities. Run
19 chose the derivative's clock settings, and run 21 built it to GDS and
signed it off (SIGNOFF PASS in the working build): setup +58.0 ps at SS, hold
at least +9.5 ps, 92,638 placed cells, 120.2 mW at TT and a static drop of
1.76% on the worse rail. Run 22, release 1.2's release run, built both
levels from a clean checkout of commit 9ae330a with the same databases and
figures and SIGNOFF PASS under the release bars. Run 26 laid both levels out
again on their 3:2 dies, where the derivative's clock tree missed its
targets, and run 27 laid the derivative out again from the tree stage on
with the clock settings below: SIGNOFF PASS (setup +29.3 ps at SS, hold at
least +7.8 ps, 92,865 placed cells, 119.6 mW at TT, a static drop of 1.89%
on the worse rail). Run 28, release 1.3's release run, built both levels
from a clean checkout of commit 3124afb with the databases and figures of
runs 26 and 27 and SIGNOFF PASS under the release bars. The runs' records
give the figures in full.

Size
~~~~

The first synthesis at four paths (run 18) lands on the planned size.

=====================  ============  ======  =================
figure                 planned       run 18  ``chondrite_ofe``
=====================  ============  ======  =================
cells after synthesis  about 80,000  80,355  64,317
scan flops             about 14,500  14,582  11,879
UL path cells          about 15,000  15,382  not built
=====================  ============  ======  =================

The released level's cells come from the same report on release 1.1's RTL,
and its scan flops are the chain lengths of run 17. By unit, run 18's netlist
holds:

==============================  ======  =====
unit                            cells   flops
==============================  ======  =====
``gen_up_left.u_path_ul`` (UL)  15,382  2,703
``u_path_u``                    13,387  1,924
``u_path_ur``                   13,389  1,924
``u_left_path``                 12,045  1,874
``u_select``                    9,205   1,341
``u_output``                    4,029   1,552
``u_cost``                      3,696   165
top level                       2,745   1,302
``u_input``                     2,598   1,115
``u_convert``                   1,397   94
``u_regfile``                   1,157   219
``u_config_sync``               757     363
``u_fallback``                  559     5
``u_reset_sync``                9       3
total                           80,355  14,584
==============================  ======  =====

Every flop but the two of the core reset synchronizer becomes a scan flop. UL
is the largest unit, because besides the datapath that U also has it holds
the row read for the stream's next pixel (768 flops). Selection grows from
8,534 to 9,205 cells with the fourth path in its sum, and every other unit is
within a few cells of its released size.

Outline
~~~~~~~

The derivative's outline follows the released level's rule on the first
netlist at four paths. Cells, with each flop counted at the size of its scan
twin, take 11,898.1 um2, the twelve macros 12,640.3 um2 and the taps about
255.1 um2. At 50% starting utilization that needs 49,587 um2 of core on a 3:2
rectangle, 272.754 x 181.710 um on the site and row grid, which with a margin
of eight rows (2.16 um) on every side takes 51,544.1 um2. The die is the 3:2
rectangle of that area: 5,149 sites by 185.380 um, or 278.046 x 185.380 um,
51,544.2 um2, 17% wider and 17% taller than the released die. The core takes
whole sites and rows inside it from the eight-row margin at the west and
south edges: 273.726 x 180.900 um (5,069 sites by 670 rows), 2.160 um from
the east edge and 2.320 um from the north edge.

This outline is frozen in the level's flow settings. The floorplan stage
prints the computed die and stops on a netlist whose die would differ from
the frozen one by more than 2% in area. The level's sign-off configuration
holds the die area as a goal of 51,544 to 51,545 um2, as the specification's
limits do for the released level.

Floorplan
~~~~~~~~~

Three sandwiches and the centre lie side by side, west to east: UL, U, the
centre and UR. The released arrangement stays, with U west of the centre and
UR at the east edge, and UL is added at the west edge. Each sandwich is built
as at the released level. The floorplan script packs UL and U against the
west edge and UR against the east edge, and two neighbouring sandwiches meet
at their pinless column sides with both 2 um halos between them. The centre
takes the rest of the core width, which is 273.726 um less the three
sandwiches (75.44, 69.44 and 69.44 um) and the two halos between UL and U,
or 55.406 um. The macro positions are given under Macro columns. The columns
with their halos span y 10.96 to 141.20 um, as released, which leaves a north
band of 39.70 um over every sandwich. Coordinates are in um from the
lower-left corner of the core.

============  ======================  ====================================================
region        extent (um)             contents
============  ======================  ====================================================
south band    y 0 to 10.96            input registers near their pins, then the 33 cost
                                      units in a row across the whole width
UL sandwich   x 0 to 75.44,           bank 0 column, a 42 um channel with the UL path,
              y 10.96 to 141.20       bank 1 column
U sandwich    x 79.43 to 148.88,      bank 0 column, a 36 um channel with the U path,
              y 10.96 to 141.20       bank 1 column
centre        x 148.88 to 204.29,     the left path low, then selection, fallback and
              y 10.96 to 180.90       conversion where the four paths' results meet, and
                                      the output queue at the north edge under the flow
                                      pins
UR sandwich   x 204.29 to 273.73,     the same for the UR path
              y 10.96 to 141.20
north band    y 141.20 to 180.90,     register file and crossing over UL, under the
              over the sandwiches     AHB-Lite pins, and the part of selection and the
                                      output queue that does not fit the centre
============  ======================  ====================================================

UL's channel is 42 um wide against U's 36 um, because UL has 15,382 cells and
2,703 flops against U's 13,387 and 1,924, and both channels are planned at
about the same density. UL's costs to selection cross U's sandwich on M5 to
M7, above the column obstructions, which stop at M4.

During global placement each upper path is fenced into its own channel, as at
the released level. The placed-design rules apply at both levels, with UL as a
third upper path, and CI runs the floorplan check on both. The power grid is
the released one on the larger core, fed at points on the M7 straps about
18 um apart, which the floorplan stage writes for the level's sign-off
configuration.

Region budgets
~~~~~~~~~~~~~~

The budgets were planned before the first synthesis at four paths, from
release 1.1's growth from synthesis to sign-off. The areas follow from the
floorplan above. The south band holds the same units as at the released
level and keeps their budget. Run 18's placed densities, from the floorplan
check, are below the budgets in every region, and the centre and north band
are given there by region.

=====================  ========  ==========  =======  ======================
region                 area um2  budget um2  planned  run 18, placed
                                             density
=====================  ========  ==========  =======  ======================
south band             3,000     1,205       40%      34.9%
UL channel, 42 x 130   5,460     2,450       45%      42.8%
U channel, 36 x 130    4,680     2,080       44%      41.6%
UR channel, 36 x 130   4,680     2,080       44%      41.0%
centre and north band  18,083    5,700       32%      centre 38.9%, north
                                                      band 9.9% over UL,
                                                      40.5% over U, 7.5%
                                                      over UR
=====================  ========  ==========  =======  ======================

The 5,700 um2 are the left path, selection, fallback, conversion and the
output queue. The centre alone has 9,416 um2 and is narrower than the
released level's 94.67 um, so the left path may take its height and part of
selection move into the north band. Placement judges the result by the same
rules as at the released level.

Pins
~~~~

The pins keep the released edges, layers and order, with the spans below.

=================  =====  ==========================================
group              edge   span (um)
=================  =====  ==========================================
candidate k        south  slot of candidate k, 33 slots of 8.295 um
pixel and control  south  slots 12 to 20, x 99.54 to 174.19
AHB-Lite           north  x 0 to 75.44, over the UL sandwich
flow output        north  x 148.88 to 204.29, the whole centre
scan inputs        west   y 0 to 40
test control       west   y 140.90 to 180.90
scan outputs       east   whole edge
=================  =====  ==========================================

The flow pins spread over the whole centre rather than its east half, because
the centre is 55.41 um wide against the released level's 94.67 um. They are
placed evenly and in bit order by the floorplan script, as released.

Clock tree
~~~~~~~~~~

Release 1.1's ``clk`` tree has 263.8 ps of insertion delay and 53.5 ps of
skew at SS (run 17). Scaled to a die 17% wider it would give about 309 ps and
63 ps, before the 23% more scan flops (14,582 against 11,879) that it must
reach. The derivative's tree is therefore planned for the larger die. The
trunk runs from the ``clk`` pin on the south edge to the centre of the core,
the tree gets one more balanced level than the released one, and the clock
gates are copied at their registers as released.

=====================================  ==================  ====================
target at SS                           ``chondrite_ofe``   ``chondrite_ofe_p4``
=====================================  ==================  ====================
``clk`` insertion delay                at most 280 ps      at most 300 ps
``clk`` skew                           at most 60 ps       at most 60 ps
port registers from the mean arrival   50 ps (``clk``),    50 ps (``clk``),
                                       125 ps (``hclk``)   125 ps (``hclk``)
=====================================  ==================  ====================

The port-register window is sign-off's 5% of the period at both levels.

The derivative's first tree stage (run 19) showed that the tree builder gives
both levels eight buffers from the pin to a register, so the planned extra
level does not come from it, and that the trunk to the root takes 58 ps at SS
against 54 at the released level. With the released settings the tree stage
read 315.0 ps of insertion and 84.5 ps of skew on estimated wires. The level
therefore balances its tree at the sinks, with settings of its own in the
level's clock file:

* a register that the tree builder hangs on an upper net moves to the
  nearest leaf net (at both levels; the released level has none),
* the candidate registers' chains away from the strip stand 10 ps ahead of
  the mean at FF rather than at it, because at the mean they stood up to
  31 ps after it at SS,
* each SRAM's own buffer is fed one level above its nearest leaf rather than
  two, because two levels up the SRAMs were the earliest sinks, 39 ps ahead
  of the mean at SS,
* every gate copy whose registers stand more than 15 ps ahead of the mean at
  SS gets a delay buffer in front of its clock pin.

* no gate copy moves up a level from its leaf, since copies so moved
  crowd the last upper level's nets after that level has been split by span,
* the gate tree's second-level buffers whose loads, the last level's buffers
  and copies, span more than 45 um get a copy for each part, halfway towards
  it, since the last level's split hangs all its copies on the level above.

With these the tree stage reads 297.9 ps of insertion and 49.4 ps of skew on
estimated wires, and on the final extraction the tree has 280.3 ps of
insertion and 47.2 ps of skew at SS, within both targets (3:2 die, run 27).

Scan chains
~~~~~~~~~~~

The derivative keeps the 16 chains, 15 on ``clk`` and one on ``hclk``. The
fabric chain holds its 364 flops as released, and the 14,218 core flops of
run 18's netlist make 15 chains of 947 or 948 flops (13 of 948 and two of
947), against 767 or 768 at the released level. The chains are stitched after
the derivative's global placement, and the scan shift simulation reports
their lengths.
