.. ============================================================================
.. design_review.rst  Failing cases found in the plan and their fixes
.. ============================================================================

===========================
Heimaey-CIDR design review
===========================

1 Review
========

Before any design work, the plan of the unit was reviewed by three
reviewers who had no part in it and were given only the requirements and
the plan. Each looked for one kind of failure across the whole design:
ordinary operation, limits with errors and mode changes, or the budgets.
They worked concrete cases through the plan step by step, recomputed its
budgets and reported only faults that they could show with a failing case.
The plan was then fixed, and no requirement was eased. A second review of
the same kind, of the revised plan, found five more cases. A third, of the
wider outline and the top's clock trunk (Heimaey-CIDR specification,
sections 11 to 14), found eleven. A fourth, by one reviewer, of release
1.1's change and its ECO (sections 17 and 18, and the interface
specification's sections 6.2, 8 and 10), found thirteen. A fifth, of
release 1.2's spare cells (section 19), found eight, a sixth, of
release 1.3's metal-only change (sections 17 and 20), found eight, and a
seventh, of release 2.0's recovery plan and new layouts (sections 14 and
21), found three.

Severity is high where a case loses or misdelivers traffic, stops the unit
or a bus, or misses a target by far. It is medium where a case costs some
throughput, margin or the accuracy of a figure, or leaves software with a
wrong result. The lesser findings are rated low. Section numbers in the
tables refer to the Heimaey-CIDR specification.

The last column names what shows each fix: a bench run by its ``+test=``
name, a protocol model of the Heimaey-CIDR protocol models, or a flow run by
its identifier in the Flow runs table (Flow runs, section 1). All twelve
bench runs pass at 768 tags, and both protocol models pass (Heimaey-CIDR
protocol models, section 5). Both levels are routed to GDS, and a fix
that needs the routed layout names its routed run.

2 First review
==============

The findings of the first review are listed below. R1 to R15 are its
findings, and L1 to L5 the lesser findings taken into the plan.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Each source queue of a response plane is first in, first out. With
       heads bound for dev0, dev0, dev1 and dev1 and later entries for dev2
       and dev3, only two device lanes move. Under random host turnaround a
       source moves about 0.66 responses a cycle, and stamping settles near
       1.3 requests a cycle instead of 2.0.
     - High
     - A virtual output queue of four entries for each device in each
       source, with a response credit counter for each device in the
       partition (5.2, 6.3).
     - ``workload``, 2.000 requests a cycle in every partition with host
       turnarounds of 8 to 120 cycles. ``contention``, where responses to
       device 1 pass four held for a stalled device 0. The pipeline model
       holds the queues and credits of one plane.
   * - R2
     - Releases into both halves every cycle fill both halves' single push
       words in one cycle, and the free-tag SRAM has one write port. One
       word waits, the next release of that half finds no room, its tag is
       lost, and the pool shrinks until the lane stops.
     - High
     - Two push and two pop staging words for each half, with the SRAM's
       write and read ports serving the halves on alternate cycles (5.3).
     - The pipeline model, which fails with one word of push staging
       (``one_push_word``). ``errors``, with releases into one half every
       cycle. Every bench run checks at its end that each half's ``FREE``
       and ``OUTSTANDING`` add up to 384 and match the bench's own count.
   * - R3
     - Host responses are steered to lanes regardless of the tag's half.
       Two responses of one half in a cycle leave the other half idle, and
       random halves cap responses at 1.8 a cycle.
     - Medium
     - A host returns each response on the lane of its tag's half. A
       response on the other lane is dropped, counted and reported (5.2).
     - ``errors``, with a response on the wrong lane and then the right
       one. ``workload``, where hosts answer on the tag's lane. The message
       model, which fails without the lane rule (``no_lane_rule``).
   * - R4
     - A freed tag cannot be issued until its word of eight is full,
       written and read back. Near the round-trip limit a half issues only
       0.97 to 0.99 tags a cycle.
     - Medium
     - Pops come straight from push staging when the half's SRAM queue and
       pop staging are empty, and the free list is counted in the tag
       lifetime (5.3, 7.2).
     - ``exhaustion`` with ``+turnaround=371``, 2.000 requests a cycle
       with the halves nearly out of tags. The pipeline model, which fails
       when a pop from push staging overtakes a read in flight
       (``bypass_read``).
   * - R5
     - Each device lane is pinned to one tag half. Two devices that send
       all their host-0 requests on lane 0 offer two a cycle to a half that
       takes one.
     - Medium
     - A device port sends each request on either lane that holds a credit
       for the request's host, so a full region moves its traffic to the
       other lane (2.1).
     - ``random``, where two devices offer two requests a cycle to host 0
       on lane 0 first and host 0 stamps 2.000 a cycle.
   * - R6
     - A device holding 20 credits for a region keeps them through a reset
       of the unit alone and then receives 32 more. Its 33rd write into the
       32-entry region overwrites an entry not yet read.
     - High
     - ``dev{d}_credit_clear``, high from reset until the port's first new
       credit, during which the device port clears its credits (8.1, 8.3).
     - ``reset`` in mid-traffic, with device models that keep their credits
       until ``dev{d}_credit_clear`` clears them. ``errors``, where requests
       sent while it is high go to ``OVERFLOW_COUNT``. The message model,
       which fails when a device keeps its credits (``keep_credits``).
   * - R7
     - A double-bit error frees tag 17 in the cycle in which a release
       brings tag 7 into the same half. One push a cycle loses one of them.
     - High
     - Push staging takes two tags a cycle in each half, the release first
       (5.3).
     - ``errors``, injecting a double-bit error while the half takes a
       release every cycle, then reading ``FREE`` and ``OUTSTANDING``. The
       pipeline model, which fails with one push a cycle (``one_push``).
   * - R8
     - Tag 5 arrives on both host lanes in one cycle, or on one lane in two
       consecutive cycles while test and clear sit in different stages. It
       is delivered twice, released twice and later issued to two requests
       at once.
     - High
     - One host lane for each half, and each half tests and clears the
       outstanding bit in one stage (5.2, 5.5).
     - ``errors``, with one tag on both lanes in a cycle and on one lane in
       consecutive cycles, for each half. The pipeline model, which fails
       with test and clear in two stages (``split_clear``).
   * - R9
     - After BIST the free list and remap words hold zeros, which form a
       valid SEC-DED codeword. Tag 0 is issued again and again, and
       responses go to device 0 with CQID 0 and no error.
     - High
     - A sticky flag, set when the BIST enable rises and cleared only by
       ``rst_n``, keeps the host and device ports closed (8.5).
     - ``bist``, which tries traffic after BIST, sees it refused and passes
       traffic after a reset. The message model, which fails without the
       sticky flag (``no_sticky``).
   * - R10
     - About 200 tags are at the hosts when ``rst_n`` pulses. Tag 40 is
       issued again about 72 cycles after the reset, and the old response
       for tag 40, arriving at cycle 90, is restored from the new entry.
     - High
     - A drain window of 1024 cycles after reset, against a host turnaround
       of at most 1000 cycles, in which no credit is returned and all
       host responses are dropped and counted (8.2).
     - ``reset``, with hosts that answer across the reset after up to 990
       cycles and every late answer counted in ``DRAIN_DROPS``. Both models,
       which fail without the drain window (``no_drain``).
   * - R11
     - Only M2, M4 and M6 run east to west, and upright SRAMs block M1 to
       M4 over 33.6 um of the strip's 40 um. About 1,130 wires would cross
       an SRAM pair that leaves about 640 usable tracks.
     - High
     - The buffer SRAMs stand in two clusters at the strip's ends, and the
       macro-free middle carries the crossbars. The strip was then raised
       from 40.5 to 54 um and the lane columns widened to 18.9 um, because
       the top has twice its planned cells (11.2, 11.4, 12).
     - Flow runs T1 to T3. The strip of 40.5 um overflowed by 28,529
       tracks (T1). At 54 um and with 18.9 um lane columns 118 tracks were
       left (T3). With every port buffered the routed top had 1,965 tracks
       of overflow after repair and routed with no router marker (T19),
       and 2,232 tracks, with no marker, in the signed-off run R3.
   * - R12
     - At the die's 2.6 W/mm2, one feed point a bump scales the kit's 2.7%
       at 1.6 W/mm2 to about 4.4%, and feed points spread over each pad to
       about 2.1%. Both exceed the top's share, which was first 1.8%.
     - High
     - Feed points spread over each bump's pad, wider M8 and M9 straps
       first and M7 straps only at hot spots, and the split moved to 1.9%
       at the top and 0.5% in each partition, 2.4% in all (13).
     - Sign-off IR of each level at the power-virus activity. The top read
       6.4% with straps only under the bumps (T13), and 1.46% on VDD and
       1.79% on VSS with die-wide M8 and M9 straps and the bump rows over
       the strip (T19), and 1.56% and 1.73% in the signed-off run R3; the
       partition 0.40%. Hot spots are recorded (13).
   * - R13
     - The kit's SRAM view charges 1.345 pJ for each edge of each of its two
       clocks, about 6 mW an SRAM at 1.125 GHz, so 28 SRAMs count 169 mW
       instead of 84.
     - Medium
     - A committed script writes a run-time copy of the view with the
       clock-pin energies scaled to 3 mW, and the sign-off configuration
       names it with its reason (10).
     - The sign-off power run with the run-time view: 150.6 mW for the
       unit at the power-virus activity (T13), the estimate of section 13.
   * - R14
     - A host turnaround of 250 cycles at the pins gives a tag lifetime of
       about 263 cycles and 1.95 requests a cycle at 512 tags.
     - High as first written
     - The requirement's round trip is the tag lifetime. The specification
       states the turnaround at the pins that it leaves, and excludes 256
       tags (7.2, 9). The plan estimated 242 cycles at 512 tags and 370 at
       768. With the measured share the limits are 243 and 371.
     - ``exhaustion`` with ``+turnaround=371``, 2.000 requests a cycle at
       768 tags, and with ``+turnaround=243`` on a build at 512 tags. The
       unit's share is 13 cycles, since the release path has a register
       beside each queue and one at the partition.
   * - R15
     - With 330 ps to the partitions, 220 ps inside them and their
       tolerances, the latest partition flop sits at 577 ps, 606 ps after
       the 5% late derate. Top registers within 40 ps of the partitions
       reach 617 ps and 135 ps of skew.
     - Medium
     - All sinks are budgeted into one window of 492 to 548 ps, at most
       575 ps derated, with about 55 ps of skew (14).
     - ``make flat-clock`` on the routed unit: 338.8 to 408.2 ps, 69 ps of
       skew (T13), 340.4 to 464.5 ps, 124 ps, a miss (T19), and 355.7 to
       442.8 ps, 87 ps, in the signed-off run R3. The builder's tree gives
       a lower insertion than the window, and the planned trunk is not
       built.
   * - L1
     - TRST must act asynchronously under IEEE 1149.1, and the BIST status
       crossing to ``tck`` must be qualified by a synchronized done flag.
     - Low
     - TAP flops with an asynchronous reset and a scan multiplexer, and the
       status captured from held data under a synchronized done (4, 8.6).
     - The ``trst`` test with ``tck`` stopped (part of the ``reset`` run
       since release 1.3, as the sign-off command takes at most twelve
       runs), and ``bist``, where a TAP reset during the run leaves it
       going. The sign-off crossing check passes
       with the TAP's crossings listed (T13).
   * - L2
     - A write that draws WritePull and GO separately has two responses for
       one tag, and only the final one may release it.
     - Low
     - WritePull is non-final and carries ``final`` = 0 through the
       crossbar (2.3).
     - ``nonfinal``, where a tag answered with WritePull is not issued
       again until its GO has left the unit.
   * - L3
     - The 32 initial credits and the returns of entries read out can fall
       on one region in the same cycle.
     - Low
     - A pending-credit counter for each region, giving one credit pulse a
       cycle (6.1).
     - ``reset``, with devices that send in the cycle after their first
       credit.
   * - L4
     - The SRAM's Liberty view is in ns and pF, and a tool that reads it
       first takes those units for all libraries.
     - Low
     - A standard-cell Liberty is read first wherever units matter (10).
     - No test of its own. Synthesis and the flow runs P1 to T3 read a
       standard-cell Liberty first, as do sign-off's timing runs, which
       pass at both levels (T13).
   * - L5
     - 1,024 tags need 148 free-tag FIFO words, more than the 128 of one
       SRAM.
     - Low
     - 1,024 tags are excluded, and 512 or 768 is chosen at the first
       synthesis (9).
     - None needed, a sizing fact. The unit is built at 768 tags, whose
       free queues take 110 words.

3 Second review
===============

The cases found by the second review are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A release queue was sized for the four device output registers
       alone. With four devices stalled, 16 responses of one partition half
       wait in their virtual output queues and 4 in the output registers.
       When the devices resume together they take four a cycle for five
       cycles while the queue sends one release a cycle, and releases are
       lost with their tags.
     - High
     - Each release queue holds 20 entries, takes up to four pushes and
       sends one release a cycle, and cannot overflow (6.4).
     - Fixed. ``contention`` stalls all four devices of lane 0 until host
       1's response ready falls after 28 responses, resumes them together
       and finds every tag back. The pipeline model fails with a queue
       sized for the output registers alone (``release_depth``).
   * - S2
     - A WritePull for tag 12 reads a double-bit error, and the tag is freed
       at once. Its GO later finds tag 12 free and is dropped, or, if the
       tag has been issued again, is restored from the new entry, ends the
       new request's life and frees the tag a second time, so two requests
       can hold it.
     - High
     - A non-final response with a double-bit error is dropped, counted
       and reported, and its tag stays outstanding until its final
       response. Only a final response's double-bit error frees the tag
       (5.2).
     - Fixed. ``nonfinal`` injects a double-bit error into the entry of a
       WritePull, then sends the GO, and finds the tag outstanding in
       between and free once after. The pipeline model fails when the
       non-final's tag is freed (``nonfinal_free``).
   * - S3
     - After a reset the cache ID maps are invalid. With credits returned
       as soon as the drain window ended, devices sent at once, and all
       requests were dropped as unmapped, with an event each, until software
       had loaded the maps.
     - Medium
     - ``CTRL.TRAFFIC_EN`` resets to 0, and credits start only when the
       window has ended and software has set it after loading the maps
       (8.3).
     - Fixed. ``reset`` loads the maps in the window and sets
       ``TRAFFIC_EN`` after it, and ``registers`` sets and clears it inside
       the window and sees no credit. The message model fails without the
       enable (``no_enable``).
   * - S4
     - The sticky BIST flag closed all ports as reset does, AHB-Lite
       included. The first AHB-Lite access after a BIST run held
       ``ahb_hreadyout`` low until ``rst_n`` and hung the bus, and the BIST
       results could not be read over it.
     - High
     - The flag closes only the host and device ports. No credits are
       returned, and host request valids, host response readies and device
       response valids are low. The AHB-Lite slave and the BIST status stay
       usable (8.5).
     - Fixed. ``bist`` reads ``STATUS``, ``BIST_FAIL`` and
       ``OVERFLOW_COUNT`` over AHB-Lite during and after the run. The
       message model deadlocks when the slave waits (``ahb_sticky``).
   * - S5
     - A write whose address phase the slave takes just before its reset
       has its data phase in reset. The slave lost the transfer with its
       reset, and once reset ended it drove ``ahb_hreadyout`` high with
       OKAY, so the master took the write as done although nothing was
       written.
     - Medium
     - ``ahb_hreadyout`` is low in reset. The slave keeps sampling address
       phases in reset and keeps a transfer already taken, and after reset
       it ends that transfer with a two-cycle ERROR response and writes
       nothing (8.4).
     - Fixed. ``reset`` takes a write during reset, catches a partition
       write and a global read in their data phase, and accesses the unit
       in the first cycles after reset. A transfer caught by the reset must
       end with the two-cycle ERROR and write nothing. The message model
       fails when a caught write is applied (``caught_write``).

4 Third review
==============

The third review worked the 1.82:1 outline, the west zone's region, the
bumps and the clock trunk through the plan and through the first build of
both (run T50). Its cases are listed below.

.. list-table:: Third review
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The settings still built R3's outline (313.09 x 186.57 um, 1.68:1),
       which the floorplan check fails, and the committed bump feed points
       were those of R3's 24 bumps, not the wide die's 28.
     - High
     - The wide outline is the default once its sign-off passed, and the
       feed points are regenerated from its final layout (11.2, 13).
     - R4, ``check-bump-sources``
   * - F2
     - Tap balance moved a tap by about 19 ps a delay cell inside a band
       of +/- 8 ps, so a tap 8 to 11 ps off could never settle: strip1
       swung between 431.7 and 453.6 ps in T50, and the taps ended
       28.5 ps apart.
     - Medium
     - The band is 10 ps, a little over half a step (14). The target stays
       the first round's latest tap, which costs about 20 ps of insertion
       inside the limit.
     - T54, R4 flat clock
   * - F3
     - The partition keeps 430 ps of the host budget, which leaves the top
       30 ps for its port buffer and wire. In T50 ``u_host2``'s registers
       averaged 26.4 ps before the top's, leaving 3.6 ps.
     - Medium
     - Partition taps are balanced on the partition's register mean (F5),
       and flat timing judges the host paths across the boundary at every
       corner and mode.
     - R4 flat timing
   * - F4
     - Section 14 still budgeted 295 +/- 10 ps to the partitions' pins and
       a window of 492 to 548 ps, and applied the late derate to figures
       that already carried it.
     - Medium
     - The window is derived from the trunk and the partition's tree as
       built, and the flat figures are given as measured, derate included
       (14).
     - T50, R4 flat clock
   * - F5
     - A partition tap counted its pin plus 229 ps, the middle of the
       partition's tree, while region taps counted their registers' mean.
       The partition's mean is its pin plus 226.4 ps, so every partition
       was balanced 2.6 ps early.
     - Low
     - Partition taps count their pin plus 226 ps (14).
     - T54
   * - F6
     - The case against 2:1 used R3's core margin of 2.7 um. With 1.35 um a
       2:1 die of 62,000 um2 has a 46.2 um strip and 9.4 um of rows above
       the SRAM clusters, which no run had tried.
     - Medium
     - Tried as run T55: 351.92 x 176.04 um (1.999:1) with the trunk and
       the region overflowed global routing by 30,094 tracks and missed
       setup by 219 ps there, so the outline stays 1.82:1 (11.5).
     - T55
   * - F7
     - At the die's height of 183.87 um the area goal allows at most
       1.834:1, yet the floorplan check accepts up to 2.2.
     - Low
     - None in the check: it holds the requirement's aspect window, and
       sign-off's goals hold the area. Both are judged on every layout.
     - R4
   * - F8
     - Section 13 still gave 24 bumps, the old die's areas and power
       densities, and hot spots beyond the outer bump columns, and no IR
       run had been made on the new die.
     - Low
     - Section 13 gives the wide die's 28 bumps, and the hot-spot record
       and maps are made again from the release layouts.
     - R4 ``ir-record-cidr``
   * - F9
     - The plan called the trunk's wires twice the width, but the router
       writes them at the least width with twice the spacing, so the trunk
       has twice the resistance assumed.
     - Low
     - Section 14 states the rule as built. The flat clock figures come
       from extracted wires and include it.
     - T50, R4 flat clock
   * - F10
     - The plan put a trunk stage every 105 um and each region's tap at its
       centroid, while the script puts four stages 83 um apart and the
       strip regions' taps on the trunk.
     - Low
     - Section 14 describes the script.
     - none needed
   * - F11
     - Section 1 still gave a die of 313.1 x 183.3 um, section 11.2's
       placement table and fill figures the 768-tag placement, section
       11.3 the old west pin span, and section 12 placed device 1's lane 1
       SRAM under partition 0, though it stands under the channel.
     - Low
     - These figures are given from the release run, and section 12 names
       the channel.
     - R4

5 Review of release 1.1
=======================

The fourth review worked the double-bit error logs through the interface
specification, the RTL and the reference model, and the ECO plan through
its scripts, its make targets and the sign-off configurations. It ran no
layout tool. Its cases are listed below.

.. list-table:: Review of release 1.1
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The sign-off target removed only the 1.0 folders and built only
       1.0, while both sign-off configurations read the 1.1 folders: a
       clean build folder failed on missing files, and a used one judged a
       stale ECO against a fresh 1.0.
     - High
     - ``make signoff`` clears every folder of both releases, builds 1.0,
       checks its digests, then builds 1.1 before either sign-off run.
     - R5
   * - C2
     - At the commit of the RTL change the Makefile still synthesized
       ``rtl/``, so the repository built 1.1's RTL as release 1.0, and the
       ECO's files were not in the repository.
     - High
     - Release 1.0 is synthesized from ``release/1.0`` (section 17), the
       flow files are committed together, and CI checks which copy the 1.0
       synthesis reads (``make check-release-sources``).
     - CI, R5
   * - C3
     - The patch rebuilds the read multiplexer of the twelve changed bits
       (167 cells, 75 of them OA332) and loads 234 start registers, so the
       partition's slow setup at the flow fell from 27.3 to 8.0 ps, and
       the old cones stay in place.
     - Medium
     - Open. A search for one new net to join to each old input saved at
       most 11 cells, because synthesis folds the new words into the old
       product terms. Setup is met (+16 ps at sign-off against R4's
       +32.6), and section 18.1 says what the patch does.
     - E2, R5
   * - C4
     - The stage ended with setup below its own 25 ps margin and exited 0,
       and checked neither hold nor router markers after repair.
     - Medium
     - The stage fails on a router marker or a negative setup or hold
       slack at either corner on the final layout. The 25 ps margin stays
       the repair's aim, not a bar. The failing branch has not been run.
     - E4
   * - C5
     - Held wires lost the clock root's non-default spacing: the router
       reported new metal inside that spacing at 9 places, first on
       ``clknet_0_clk``.
     - Medium
     - Nets with a non-default rule are not held and clock nets are never
       released, so the router keeps their spacing. E3, which only stopped
       releasing clock nets, had 18 such places; E4 has none.
     - E3, E4
   * - C6
     - The top's 1.1 timing views were written with the 1.0 partition's
       views, which the hand-off would have copied.
     - Medium
     - The views and picture steps take the partition's views from the
       folder of the level's suffix, and ``make eco-cidr`` builds the
       top's views.
     - E4 (views log), R5
   * - C7
     - The reference model stopped on a response above the range on the
       other half's lane, a case the interface specification now defines
       as spurious.
     - Medium
     - The model counts it in ``SPURIOUS`` on either lane.
     - model tests (``test_index_above_the_half_is_spurious``)
   * - C8
     - The top's start database is byte for byte its final one, so the
       sign-off command refused the frozen check and the top failed.
     - High
     - The top's frozen section names release 1.0's netlist, and ``make
       check-top-kept`` compares the top's DEF, netlist and SPEF with
       release 1.0's (section 18.4).
     - R5
   * - C9
     - Nothing tied the rebuilt 1.0 to the signed-off 1.0, and the README
       named a tag that does not exist.
     - Low
     - The digests of the rebuilt 1.0 layouts are recorded from a rebuild
       whose flow figures equal R4's, and ``make signoff`` checks them.
       R4's own files no longer exist, so they were not compared. The
       README names each release by its commit.
     - R5
   * - C10
     - Random signatures can miss a change that shows on a rare input, or
       reuse a net that matches by chance; both were shown on small
       netlists.
     - Low
     - Open in the patch script. Sign-off's equivalence check proves the
       final netlist equal to the 1.1 synthesis, so a miss costs a layout
       round, not a wrong release. For 1.1 every reused net was also found
       equal on all its inputs.
     - R5 ``equiv``
   * - C11
     - The stage cannot apply a patch that needs a constant or reconnects
       an output port.
     - Low
     - It stops with an error on either, and section 18.1 states the
       limit. Release 1.1 needs neither.
     - none needed
   * - C12
     - A new falling-edge register would be chained after rising-edge
       flops and pass a bit on in the same shift cycle.
     - Low
     - The stage refuses a falling-edge register.
     - none needed
   * - C13
     - Section 15.1 gave the 1.0 chain lengths, section 18 overstated what
       the patch adds and left the hold margin vague, and ``make figures``
       copied the 1.0 pictures.
     - Low
     - The sections give 1.1's figures, and the pictures come from the 1.1
       folders.
     - R5

The review found no fault in the logs themselves. In a simulation of the
register block, a read sees a drop of the same cycle, drops on both halves
in one cycle write both logs and add two to ``DED_COUNT``, a drop during
``rst_n`` is not logged, and a read in the first cycle after reset returns
zero. The fields agree bit for bit between the specification, the RTL, the
model and the bench.

6 Review of release 1.2
=======================

The fifth review worked the spare plan (specification, section 19) and
the spare stage through concrete cases: a register fix with an enable at
the farthest cell, the tie-offs, the west zone's region, the choice of
free sites, the stage's own guarantees, the spare report and the size
figures. It read the scripts and the layouts of trial S8 and ran
no layout tool. Its cases are listed below.

.. list-table:: Review of release 1.2
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - At the top the stage passed while spare flops lay up to 46 um from
       their groups and from 5% of the function's cells: only M1 was
       measured for a group's window, and the crossbars' M2 wires leave
       the flop no site over the middle of the strip.
     - High
     - The flop's M2 shapes are judged track by track (S10). No site is left
       over the crossbars' upper middle, so 680 cells (1.0%) have their
       nearest spare flop beyond its reach, up to 37.3 um. The report
       holds each kind's 95th percentile to its reach and names the cells
       beyond; section 19.8 states the miss.
     - ``make spare-report-cidr``, S10 and the release run
   * - D2
     - The router changed the wires of 21 clock nets with a non-default rule
       at the top and of ``clknet_leaf_0_clk`` in the partition, since the
       routing round did not hold such nets, and the stage's own check of
       routed nets could not see it.
     - Medium
     - The spare stage holds those nets too and compares the wires of
       every net but the tie nets with the start. Tie-net wires inside a
       clock rule's spacing are listed (static nets; section 19.6).
     - ``make eco-fail-spare-wires`` fails with the root free (E5); S10
   * - D3
     - Removing one group from the partition still passed the spare report
       at *P* = 22 um, and the self-test failed its case only because it
       ran at 18 um.
     - Medium
     - The report rebuilds the stage's lattice from the rows and needs a
       group within *P*/2 of every point with logic. The self-test runs at
       the levels' pitch. Each of the partition's 40 groups removed in
       turn now fails.
     - ``make spare-report-selftest``
   * - D4
     - The reach of 18 um took the AO22x1 as the weakest drive, but the
       flop's QN is weaker (8.7 ps/fF), and two legs of 18 um exceed the
       5% share by 0.3 ps.
     - Medium-low
     - Section 19.2 derives a gate's reach (17.8 um, two legs in one path)
       and the flop's (28 um, one leg a path, since a register splits the
       path).
     - ``make spare-report-LEVEL``
   * - D5
     - The stage summaries counted spares among the function's cells
       (21,540 and 71,350 cells, SLVT 5.5% at the top).
     - Low-medium
     - The summary's counts leave spares out and print them apart.
     - S10 summaries
   * - D6
     - The scan check exempted spare flops by name, so a spare flop taken by
       a fix and left off a chain would pass.
     - Low-medium
     - A spare flop is named off the chains only while its clock is on a
       tie net; otherwise it fails.
     - Seen to fail on a netlist with one spare clocked (S10)
   * - D7
     - The metal-only procedure of section 19.7 would be refused at its
       second step, since spares are do-not-touch, and its routing left the
       clock roots free.
     - Low
     - Section 19.7 clears the mark on the spares taken and holds the
       roots, with a fix's switching nets checked against their spacing.
     - none needed
   * - D8
     - At *P* = 22 um the second-nearest group is beyond reach for about a
       tenth of the partition's cells, which the plan no longer said.
     - Low
     - Section 19.2 states the trade-off against the 2% budget.
     - none needed

The review found the ties and open outputs sound at both levels, every
spare inside the west zone's region a member of its group, no spare
straddling the region's edge, every spare's orientation that of its row,
and the fill under spares removed and filled again. A spare flop with its
clock, data, scan input and enable low does nothing in shift mode, and its
unknown output loads nothing.

7 Review of release 1.3
=======================

The sixth review, by one reviewer who had no part in the change, read
release 1.3's change (interface specification, sections 6.1 and 6.2), its
RTL, the patch of each level, the patch script, the metal-only stage and
its checks (sections 17 and 20) through concrete cases: a clear racing a
drop, reset, scan shift through a taken flop, the hold of each new path
and the taken spares' old tie nets. It ran the bench and eight mutants of
the new RTL lines in a copy of the repository, read the layouts of a
build of the change, and ran no layout tool. Its cases are listed below.

.. list-table:: Review of release 1.3
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - A clear of one half in the cycle of a drop on the other half was
       never run: a mutant in which that clear loses the other half's drop
       passed all twelve bench runs.
     - Medium
     - ``ded_clear`` also sweeps a clear of one half against a drop on the
       other, at each offset and with the dropping half's ``VALID`` at 0
       and at 1, read at the pins.
     - ``ded_clear``; the mutant fails it
   * - G2
     - The patch script evaluated a gate on the pins it named, while the
       stage leaves an unnamed input on the tie net, so a NAND2 written
       with one input would be proved as an inverter and built as a
       constant 1. Only sign-off's ``equiv`` would see it.
     - Medium
     - Each gate must name every input of its kind, and an input tied to 1
       is refused, as the groups tie low only (section 20.1).
     - ``make metal-fail-pins``
   * - G3
     - The script proves the patch on one of the nets that compute a
       signal (158 compute the partition's ``rst_n`` term), and the stage
       joins the one nearest the spare. They are equal only with
       ``scan_en`` and ``test_mode`` at 0, and no project script proves the
       netlist that the stage built.
     - Low-medium
     - Section 20.1 states it. The sign-off command's ``equiv`` proves the
       built netlist in function mode, and the scan shift simulation runs
       the final netlist in shift mode. No own proof of the built netlist
       was added.
     - Sign-off ``equiv`` and ``make netlist-checks`` in the release run
   * - G4
     - The stage listed every cell named as a spare as free, and a taken
       spare keeps its name, so a later fix on release 1.3 could take a
       spare flop that chain 2 already runs through and disconnect it.
     - Medium
     - A spare is free only while its output drives no net (section
       20.6).
     - On release 1.3's own partition the stage finds 373 free spares and
       67 that drive a net (40 tie cells and the 27 taken); on release 1.2
       400 and 40
   * - G5
     - The new paths were held only to a slack of zero, and ``make
       metal-paths-LEVEL`` reported their slack without judging it and was
       not among ``make signoff``'s scripts. Flat timing reads a
       partition's hold 4 to 6 ps worse than the partition alone.
     - Medium-low
     - The paths through every net of the patch must keep the functional
       ECO's patch margins, 25 ps of setup and 6 ps of hold, and the
       target is one of ``make signoff``'s scripts.
     - ``make metal-paths-LEVEL``; ``make metal-paths-fail`` fails on
       three scan-link nets at a hold margin of 30 ps
   * - G6
     - The stage's summary gave 863 router markers in the partition and
       53,501 at the top after its routing pass. All lay against the
       temporary blockages beside clock root wires, so a real marker on a
       rerouted net could not be told from them.
     - Low
     - Markers of the pass are counted apart when an obstruction is a
       source and the box meets a blockage; any other marker fails the
       stage, beside the final check's markers.
     - The stage's summary in the release run (0 others at both levels)
   * - G7
     - The mask compare failed only on a layer below M1, so a change on
       the partition's supply straps (M7 and up) would have passed, where
       section 20.4 allows only the routing layers.
     - Medium-low
     - Each level names the metal and via layers that its change may use,
       and any other layer of the stack that differs fails.
     - ``make mask-diff-selftest`` (M2 left out) and ``make
       mask-diff-LEVEL``
   * - G8
     - The documents said more than the code did: the draft hand-off notes
       had all four of the partition's chains change length; section 19.8
       had the spare report fail on any spare input off its tie net;
       section 19.7 allowed two substitutions of the mix where the patch
       uses four; section 17 counted three new registers where the RTL
       declared four (half 0's flag for tag bit 9, which no output reads);
       section 20.3 put a buffer into every new scan link.
     - Low
     - The hand-off notes give the chains as the scan check traced them,
       sections 19.7, 19.8 and 20.3 say what the scripts do, and the RTL
       keeps half 1's flag alone.
     - Sign-off ``equiv`` and the bench in the release run

The review found the RTL, the patch gates and the bench in agreement with
the interface specification for a clear in the cycle of a drop and a
cycle either side, on each half: eight mutants of the new lines were
caught (``OVERRUN`` kept through a same-cycle clear, the clear winning over
a same-cycle drop, tag bit 9 from ``VALID``, one address clearing both
halves, a read clearing, a clear without ``request``, ``OVERRUN`` set
without ``VALID``, and the flag of tag bit 9 cleared by a write). The
patch's polarity from each flop's QN, the taken flops' synchronous reset
through ``keep`` and ``rst_n`` as in the RTL, the read data bits 30 and 9
at 0 out of reset from an unknown start, the taken flops' clocks on
ungated leaves 0.3 to 1.8 um away, the scan enables taken from the next
flop, and the tie nets were found sound: only the used inputs leave a tie
net, each group keeps its tie cell, and the tie cell of read data bit 30
is left without a load as section 20.1 states. No net or cell is found by
a typed coordinate.

8 Review of release 2.0
=======================

The seventh review, by one reviewer who had no part in release 2.0, read
the recovery plan and the clock tree with its SRAM port gates
(specification, sections 14 and 21), the records B1 and N1, the RTL
changes against ``release/1.3`` and the changes to ``flow/cts.tcl``,
``flow/clock_trunk.tcl``, ``flow/spare_place.tcl`` and the levels' stage
settings. It worked six cases through trial N5: the workload's activity
and its annotation against R8, each kind of clock gate in scan shift and
memory BIST, hold at the fast corner after the clock scheduling, the top's
trunk against the partition's insertion, the power hot spots, and the top's
pins and outline. It read N5's layouts, netlists, flow logs and reports,
its sign-off runs of timing and power, its flat timing, and the same
material of R8 and N3. It timed N5's routed databases with the router's
timer, traced the clock and scan enable of every clock gate and scan flop
in both final netlists, compared the activity files and the DEF pins with
R8's, and summed the power by instance over 10 um tiles. It ran no layout,
synthesis, sign-off, bench, scan shift or IR run, so no IR drop of release
2.0 was measured. Its cases are listed below.

.. list-table:: Review of release 2.0
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The workload drives every SRAM enable exactly as in R8, with the
       same toggles and duty at each ``ren_in`` and ``wen_in``, so lever L6
       saves the idle cycles of the run, which the run-time view no longer
       charges. The partition's ports are enabled in 13 to 37% of the run,
       and each request buffer's ``ren_in`` and ``wen_in`` change twice in
       the run's 4,131 cycles and are high for about 2,300 of them. The
       SRAMs fall from 15.67 to 4.44 mW a partition and from 26.15 to
       15.66 mW at the top, and the unit comes to 89.60 mW (45.11 mW of
       top cells and 4 x 11.12 mW). Sections 10 and 13 count each SRAM at
       3 mW in the power-virus analysis, as a macro with both ports active
       in every cycle. On that basis N5 draws 144.99 mW, 0.66 mW below N3
       and within 0.01 mW of the 145 mW target. The IR check reads the same
       activity, so it would judge the grid at 89.6 mW instead of 145.0 mW.
     - High
     - L6 is taken out of the RTL and the flow, since with each SRAM at
       3 mW it saves nothing. Section 21.2 records it as dropped, with
       N5's figure on that basis.
     - Sign-off power and IR of both levels in the release run R9, each
       SRAM at 3 mW with both ports clocked every cycle
   * - H2
     - The top's sign-off reads +23.9 ps of setup at the slow corner from
       ``ahb_hready`` to ``u_regs.capture_word[7]$_DFFE_PP_/D``, and +24.3
       ps to ``capture_word[10]``, below release 2.0's +25 ps. The flow's
       final report reads +41.1 ps on the same path, and the ECO found
       +41.2 ps as the top's worst and repaired no setup, because
       ``flow/eco.tcl`` and ``flow/finish.tcl`` read the constraints
       before the SPEF. The port budgets then count from
       ``g_plane[0].u_req_xbar.credit_count[0]``, which the extracted tree
       clocks at 433.3 ps against the registers' mean of 448.6 ps. With the
       constraints read again after the SPEF, the same database takes a
       register at 449.1 ps and its worst setup falls to +25.3 ps. The
       top's sign-off times the partitions by their views, so the gap does
       not come from flat timing counting the partitions' registers.
     - Medium
     - In release 2.0, ``flow/eco.tcl`` reads the constraints again after
       each extraction, so that the ECO counts the port budgets from the
       register that sign-off takes, and the top's ECO keeps 30 ps of
       setup. The final report of ``flow/finish.tcl`` still reads the
       constraints before the wires, so its port paths are not sign-off's
       figures.
     - The top's sign-off setup in the release run R9
   * - H3
     - Two statements on the port gates do not hold for N5. The shift
       constraints say that ``scan_en`` holds every clock gate open, but
       the 56 port gates have SE on a tie cell and clock their SRAM in
       shift whenever the shifted enable is high. Section 14 says that the
       partition lifts its SRAM pins to within 10 ps of the registers'
       mean, which holds only at the tree stage. Routed,
       ``u_remap.u_bank3`` ``rclk`` arrives at 217.1 ps and
       ``u_remap.u_bank1`` ``rclk`` at 219.2 ps against a mean of 231.5
       ps, 14.4 and 12.3 ps early.
     - Low
     - Both statements went with the port gates (H1): every clock gate
       takes ``scan_en`` again, and section 14 no longer has the 10 ps
       band.
     - Sign-off ``structure`` and the netlist checks in R9

The review found the rest of the cases sound in N5. The bench, the workload
and the way activity is produced are those of R8, whose activity folders
differ from N5's only in paths, the clock toggles as in R8, and the
activity annotates 100% of the partition's 89,665 pins and of the top's
224,604. Every scan flop on ``clk`` (4,654 in each partition and 12,944 at
the top) reaches it through buffers and clock gates whose SE is
``scan_en``, and no gate with SE tied low clocks a register. The BIST's
reads and writes reach each macro through its port gate, whose enable is
timed in the mbist mode with +169.9 ps in the partition and +131.6 ps at
the top. At the fast corner the worst hold is +11.8 ps in the partition,
+13.2 ps at the top and +12.2 ps flat, all on scan links, with +14.4 ps or
more into the SRAMs and +110.6 ps or more at the port gates' enables. The
trunk's 108 delay cells put the partition taps at 441.3 to 449.2 ps. The
partition's tree averages 231.5 ps against the 226 ps that the taps assume,
which leaves the partitions' register means at 442.3 to 451.2 ps beside
the top's 448.6 ps and a flat clock of 424.5 to 485.4 ps with 60.9 ps of
skew. The top's outline and its 1,811 pins, with their layers, places and
order, and the partition's outline and 578 pins equal release 1.3's. The
power hot spots stay on the top's request buffer clusters at 63% of R8's
peak density and move in the partition from the free-tag FIFO to the upper
remap banks, but with no IR run their drop is not known.

After the review the port gates were taken out (H1), so the release build
of R9 has the clock gates of trial N3 alone. Its pins and outline are
compared with release 1.3's by ``make check-top-pins``, one of ``make
signoff``'s scripts.
