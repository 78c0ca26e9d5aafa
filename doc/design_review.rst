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
the same kind, of the revised plan, found five more cases.

Severity is high where a case loses or misdelivers traffic, stops the unit
or a bus, or misses a target by far. It is medium where a case costs some
throughput, margin or the accuracy of a figure, or leaves software with a
wrong result. The lesser findings are rated low. Section numbers in the tables refer to the Heimaey-CIDR
specification. The last column names the bench run (by its ``+test=``
name), the protocol model or the flow run recorded under ``runs/`` that
shows each fix.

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
     - ``workload`` with random host turnaround, and ``contention`` (not
       yet built)
   * - R2
     - Releases into both halves every cycle fill both halves' single push
       words in one cycle, and the free-tag SRAM has one write port. One
       word waits, the next release of that half finds no room, its tag is
       lost, and the pool shrinks until the lane stops.
     - High
     - Two push and two pop staging words for each half, with the SRAM's
       write and read ports serving the halves on alternate cycles (5.3).
     - Murphi model ``cidr_pipeline.m``, and the bench assertion that each
       half's free, outstanding and in-flight tags add up to its tag count
       (not yet built)
   * - R3
     - Host responses are steered to lanes regardless of the tag's half.
       Two responses of one half in a cycle leave the other half idle, and
       random halves cap responses at 1.8 a cycle.
     - Medium
     - A host returns each response on the lane of its tag's half. A
       response on the other lane is dropped, counted and reported (5.2).
     - ``workload``, and ``errors`` with a response on the wrong lane (not
       yet built)
   * - R4
     - A freed tag cannot be issued until its word of eight is full,
       written and read back. Near the round-trip limit a half issues only
       0.97 to 0.99 tags a cycle.
     - Medium
     - Pops come straight from push staging when the half's SRAM queue and
       pop staging are empty, and the free list is counted in the tag
       lifetime (5.3, 7.2).
     - ``exhaustion`` at the stated limit (not yet built)
   * - R5
     - Each device lane is pinned to one tag half. Two devices that send
       all their host-0 requests on lane 0 offer two a cycle to a half that
       takes one.
     - Medium
     - A device port sends each request on either lane that holds a credit
       for the request's host, so a full region moves its traffic to the
       other lane (2.1).
     - ``random``, with device models that prefer lane 0 until its credits
       run out (not yet built)
   * - R6
     - A device holding 20 credits for a region keeps them through a reset
       of the unit alone and then receives 32 more. Its 33rd write into the
       32-entry region overwrites an entry not yet read.
     - High
     - ``dev{d}_credit_clear``, high from reset until the port's first new
       credit, during which the device port clears its credits (8.1, 8.3).
     - ``reset`` in mid-traffic, with device models that keep their credits
       unless cleared (not yet built)
   * - R7
     - A double-bit error frees tag 17 in the cycle in which a release
       brings tag 7 into the same half. One push a cycle loses one of them.
     - High
     - Push staging takes two tags a cycle in each half, the release first
       (5.3).
     - ``errors``, injecting a double-bit error while the half takes a
       release every cycle, with the tag-count assertion (not yet built)
   * - R8
     - Tag 5 arrives on both host lanes in one cycle, or on one lane in two
       consecutive cycles while test and clear sit in different stages. It
       is delivered twice, released twice and later issued to two requests
       at once.
     - High
     - One host lane for each half, and each half tests and clears the
       outstanding bit in one stage (5.2, 5.5).
     - ``errors``, with one tag on both lanes in a cycle and on one lane in
       consecutive cycles (not yet built)
   * - R9
     - After BIST the free list and remap words hold zeros, which form a
       valid SEC-DED codeword. Tag 0 is issued again and again, and
       responses go to device 0 with CQID 0 and no error.
     - High
     - A sticky flag, set when the BIST enable rises and cleared only by
       ``rst_n``, keeps the host and device ports closed (8.5).
     - ``bist``, which tries traffic after BIST, sees it refused and passes
       traffic after a reset (not yet built), and Murphi model
       ``cidr_messages.m`` (not yet run)
   * - R10
     - About 200 tags are at the hosts when ``rst_n`` pulses. Tag 40 is
       issued again about 72 cycles after the reset, and the old response
       for tag 40, arriving at cycle 90, is restored from the new entry.
     - High
     - A drain window of 1024 cycles after reset, against a host turnaround
       of at most 1000 cycles, in which no credit is returned and all
       host responses are dropped and counted (8.2).
     - ``reset``, with host models that keep answering across the reset
       (not yet built)
   * - R11
     - Only M2, M4 and M6 run east to west, and upright SRAMs block M1 to
       M4 over 33.6 um of the strip's 40 um. About 1,130 wires would cross
       an SRAM pair that leaves about 640 usable tracks.
     - High
     - The buffer SRAMs stand in two clusters at the strip's ends, and the
       macro-free middle carries the crossbars (11.4, 12).
     - First top floorplan and global route, with the congestion map and
       overflow recorded in ``runs/`` (not yet run)
   * - R12
     - At the die's 2.6 W/mm2, one feed point a bump scales the kit's 2.7%
       at 1.6 W/mm2 to about 4.4%, and feed points spread over each pad to
       about 2.1%. Both exceed the top's share, which was first 1.8%.
     - High
     - Feed points spread over each bump's pad, wider M8 and M9 straps
       first and M7 straps only at hot spots, and the split moved to 1.9%
       at the top and 0.5% in each partition, 2.4% in all (13).
     - First full sign-off of each level with the power-virus activity, and
       the hot-spot record (not yet run)
   * - R13
     - The kit's SRAM view charges 1.345 pJ for each edge of each of its two
       clocks, about 6 mW an SRAM at 1.125 GHz, so 28 SRAMs count 169 mW
       instead of 84.
     - Medium
     - A committed script writes a run-time copy of the view with the
       clock-pin energies scaled to 3 mW, and the sign-off configuration
       names it with its reason (10).
     - Power report of each level, showing each SRAM at 3 mW (not yet run)
   * - R14
     - A host turnaround of 250 cycles at the pins gives a tag lifetime of
       about 263 cycles and 1.95 requests a cycle at 512 tags.
     - High as first written
     - The requirement's round trip is the tag lifetime. The specification
       states the turnaround at the pins that it leaves, about 242 cycles
       at 512 tags and 370 at 768, and excludes 256 tags (7.2, 9).
     - ``exhaustion`` at the stated limit (not yet built)
   * - R15
     - With 330 ps to the partitions, 220 ps inside them and their
       tolerances, the latest partition flop sits at 577 ps, 606 ps after
       the 5% late derate. Top registers within 40 ps of the partitions
       reach 617 ps and 135 ps of skew.
     - Medium
     - All sinks are budgeted into one window of 492 to 548 ps, at most
       575 ps derated, with about 55 ps of skew (14).
     - Project script for flat insertion and skew, after the first clock
       trees (not yet built)
   * - L1
     - TRST must act asynchronously under IEEE 1149.1, and the BIST status
       crossing to ``tck`` must be qualified by a synchronized done flag.
     - Low
     - TAP flops with an asynchronous reset and a scan multiplexer, and the
       status captured from held data under a synchronized done (4, 8.6).
     - ``trst`` with ``tck`` stopped (not yet built), and the sign-off
       crossing check (not yet run)
   * - L2
     - A write that draws WritePull and GO separately has two responses for
       one tag, and only the final one may release it.
     - Low
     - WritePull is non-final and carries ``final`` = 0 through the
       crossbar (2.3).
     - ``nonfinal`` (not yet built)
   * - L3
     - The 32 initial credits and the returns of entries read out can fall
       on one region in the same cycle.
     - Low
     - A pending-credit counter for each region, giving one credit pulse a
       cycle (6.1).
     - ``reset``, with traffic in the first cycle after the first credit
       (not yet built)
   * - L4
     - The SRAM's Liberty view is in ns and pF, and a tool that reads it
       first takes those units for all libraries.
     - Low
     - A standard-cell Liberty is read first wherever units matter (10).
     - No test of its own. All synthesis and timing runs read the
       libraries in that order (not yet run)
   * - L5
     - 1,024 tags need 148 free-tag FIFO words, more than the 128 of one
       SRAM.
     - Low
     - 1,024 tags are excluded, 512 are planned and 768 allowed (9).
     - None needed, a sizing fact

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
     - ``contention``, with all four devices stalled and resumed together
       (not yet built)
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
     - ``nonfinal``, injecting a double-bit error into the entry of a
       WritePull (not yet built)
   * - S3
     - After a reset the cache ID maps are invalid. With credits returned
       as soon as the drain window ended, devices sent at once, and all
       requests were dropped as unmapped, with an event each, until software
       had loaded the maps.
     - Medium
     - ``CTRL.TRAFFIC_EN`` resets to 0, and credits start only when the
       window has ended and software has set it after loading the maps
       (8.3).
     - ``reset``, which loads the maps in the window and checks that no
       credit comes before ``TRAFFIC_EN`` (not yet built)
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
     - ``bist``, with AHB-Lite reads of ``STATUS`` and ``BIST_FAIL`` during
       and after the run (not yet built)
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
     - ``reset``, with AHB-Lite accesses during the reset and in the first
       cycle after it (not yet built)
