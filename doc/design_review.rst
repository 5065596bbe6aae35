Design review
=============

The plan was reviewed twice before the RTL was written, each time by readers
who had only the requirements and the plan. Every finding below was shown
with a concrete failing case, and the plan and the specification were changed
before the RTL. The floorplan of the three-path build was reviewed once more
after run 08, from the requirements and the plan with run 08's figures, and
the plan was changed before run 09. The clock tree and repair margins of
release 1.1 were reviewed from the requirements and the plan as run 15 built
them. The plan of the four-path derivative was reviewed before the level's
first build, from the requirements, the plan, the specification's limits of
the level and release 1.1's records and floorplan script. The last column
names the bench run, check or flow run that covers the finding. Bench runs
are named by their ``+test=`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A moving pixel at (40, 20) whose best neighbour is j = 5 (dx = +1)
       reported u = +16, the offset itself, mirrored against its epipolar
       neighbours.
     - medium
     - The position of a moving pixel is pixel + (dx, dy), so its flow is
       -(dx, dy), as for an epipolar match.
     - ``+test=edges``: each of the nine local matches against the model
   * - R2
     - A core reset during row 10 with traffic resuming at column 64 read
       the unreset left-path state flops into S(d).
     - medium
     - One valid bit per stream, cleared by the core reset and set by the
       state write. While it is clear the left path starts.
     - ``+test=core_reset``: reset in row 10, stream 0 resuming at column
       64 and stream 3 at column 96, all streams run through row 12 from a
       random start state, no X on ``flow_data``
   * - R3
     - A core reset alone left the core without configuration, so
       ``cand_ready`` stayed low. An acknowledge cut short by the reset could
       pass as a finished transfer, and a fabric reset could change the held
       words during capture.
     - high
     - The core raises a ``config_wanted`` level from its reset until a
       transfer lands, and the fabric sends whenever the handshake is idle
       and the level is high. The held words sit in a holding register that
       loads only while request and synchronized acknowledge are low.
     - ``+test=config_reset``: each reset alone at every cycle offset of a
       configuration transfer
   * - R4
     - The first AHB-Lite write after ``hresetn`` rose met a fabric domain
       still held by a reset synchronizer and was lost with an OKAY.
     - high
     - ``hresetn`` is released synchronously to ``hclk`` by AHB-Lite, so it
       is timed as an input and used directly.
     - ``+test=fabric_reset``: write and read-back in the first cycle after
       the reset, and back-to-back at the first two edges
   * - R5
     - On a textureless row every S(d) is 0, so S1 = S2 and the test
       ``256 S1 > ratio S2`` passed a flat curve as unique. Two equal minima
       far apart failed the same way.
     - high
     - A pixel is moving when ``256 S1 >= ratio S2`` or S1 exceeds the cost
       limit.
     - ``+test=edges``: flat curve and two equal minima, both moving
   * - R6
     - A 16-bit origin in 1/16 pixel covered half of the 12-bit coordinate
       range. At x = 3000 the origin wrapped and gave u = 4106 pixels.
     - medium
     - The origin is 17 bits signed and the step 11 bits signed, 1/256 pixel.
       The word still has 900 bits.
     - ``+test=edges``: coordinates near 0 and 4095 with origins at both ends
   * - R7
     - ``rst_n`` fell 0.3 ns after an edge, and ``cand_ready`` stayed high to
       the next edge, completing a transfer that the resetting input register
       dropped.
     - medium
     - Superseded by S2 below: ``cand_ready`` is a flop cleared by the
       synchronized reset one cycle before the logic behind it enters reset,
       and the specification states which pixels a core reset discards.
     - ``+test=core_reset``: reset at several phases within a cycle, accepted
       pixels counted against delivered words
   * - R8
     - The UL path's 2,300 scan flops and about 3,500 other cells in a 20 um
       channel filled 68 to 77% of its rows after scan and repair.
     - medium
     - Superseded by P1 below: the UL channel was 26 um and the U and UR
       channels 22 um.
     - floorplan check script: channel utilization after placement
   * - R9
     - 8,000 um2 of cells and 12,640 um2 of macros need 41,280 um2 at 50%,
       but the stated core of 246 x 164 um gave 51.6%.
     - low
     - The core area is derived from cells, taps and macros at 50%, the die
       is the 3:2 rectangle of that core's area with an eight-row margin, and
       both are fixed at RTL freeze.
     - floorplan check script in CI: utilization of the placed database
   * - R10
     - A 126 um macro column with its two 2 um row halos did not fit the
       128 um middle band.
     - low
     - The middle band is 130 um, and the other bands take the height that
       remains.
     - floorplan check script: macros and halos inside the band

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The gather unit had sent streams 0 and 1 when ``rst_n`` alone was
       pulsed. The rotation counter restarted at 0 while the gather unit went
       on with stream 2, so every later pixel used another stream's state and
       raised an order error.
     - high
     - After a core reset the first accepted pixel loads the rotation counter
       from its stream field and uses that value itself.
     - ``+test=core_reset``: resume at streams 1, 2 and 3 after the reset
   * - S2
     - ``cand_ready``, gated by the asynchronously asserted reset, could fall
       500 ps before an edge, inside the gather unit's 650 ps of logic, so
       its flops could disagree about the transfer. ``flow_valid`` had the
       same hazard towards the consumer.
     - high
     - Both edges of ``rst_n`` pass the two-flop synchronizer. ``cand_ready``
       is cleared first and the core logic one cycle later, so the ports
       change only on ``clk`` edges.
     - ``+test=core_reset``: port changes only at edges, no acceptance during
       reset; crossing check on the final netlist
   * - S3
     - Read literally, the path sum added normalized costs. A first-row pixel
       with C(7) = 18 and every other cost 20 then had S1 = 0 and S2 = 8, so
       neither the cost limit of 60 nor a ratio of 230 flagged it.
     - high
     - S(d) sums each path's saturated L(d) before normalization. Only the
       stored vectors are normalized. The specification says so, and each
       path module gives the value before normalization.
     - ``+test=edges``: first-row pixels checked against the model, which
       sums values before normalization
   * - S4
     - The core, the faster sender of status, could reload its holding
       register with cleared values during its reset while the fabric was
       still capturing, giving mixed words.
     - medium
     - A holding register does not load while its sender is in reset, and
       each reset lasts longer than the receiver's synchronizer and capture:
       16 ``clk`` cycles for ``rst_n`` and 4 ``hclk`` cycles for
       ``hresetn``.
     - ``+test=config_reset``: core reset at every cycle offset of a status
       transfer, ``FRAME_COUNT`` and ``STATUS`` checked afterwards

Review of the three-path floorplan
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan grew the U path from 1,555 to 1,850 um2 (19%), while the
       block grew 30.5% from synthesis to sign-off in run 08 (8,370 to
       10,922 um2). At 2,030 um2 and the 43% that the placer held in the old
       channel, a 30 um channel kept only 83% of the path inside its
       sandwich, below the 90% that the placed design is checked for.
     - medium
     - The channels are 36 um, which makes each sandwich 69.44 um wide and
       the centre 93.59 um. The region budgets share out run 08's measured
       10,922 um2 of cells.
     - floorplan check in CI: each path's share of cell area inside its
       sandwich, measured on the placed database; run 09's region densities
   * - P2
     - The plan put the lower macros at y = 12 um and stacked the columns on
       the 2.16 um grid, but 12 um is 5.56 grid steps and the 84 um macro is
       38.89, so a check written from the rule would fail every macro.
     - low
     - Only the lower macro sits on the 2.16 um grid (y = 12.96 um). The
       upper one stands on the M4 tracks above it, because 84 um is 1,750 M4
       pitches. The plan had it abut the lower macro at 96.96 um, which left
       one spacing marker per column at its lowest M4 pin (run 10), so it
       stands five pitches higher, at 97.20 um. The x positions are snapped
       to the site grid.
     - floorplan stage, which stops on a macro pin off the M4 tracks;
       floorplan check, which holds every macro in its column and at its
       height; run 11's routed database

Review of the release 1.1 clock tree
------------------------------------

The review found no fault that it could show in the clock tree itself, with
the plan's own numbers, and three in the repair margins.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The last functional pass repairs hold to 6 ps, which counts the loss
       from its result to sign-off (0.7 ps, run 12) but not its own routing.
       The functional pass lost 3.9, 1.0 and 7.2 ps there (runs 10, 11 and
       13), so an endpoint that it repairs to 6.0 ps would sign off at -1.9
       to +4.3 ps.
     - high
     - None to the functional pass. It adds few cells, because the earlier
       passes leave it little to repair, and its result equalled sign-off's
       hold at FF (run 14: 9.3 and 9.3 ps; run 15: 9.2 and 9.2 ps). The same
       case holds for the shift pass, which had no later pass: in run 15 it
       repaired shift hold to +10.0 ps and signed off at +4.4 ps at FF. The
       repair stage therefore ends with a last shift pass after the last
       functional pass, at a hold margin of 7 ps.
     - sign-off hold in both modes at every corner, run 16 (+9.1 ps or
       more, with the last shift pass adding one cell)
   * - C2
     - The shift pass times the functional paths with ``scan_en`` free and
       may cost setup only against the 10 ns shift clock, so a delay cell
       that it puts on a functional D path takes functional setup below the
       20 ps that the functional pass's margin was set for, and no margin
       counts it.
     - high
     - None. The shift pass cost functional setup 0.1 ps in run 14 (58.0 to
       57.9 ps) and 0.1 ps in run 15 (54.6 to 54.5 ps), against a margin
       of 34 ps or more above the target.
     - repair stage's functional setup before and after the shift pass,
       runs 14 and 15; sign-off setup at SS
   * - C3
     - The plan gave ``HB1xp67`` and ``HB2xp67`` as the hold cells and said
       that the repair stage no longer uses delay cells above the smallest,
       so the functional pass's margin of 30 ps, which leaves out the losses
       of runs 11 and 12, rested on a rule that the plan contradicted.
     - medium
     - The plan states that the repair stage uses ``HB1xp67`` alone, which
       it has done since run 12. The two larger cells serve only the clock
       tree and global route.
     - functional pass's routed setup against its input, run 15 (54.5 to
       54.6 ps)

Review of the four-path derivative
----------------------------------

The review checked the derivative against its budgets, the specification's
limits and the mode changes. It found that the UL path's crossing to
selection, the four-path sum, the left-path loop, IR drop, strap share, pin
counts and the run table, whose rows are kept by level, hold. It found five
faults in the outline, the limits and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The released level's limits hold its frozen outline as a die-area
       goal, and the derivative's limits held none. The derivative's outline
       was then the one target that the project could move without a check
       failing.
     - high
     - The first synthesis at four paths (run 18) fixes the outline's area,
       51,544 um2, now a 3:2 die of 278.046 x 185.380 um. Its area joins the specification's limits of
       the level as a goal, and until then the level's sign-off
       configuration holds the same goal of 51,544 to 51,545 um2.
     - sign-off's goals check, which passes the die area; the utilization
       check, which measures 50% on the derivative
   * - D2
     - The plan took run 01's core plus 1.3%, 267 x 178 um. The released
       rule counts about 11,650 um2 of cells, 12,641 um2 of macros and
       250 um2 of taps, which need about 49,100 um2 of core (about 271 x
       181 um) at 50%. At 267 x 178 um the utilization is 51.6%, outside the
       utilization check's band of one point. The three sandwiches and the
       two halos between UL and U take 218.3 um, so the planned core left
       48.7 um for the centre, not the 53 um that the plan gave it.
     - medium
     - The outline comes from the released rule on the first synthesis at
       four paths. The centre is the core width less 218.32 um and the north
       band the core height less the columns (run 18: a core of 272.754 x
       181.710 um, a centre of 54.434 um and a north band of 40.51 um).
     - floorplan stage, which prints the computed core (run 18: 272.754 x
       181.710 um); utilization and floorplan checks on the derivative's
       floorplan and placed databases, the floorplan check in CI at both
       levels
   * - D3
     - The lock check wants an equal copy of every locked file. Until the
       derivative's limits landed, CI's lock check failed at both levels. A
       checkout of release 1.1 with the later lock beside it also fails the
       lock check, which a full run of that checkout includes.
     - medium
     - The limits of the derivative are copied in by a landing of their
       own, ahead of every other change for the level. A release is
       reproduced with the lock of its own time, as run 17 was.
     - CI's lock check on the first landing that holds the copy
   * - D4
     - Run 01's 14,074 flops at four paths already held UL's 2,596, and the
       plan added UL again, for 16,900 flops. Release 1.1 has 11,879 scan
       flops, so four paths have about 14,500, and 15 ``clk`` chains of
       about 940.
     - low
     - The budget is about 14,500 flops, 15 ``clk`` chains of about 940 and
       the ``hclk`` chain of 364. Run 18 has 14,582 scan flops, which make
       15 ``clk`` chains of 947 or 948.
     - scan shift simulation, which reports the derivative's chain lengths
       (run 21: 1,610 bits through 16 chains)
   * - D5
     - Release 1.1's ``clk`` tree (263.8 ps of insertion and 53.5 ps of skew
       at SS) scaled to a die 17% wider gives about 309 ps and 63 ps,
       against targets of 300 ps and 60 ps, before the 22% more sinks of the
       plan.
     - low
     - The targets stay. The tree is planned for the larger die, with the
       trunk from the ``clk`` pin to the core centre, one more balanced
       level and the clock-gate copies as released, and is judged at the
       derivative's first tree stage. The tree builder gave both levels the
       same depth, so the tree is balanced at its sinks instead (run 19).
     - clock-tree check, which reports insertion and skew at SS on the
       derivative, with arrival by branch at the tree stage and at sign-off
       (run 19: 308.5 and 61.4 ps on estimated wires; run 21: 287.1 and
       49.3 ps on the final extraction)
