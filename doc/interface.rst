Interface specification
=======================

Chondrite-OFE takes one pixel per cycle from the gather unit on the candidate
bus and returns one flow word per pixel on the flow output, in the order in
which the pixels were accepted. Four pixel streams share the bus in strict
rotation. A 32-bit AHB-Lite slave on the fabric clock holds the per-stream
penalties and thresholds and reports frame and error status. This document
gives every field, rule and number that a testbench needs. The reference
model in ``model/`` computes exactly what is written here.

Ports
-----

===================  =====  ======  =====================================================
port                 dir    clock   function
===================  =====  ======  =====================================================
``clk``              in             core clock, 1.0 GHz
``rst_n``            in     async   core reset, active low
``cand_valid``       in     clk     candidate word valid
``cand_data``        in     clk     candidate word, 900 bits
``cand_ready``       out    clk     candidate word accepted when high with ``cand_valid``
``flow_valid``       out    clk     flow word valid
``flow_data``        out    clk     flow word, 64 bits
``flow_ready``       in     clk     flow word taken when high with ``flow_valid``
``hclk``             in             fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``          in     hclk    fabric reset, active low, released on an ``hclk`` edge
``hsel``             in     hclk    AHB-Lite slave select
``haddr[11:0]``      in     hclk    byte address
``htrans[1:0]``      in     hclk    transfer type
``hwrite``           in     hclk    write when high
``hsize[2:0]``       in     hclk    transfer size
``hwdata[31:0]``     in     hclk    write data
``hready``           in     hclk    previous transfer done
``hrdata[31:0]``     out    hclk    read data
``hreadyout``        out    hclk    slave ready
``hresp``            out    hclk    error response when high
``irq``              out    hclk    interrupt, level, active high
``test_mode``        in     static  scan test; 0 in functional operation
``scan_en``          in     clk     scan shift enable; 0 in functional operation
``scan_in[14:0]``    in     clk     scan chain inputs; 0 in functional operation
``scan_in[15]``      in     hclk    scan chain input; 0 in functional operation
``scan_out[14:0]``   out    clk     scan chain outputs; 0 while ``test_mode`` is low
``scan_out[15]``     out    hclk    scan chain output; 0 while ``test_mode`` is low
===================  =====  ======  =====================================================

``cand_ready``, ``flow_valid``, ``flow_data``, ``hreadyout`` and ``irq`` are
driven directly by flip-flops.

Candidate word
--------------

Fields of ``cand_data``, least significant bit first. Descriptors are 24-bit
census transforms. Coordinates are in pixels of the full frame.

=============  ===========================  ==========================================
bits           field                        format
=============  ===========================  ==========================================
23:0           census descriptor            24 bits
599:24         epipolar candidates 0 to 23  candidate k at ``[24 + 24k +: 24]``
815:600        3x3 neighbourhood            entry j at ``[600 + 24j +: 24]``
832:816        line origin x                signed 17 bits, 1/16 pixel
849:833        line origin y                signed 17 bits, 1/16 pixel
860:850        line step x                  signed 11 bits, 1/256 pixel per candidate
871:861        line step y                  signed 11 bits, 1/256 pixel per candidate
883:872        pixel x                      unsigned 12 bits; ``x[6:0]`` is the column
895:884        pixel y                      unsigned 12 bits
897:896        stream                       2 bits
898            first row                    first row of the frame
899            last row                     last row of the frame
=============  ===========================  ==========================================

The neighbourhood entry j covers the previous-frame pixel at offset
(dx, dy) = (j mod 3 - 1, j div 3 - 1) from the pixel. Candidate k lies at
origin + k x step along the epipolar line. The line origin is the position of
candidate 0.

Flow word
---------

=======  =========  ================================================================
bits     field      meaning
=======  =========  ================================================================
15:0     u          horizontal flow, signed, 1/16 pixel
31:16    v          vertical flow, signed, 1/16 pixel
41:32    best_sum   S(d1), unsigned 10 bits
51:42    second     S2, unsigned 10 bits
56:52    best       d1, 0 to 23
60:57    local      best local match j, 0 to 8
61       moving     pixel failed the cost limit or the uniqueness test
63:62    stream     stream that the rotation assigned to the pixel
=======  =========  ================================================================

``best_sum``, ``second``, ``best`` and ``local`` are reported for every pixel,
moving or not.

Streams and rotation
--------------------

Four streams share the bus. The gather unit sends them in strict rotation by
transfer (0, 1, 2, 3, 0, ...), with any number of idle cycles between
transfers. Each stream sends its pixels in raster order over its own
128-column stripe, so within a stream the column ``x[6:0]`` counts 0 to 127
and rows follow each other.

A 2-bit rotation counter, not the stream field, selects the state that a
pixel uses, and it is the stream reported in the flow word. The counter
advances by one at every accepted pixel. After a core reset the counter is
not loaded; the first pixel accepted after the reset loads it from that
pixel's stream field and uses that value itself. This lets traffic resume at
whatever stream the gather unit sends next.

When the stream field of an accepted pixel differs from the rotation counter,
the order error status bit is set. The pixel is still processed, as the
stream that the counter gives, and the counter still advances by one.

A stream's frame ends with the pixel at column 127 of a row that has the last
row bit set. That pixel increments the stream's frame counter (16 bits,
wrapping) and sets the stream's frame-done status bit. Because the rotation
counter selects the stream, these updates go to the rotation stream.

Because of the rotation, two pixels of one stream are at least four cycles
apart and two pixels of the same stream pair (streams 0 and 2, or 1 and 3)
are at least two cycles apart. The design relies on both.

Arithmetic
----------

All values are integers. Widths are exact, and no intermediate result
overflows.

Costs
~~~~~

For each candidate k (0 to 23) and each neighbourhood entry j (0 to 8)::

    C(k)  = popcount(census ^ candidate_k)        5 bits, 0 to 24
    N(j)  = popcount(census ^ neighbour_j)        5 bits, 0 to 24

Path update
~~~~~~~~~~~

Each path p keeps, for its predecessor pixel, a vector L'_p of 24 normalized
costs of 8 bits. The update for the current pixel is::

    m(d)    = min( L'(d), L'(d-1) + P1, L'(d+1) + P1, P2 )
    L_p(d)  = min( C(d) + m(d), 255 )
    Ln_p(d) = L_p(d) - min over k of L_p(k)

``L'(d-1)`` is left out for d = 0 and ``L'(d+1)`` for d = 23. P1 and P2 are the
stream's penalties (8 bits each, 0 to 255). The sums ``L' + P1`` are taken in
9 bits before the minimum, so nothing wraps. A path that starts at the pixel
has ``L_p(d) = C(d)``. The path stores ``Ln_p`` for its successor.

The paths and their predecessors, for the pixel at column x of row r:

======  ==========================  ===================================================
path    predecessor                 the path starts where
======  ==========================  ===================================================
left    (x - 1, r), same stream     x = 0, or the stream's left state is not valid
UL      (x - 1, r - 1)              x = 0, first row, or the previous row is not valid
U       (x, r - 1)                  first row, or the previous row is not valid
UR      (x + 1, r - 1)              x = 127, first row, or the previous row is not valid
======  ==========================  ===================================================

The left state of a stream is valid once a pixel of that stream has been
processed since the last core reset. The previous row of a stream is valid
when it was written in full since the last core reset. It is tracked with two
bits per stream, both cleared by a core reset. ``row_started`` is set by every
pixel at column 0. ``row_valid`` takes the value of ``row_started`` at every
pixel at column 127, after that pixel has used the old value. A pixel reads
``row_valid`` as "the previous row is valid".

With ``NUM_PATHS`` = 3 the UL path does not exist, and everything else is
unchanged.

Selection
~~~~~~~~~

The path sum uses each path's saturated ``L_p(d)`` before normalization::

    S(d)  = sum over the paths of L_p(d)                          10 bits
    d1    = the smallest d with S(d) = min over k of S(k)
    S1    = S(d1)
    S2    = min of S(d) over d outside d1 - 1 .. d1 + 1           10 bits

Only the stored vectors ``Ln_p`` are normalized. The sum and the tests below
never see normalized values.

Subpixel fit
~~~~~~~~~~~~

The fit places the vertex of the parabola through S(d1 - 1), S(d1) and
S(d1 + 1), in 1/16 of a candidate::

    a   = S(d1 - 1) - S1          0 to 1020
    b   = S(d1 + 1) - S1          0 to 1020
    q   = floor( (16 |a - b| + (a + b)) / (2 (a + b)) )        0 to 8
    f16 = q when a >= b, else -q

f16 is 0 when d1 = 0, when d1 = 23, or when a + b = 0. The disparity in 1/16
of a candidate is ``D16 = 16 d1 + f16``, from 0 to 368.

Local match and the moving test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The local match j is the smallest j with N(j) = min over i of N(i). The pixel
is moving when either holds::

    S1 > cost_limit
    256 S1 >= ratio x S2

cost_limit (10 bits) and ratio (8 bits) are the stream's thresholds. Note
that the second test uses ``>=``, so a flat cost curve (S1 = S2, including
S1 = S2 = 0) is always moving.

Conversion
~~~~~~~~~~

For a pixel that is not moving::

    offset_x = floor( (D16 x step_x + 128) / 256 )        1/16 pixel
    pos_x    = origin_x + offset_x
    u        = sat16( 16 x - pos_x )

and likewise for y with ``step_y``, ``origin_y`` and v. ``D16 x step`` is a
20-bit signed product and the division by 256 rounds towards minus infinity
after adding 128. ``sat16`` limits to -32768 .. 32767.

For a moving pixel the position is the local match, pixel + (dx, dy), so::

    u = -16 (j mod 3 - 1)
    v = -16 (j div 3 - 1)

Flow control and throughput
---------------------------

A transfer on either bus happens at a rising ``clk`` edge where valid and
ready are both high. ``cand_ready`` does not depend combinationally on
``cand_valid``, and ``flow_valid`` does not depend on ``flow_ready``.

The engine accepts a pixel in every cycle in which ``cand_valid`` and
``cand_ready`` are high, and sustains one pixel per cycle over any number of
cycles while ``flow_ready`` stays high. Nothing inside the pipeline stalls.
``cand_ready`` is a registered credit check: it is high when fewer than
``QUEUE_DEPTH`` (24) accepted pixels are waiting in the pipeline or in the
output queue, so back-pressure on ``flow_ready`` stops acceptance before a
word could be lost. The latency from acceptance to ``flow_valid``, with an
empty queue, is fixed at ``PIPE_LATENCY`` cycles (at most 20, given in the
package). A flow word is offered from edge A + ``PIPE_LATENCY``, where A
accepted its pixel, or from the edge at which the previous word is taken,
whichever is later. Once offered, a flow word stays on ``flow_data`` with
``flow_valid`` high until it is taken, unless a core reset intervenes.

Registers
---------

The slave decodes ``haddr[11:0]``. Only 32-bit accesses to the addresses
below are valid. Reserved bits read 0 and ignore writes.

========  ===================  ======  ==============================================  ==============
address   name                 access  fields                                          reset
========  ===================  ======  ==============================================  ==============
0x000     ``ID``               RO      [31:16] 0x0FE0, [15:8] version 1,               0x0FE0_01NN
                                       [7:0] ``NUM_PATHS``
0x004     ``STATUS``           RW1C    [3:0] frame done, stream 3..0                   0x0000_0100
                                       [4] order error
                               RO      [8] configuration busy
0x008     ``IRQ_ENABLE``       RW      [4:0] enables for ``STATUS[4:0]``               0
0x010+8s  ``PENALTY[s]``       RW      [7:0] P1, [15:8] P2                             0x0000_1004
0x014+8s  ``THRESHOLD[s]``     RW      [9:0] cost_limit, [23:16] ratio                 0x00E6_03FF
0x030+4s  ``FRAME_COUNT[s]``   RO      [15:0] frames completed since the core reset    0
========  ===================  ======  ==============================================  ==============

s is the stream, 0 to 3. The reset values give P1 = 4, P2 = 16,
cost_limit = 1023 (the cost test never fires, since S1 is at most 1020) and
ratio = 230 (a best match must be about 10% below the second).

``STATUS[4:0]`` bits are sticky. Writing 1 clears a bit, writing 0 leaves it.
When a write that clears a bit meets a new event for that bit in the same
cycle, the bit stays set. ``STATUS[8]`` is high from a fabric reset or a
write to any ``PENALTY`` or ``THRESHOLD`` register, and while the core still
waits for its first configuration after a core reset, until a configuration
transfer that started after it has landed in the core. Software that reads
``STATUS[8]`` low knows that every later pixel uses the written values.

``irq`` is ``|(STATUS[4:0] & IRQ_ENABLE[4:0])``, registered, so it follows a
change of either register by one ``hclk`` cycle.

AHB-Lite responses
~~~~~~~~~~~~~~~~~~

A transfer starts in an address phase where ``hsel``, ``htrans[1]`` and
``hready`` are high. IDLE and BUSY transfers get a zero-wait OKAY. A valid
transfer gets a zero-wait OKAY: write data is taken at the end of the data
phase and a read returns the register's value in its data phase. The slave
responds with a two-cycle ERROR (``hreadyout`` low and ``hresp`` high, then
``hreadyout`` and ``hresp`` high) to an address not in the table, to
``haddr[1:0]`` not zero, and to ``hsize`` other than 2 (32 bits). An errored
write changes nothing. A write to ``ID`` or ``FRAME_COUNT`` is ignored with
OKAY. ``hrdata`` is 0 outside the data phase of a read with OKAY. ``hresp`` is
low outside an error response. ``hburst``, ``hprot`` and ``hmastlock`` are not
ports: every beat is treated alike.

Configuration and status crossings
----------------------------------

The core keeps its own copy of the eight ``PENALTY`` and ``THRESHOLD``
registers. A configuration transfer copies all eight from the fabric to the
core as one word, so a pixel never sees values from two transfers. The
input stage samples the stream's four values when it accepts a pixel, and the
values travel with the pixel, so a transfer that lands mid-frame applies from
the next accepted pixel on.

The fabric starts a transfer whenever the handshake is idle and either a
``PENALTY`` or ``THRESHOLD`` register has been written since the last transfer
started, or the core asks for one. The core asks from its reset until a
transfer lands. A write that meets a transfer in flight is sent by the next
transfer. A write in the same cycle in which a transfer takes its snapshot is
also sent by the next transfer. With both clocks running and neither reset
low, a written value applies to every pixel accepted 64 ``clk`` cycles or more
after the write's data phase, and ``STATUS[8]`` falls within 64 ``clk`` cycles
of the last write.

Status moves from the core to the fabric by the same kind of handshake,
continuously. Each status transfer carries the four frame counters and the
events (frame done per stream, order error) that occurred since the previous
one. The fabric copies the counters into ``FRAME_COUNT`` and sets the
``STATUS`` bits of the events. A ``FRAME_COUNT`` or ``STATUS`` read returns
the value held during its data phase, so a read that meets an update returns
the value from before the update and the next read returns the new one. A
status transfer takes at most 40 ``clk`` cycles, so an event is visible in
``STATUS`` within 48 ``clk`` cycles. Because the request passes two
synchronizer flops on ``hclk``, no change of ``FRAME_COUNT`` or ``STATUS``
appears earlier than 5 ``clk`` cycles after the edge that accepted the pixel
that caused it. A read whose data phase starts earlier returns the old
value.

Each handshake is four-phase with two-flop synchronizers on request and
acknowledge. The transferred words sit in a holding register that loads only
while the request and the synchronized acknowledge are both low and the
sending domain is not in reset, so they never change while the receiver can
capture them.

Resets
------

===========  ============  =========================  ===============================
reset        domain        minimum length             released
===========  ============  =========================  ===============================
``rst_n``    core (clk)    16 ``clk`` cycles          asynchronously, synchronized
``hresetn``  fabric        4 ``hclk`` cycles          on an ``hclk`` edge (AHB-Lite)
===========  ============  =========================  ===============================

Both edges of ``rst_n`` pass a two-flop synchronizer. Let E be the first
``clk`` edge that samples ``rst_n`` low. ``cand_ready`` is low from edge E + 2
on. At edge E + 3 the whole core domain is cleared: every valid bit, counter
and handshake flop, so every pixel in the pipeline and in the output queue is
discarded and ``flow_valid`` is low from E + 3 on. The last pixel that can be
accepted is taken at edge E + 2, and every pixel whose flow word has not been
taken by edge E + 3 is lost. The ports change only on ``clk`` edges.
Let R be the first edge that samples ``rst_n`` high again. The domain leaves
reset after edge R + 2, and ``cand_ready`` stays low until a configuration
transfer has landed. With ``hclk`` running and ``hresetn`` high,
``cand_ready`` rises within 64 ``clk`` cycles of R. If ``hresetn`` is low or
``hclk`` is stopped at R, the 64 cycles count from the release of ``hresetn``
or the restart of ``hclk``, whichever is later. ``hclk`` may stop at any time
outside the minimum length of a reset. Transfers between the domains then
wait for it, and no status is lost.
A core reset alone keeps every fabric register.
``FRAME_COUNT`` shows zero after the next status transfer. Status events not
yet transferred when the reset hits are lost.

``hresetn`` acts directly on the fabric domain. It returns every register to
its reset value, clears ``STATUS[4:0]``, ``FRAME_COUNT`` and ``irq``, and
makes the fabric send the default configuration to the core, which then
applies to every pixel accepted after it lands. The core keeps running. While
``hresetn`` is low the slave answers nothing, and it accepts a transfer in the
first cycle after ``hresetn`` rises. Status events not yet delivered when
``hresetn`` falls, and events while it is low, are set in ``STATUS`` after it
rises.

The minimum lengths come from the crossings. A core reset must outlast the
fabric's two synchronizer flops and its capture cycle, three ``hclk`` cycles
or 7.5 ns, so that a status transfer cut off by the reset still delivers
stable words. Two ``clk`` cycles of synchronizer and one of reset entry come
on top, and 16 cycles leave margin. A fabric reset must outlast the core's
two synchronizer flops and its capture, three ``clk`` cycles, which one
``hclk`` cycle covers. Four ``hclk`` cycles cover that and AHB-Lite's own
practice. The pipeline needs one cycle of reset, since every valid bit is
cleared together.

In scan test (``test_mode`` high) the core synchronizer is bypassed and
``rst_n`` drives the core reset and the ``cand_ready`` block directly.

Shared resources
----------------

Where two requests can meet, the outcome is:

=====================================================  ===========================================
requests                                               outcome
=====================================================  ===========================================
bank read and buffered bank write, same cycle          read first, write one cycle later; no read
                                                       ever wants the buffered address, so the
                                                       order is not visible
register write and configuration snapshot, same cycle  the snapshot has the old value; the next
                                                       transfer carries the new one
register write during a configuration transfer         sent by the next transfer
``STATUS`` clear and a new event for the bit           the bit stays set
``FRAME_COUNT`` or ``STATUS`` read and an update       the read returns the value before the update
pixel acceptance and a configuration landing           the pixel uses the values held before the
                                                       landing edge
two pixels of one stream in the left-path loop         at least four cycles apart by rotation, so
                                                       the second reads the first's result
=====================================================  ===========================================
