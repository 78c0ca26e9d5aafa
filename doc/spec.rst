.. ============================================================================
.. spec.rst  Specification, floorplan and clocking of the unit
.. ============================================================================

==========================
Heimaey-CIDR specification
==========================

1 Design
========

Heimaey-CIDR is the cache-ID virtualization and tag-remap unit of a
four-host CXL switch. It lets four hosts share four CXL.cache accelerators.
A device sends device-to-host (D2H) requests that carry its command
queue ID (CQID) and cache ID. The unit gives each request a tag of the host
it addresses and a cache ID local to that host, and keeps the originals in
a remap table. The host-to-device (H2D) response carries the tag back, and
the unit restores the device's CQID and cache ID before the response leaves
on the device's port. A tag is used again only after the response that ends
its life has left the unit.

The unit is built in the ASAP7 kit and runs at 1.125 GHz. What is seen at
its ports and registers is given in the Heimaey-CIDR interface
specification. The main figures are listed below. Each measured figure
names the run that gave it: a bench run by its ``+test=`` name, or a flow
run by its identifier in the Flow runs table (Flow runs, section 1). The
kit's SRAM view is typical only, so every timing, power and IR figure that
rests on it is marked as an estimate.

.. table:: Main figures

   ==============================  ============================================  ==========================
   Item                            Value                                         Source
   ==============================  ============================================  ==========================
   Kit                             ASAP7, signal layers M1 to M7
   Clock                           1.125 GHz (889 ps)
   Ports                           4 host and 4 device ports, 2 lanes each way
   Throughput, each host           2 requests and 2 responses a cycle, 2.000     ``workload``
                                   requests measured with each partition lane
                                   fed by one device lane
   H2D latency                     6 cycles (limit 8)                            ``latency``
   Tags per host                   768                                           section 9
   Cells                           16,712 a partition, 39,004 in the top         synthesis at 768 tags
   SRAMs                           28 of 128 words x 64 bits
   Die                             334.64 x 183.87 um, 0.0615 mm2, 1.82:1        wide outline (section 11.2)
   Power virus (estimate)          176.7 mW over the workload's measuring        R10, section 13
                                   window, 150 mW planned
   ==============================  ============================================  ==========================

2 Data flow
===========

2.1 D2H requests
----------------

A device port sends each request on either of its two request lanes that
holds a credit for the request's host. The top registers the request and
writes it into that lane's buffer, an SRAM split into four host regions of
32 entries, at the write pointer of the host's region. The request crossbar
of the lane's plane reads the entry and carries it to the same lane of the
host's partition. The region's credit goes back to the device when the
entry is read.

The partition looks up the host-local cache ID for the request's device and
cache ID, takes the oldest free tag of the lane's half, writes the original
CQID, device, cache ID and opcode into the tag's remap entry and marks the
tag outstanding. The header leaves on the host port of the same lane with
the tag in its CQID field and the local ID in its cache ID field.

2.2 H2D responses
-----------------

A host returns each response on the response lane of its tag's half. The
partition checks the lane and the tag's outstanding bit, reads and corrects
the remap entry, and restores the device's CQID and cache ID. The response
crosses the response crossbar of its plane and leaves on the same-numbered
response lane of the request's device. When the device takes a final
response, the top sends its tag back to the partition as a release, and
the tag joins the half's free list.

2.3 Final responses
-------------------

A final response ends its tag's life. The unit decodes only the opcode
field of the response to tell final from non-final. The opcodes of the
CXL.cache H2D response channel are listed below. WritePull and
Fast_GO_WritePull are the non-final opcodes, since each is followed by a
second response for the same command (GO, or ExtCmp). A code that is not
listed is treated as final, so that an unknown code cannot keep a tag
outstanding.

.. table:: H2D response opcodes

   ======  ====================  =====  =============================================
   Code    Name                  Final  Use
   ======  ====================  =====  =============================================
   0001    WritePull             no     write data requested, GO follows separately
   0100    GO                    yes    global observation
   0101    GO_WritePull          yes    GO and write data request together
   0110    ExtCmp                yes    completion seen system-wide, after a fast GO
   1000    GO_WritePull_Drop     yes    as GO_WritePull, the host drops the data
   1101    Fast_GO_WritePull     no     local GO and write data request, ExtCmp follows
   1111    GO_ERR_WritePull      yes    GO with an error, data requested
   other   reserved              yes
   ======  ====================  =====  =============================================

A final response clears the outstanding bit, and its tag is released once
the device has taken it. A non-final response is restored and delivered
with ``final`` = 0 through the crossbar, so its delivery releases nothing.

3 Levels and instances
======================

The unit has two levels, each hardened and signed off on its own. Their
names are fixed because the sign-off limits are kept under them.

.. table:: Levels

   ==========  =============  ======  ==============================  =======  ======  ========
   Level       Module         Copies  Instances                       Cells    SRAMs   Signal
                                                                                       layers
   ==========  =============  ======  ==============================  =======  ======  ========
   Top         ``cidr``       1                                       39,004   8       M1 to M7
   Partition   ``cidr_host``  4       ``u_host0`` to ``u_host3``      16,712   5 each  M1 to M6
   ==========  =============  ======  ==============================  =======  ======  ========

The cell counts are those of synthesis at 768 tags, SRAMs and the top's four
partition instances included (section 11). Partition ``u_host{h}`` serves
host ``h``. M8 and M9 carry power only. The
units of each level and the zone of the floorplan that holds them are
listed below.

.. table:: Units

   =========  =================================  ==========================================
   Level      Unit                               Zone
   =========  =================================  ==========================================
   Top        Device ingress, 8 lanes            strip, two clusters at its ends
   Top        Request crossbar, 2 planes         strip, middle
   Top        Response crossbar, 2 planes        strip, middle
   Top        Release merge                      strip, middle
   Top        AHB-Lite slave, global registers   west zone
   Top        Memory BIST engine                 west zone
   Top        TAP                                west zone
   Top        Clock and reset entry              west zone
   Partition  Request input queues, 2            south edge
   Partition  Cache ID map                       centre
   Partition  Free-tag FIFO                      below the remap banks, near the request input
   Partition  Remap table, 4 banks               west (half 0) and east (half 1) edges
   Partition  Outstanding bitmap                 centre
   Partition  Response path and wait queues      centre, from the north edge southward
   Partition  Registers and BIST collars         placed freely
   =========  =================================  ==========================================

The SRAMs are all the kit's two-port register file
``fakeregfile_128x64``, each behind the wrapper ``cidr_sram_128x64`` and
its BIST collar ``cidr_bist_collar`` in the same level. Clock gates are
``cidr_clock_gate``, the reset enters through ``cidr_reset_sync`` and
single-bit crossings use ``cidr_sync``.

4 Clocks and modes
==================

Two clocks enter the unit on the west edge. The core and the fabric share
``clk``. The clocks and the modes in which each is timed are listed below.

.. table:: Clocks

   =======  ======  =========  ===========  ===============================================
   Clock    Port    Period     Modes        Timing
   =======  ======  =========  ===========  ===============================================
   clk      clk     889 ps     func, mbist  setup at SS 0.63 V 100 C with 5% OCV, hold at
                                            SS and at FF 0.77 V 0 C
   clk      clk     10 ns      shift        scan shift at 100 MHz
   tck      tck     40 ns      all          TAP at 25 MHz, asynchronous to clk
   =======  ======  =========  ===========  ===============================================

Uncertainty is 27 ps for setup and 8 ps for hold on all clocks. The
constraints are written in ps and fF, the units of the kit's standard-cell
Liberty. ``clk`` and ``tck`` are asynchronous clock groups. Two signals
cross between them: the BIST run bit, from ``tck`` to ``clk`` through a
two-flop synchronizer, and the BIST status, from ``clk`` to ``tck`` as held
data qualified by a synchronized copy of the engine's done flag.

Three timing modes are signed off. Their case analysis is given below.

.. table:: Modes

   ======  ======  =======  =========  ===========  ========================================
   Mode    clk     scan_en  test_mode  BIST enable  Paths timed
   ======  ======  =======  =========  ===========  ========================================
   func    889 ps  0        0          0            functional paths and port budgets
   shift   10 ns   1        1          free         scan chains, ``scan_in`` to ``scan_out``
   mbist   889 ps  0        0          1            BIST engine, command broadcast, collars,
                                                    SRAMs and compare
   ======  ======  =======  =========  ===========  ========================================

The BIST enable is the ``bist_en`` port of each partition and a register
output in the top. The case analysis has these reasons:

- ``scan_en`` and ``test_mode`` are 0 in ``func`` and ``mbist`` because the
  chip's test controller holds them low outside scan test.
- The BIST enable is 0 in ``func`` because a BIST run and traffic never
  overlap. The sticky BIST flag closes the host and device ports from the
  start of a run until ``rst_n``, and the SRAM paths through the collar
  multiplexers are timed in ``mbist``.
- The BIST enable is 1 in ``mbist`` because the engine holds it high for a
  whole run, so the collar multiplexers do not switch within a run. The
  case is set on the top's register output, and on ``bist_en`` when a
  partition is timed alone.
- The BIST enable is left free in ``shift``. No shift path depends on it,
  and at 10 ns the paths through the collars meet timing either way.
- ``test_mode`` is 1 in ``shift`` to hold off the asynchronous reset of the
  TAP's flops, so that they shift as scan flops.

5 Partition pipeline
====================

5.1 Request path
----------------

Each request lane ``l`` of a partition owns half ``l`` of the tags. At 768
tags, tag bit 9 is the half and bits [8:0] are the index, 0 to 383. A half
issues at most one tag a cycle and writes only into its two banks (section
5.4), so the two halves share no bank. The stages as built are listed
below.

.. table:: Request path, without stalls

   =====  ========================================================================
   Cycle  Stage
   =====  ========================================================================
   0      request from the crossbar taken into the lookup register, or into the
          lane's 8-entry input queue when the queue holds older requests or the
          lookup stage is stalled
   1      credit pulse on ``xreq{l}_credit``, cache ID map lookup, remap entry
          encoded, local ID and codeword registered
   2      tag popped from the half (tag issue), outstanding bit set, remap entry
          written into its bank, header stamped into the host output register
   3      request valid at the host pins
   =====  ========================================================================

The credit pulse leaves when the request enters the lookup stage, from the
queue or straight from the crossbar. The remap write ends in cycle 2,
before the request reaches the host, so a response cannot read an entry
older than its request. A request with no matching local ID is dropped in
cycle 1, before a tag is popped. A host that holds its ready low stops the
output register and a skid register behind it. The stall then reaches the
lookup stage and the input queue, and the top stops sending when its eight
credits for the lane are spent.

5.2 Response path
-----------------

Host response lane ``l`` serves half ``l`` alone. The partition's stages
are cycles 0 to 3 of the H2D latency table in section 7.3. In cycle 1 the
tag's range and lane are checked and its outstanding bit is read. A tag
whose CQID field has a bit set above bit 9, or whose index is 384 or more,
is dropped as spurious. A tag of the other half is dropped as arriving on
the wrong lane. A final response tests and clears the bit in that one
stage, so a duplicate in the next cycle finds it clear. A non-final
response tests the bit and leaves it set. A response whose tag is not
outstanding is dropped as spurious. Each of these drops is counted and
raises a protocol event in cycle 3.

In cycle 2 the bank is read. In cycle 3 the (29,23) SEC-DED code is checked
and the original CQID and cache ID are put back. A single-bit error is
corrected and the response goes on. A double-bit error drops the response.
Both are counted and raise an event in cycle 5, when a double-bit error is
also written to ``DED_LOGl``. If the response was final, its outstanding
bit is already clear and its tag is pushed to the free list inside the
partition at once. If it was a
WritePull, the tag stays outstanding until its final response arrives.

A drop or correction is counted, and its ``err_event`` pulse raised, two
cycles after the stage that decides it, because the response path registers
its flags and the register block registers them again. The cycles above
count from the host pins, as in the H2D latency table. An unmapped
request's event likewise comes two cycles after its lookup stage. With the
relations of interface section 4.5, ``irq`` rises 6 cycles after a
protocol drop's response is at the host pins and 8 cycles after a SEC or
DED one.

Also in cycle 3 the restored response goes to the ``xrsp`` output register
if its device holds a credit and no waiting response can be sent in that
cycle, and otherwise into the lane's wait queue of eight entries. In each
cycle the oldest waiting response whose device holds a credit is sent
first, so the responses of one device keep their order while a stalled
device does not hold up the others. The partition holds four credits for each device on
each lane. The host response ready is a register. It falls when the
responses in the wait queue and in cycles 0 to 3, with those the ready can
still take, could fill the queue. With every device of a lane stalled, the
lane takes 28 responses before its ready falls (``contention``). Twenty
stand in the top, one in each device output register and four on the
credits of each device (section 6.3), and eight in the wait queue.

5.3 Free-tag FIFO
-----------------

One SRAM holds the free queues of both halves. At 768 tags a word holds
seven 9-bit indices in bits [62:0], and bit 63 is unused. A half needs
384 / 7 = 55 words: half 0 uses words 0 to 54, half 1 words 55 to 109, and
words 110 to 127 are unused. The write port serves half 0 on even cycles
and half 1 on odd cycles, and so does the read port. Word addresses follow
the queue positions, so every word is aligned to seven tags.

Each half has two words of push staging (the tail word being filled and a
write register that holds a full word until its slot) and two of pop
staging (the head word and a prefetched word). A half pushes at most two
tags a cycle (a release and a tag freed by a double-bit error, the release
first), so a full word follows the previous one by three cycles at the
least, and the write register empties at the half's next write slot, within
two cycles. A full word therefore always finds the write register free, and
no tag waits for a free word. A half pops at most one tag a cycle, so a pop
word lasts seven cycles, against a read slot every second cycle.

A full word that is next in line goes straight from push staging into pop
staging and skips the SRAM. When the half's queue in the SRAM, its write
register and its pop staging are all empty and no read is in flight, pops
are taken straight from the tail word. A released tag reaches the
partition's release input, is pushed into the tail word in the next
cycle and can be issued again in the cycle after that.

After reset a fresh-tag counter issues never-used tags in ascending order
before any freed tag, so the SRAM needs no initialization. A popped tag is
always the oldest free tag of its half. Each half keeps its count of free
tags for ``FREE0`` and ``FREE1``.

5.4 Remap table
---------------

The remap table is four banks, one SRAM each. An entry holds 23 bits of
data, protected by 6 check bits, 29 bits in all.

.. table:: Remap entry

   ================  =====
   Field             Bits
   ================  =====
   Original CQID     12
   Device            2
   Device cache ID   4
   Opcode            5
   Check bits        6
   ================  =====

At 768 tags two entries share a word, in bits [28:0] and [60:32]. The bank
is numbered by tag bits [9:8], the word by tag bits [7:1], and tag bit 0
selects the entry in the word. Half 0 uses banks 0 and 1 and half 1 banks 2
and 3. The lower bank of a half holds indices 0 to 255 in all 128 words,
and the upper bank indices 256 to 383 in words 0 to 63. The write mask
leaves the other entry of the word and the unused bits unwritten. Each bank
takes at most one write (from the request path of its half) and one read
(from the response path of its half) a cycle. A tag is not written again
while it is outstanding, so a response always reads the entry of its
request. The error-injection registers flip the chosen bits of the next
write of an armed half.

5.5 Outstanding bitmap
----------------------

The bitmap holds one register bit a tag, 384 a half. The request path sets
a bit at tag issue and the response path of the same half tests and clears
it. A tag cannot be issued and cleared in the same cycle, because a tag
that is outstanding is not in the free list. Each half keeps its count of
outstanding tags for ``OUTSTANDING0`` and ``OUTSTANDING1``.

6 Top pipeline
==============

6.1 Device ingress
------------------

Each of the eight device lanes registers its request and writes it into its
buffer SRAM at the write pointer of the region named by the host select
field. The SRAM holds four regions of 32 entries. A request that finds its
region full, or that arrives while ``dev{d}_credit_clear`` is high or the
ports are closed after BIST, is dropped and counted. Each region has a
pending-credit counter that takes both the 32 initial credits and the
returns of entries read out, and gives at most one credit pulse a cycle.

6.2 Request crossbar
--------------------

The request crossbar has two independent 4 by 4 planes. Plane ``l`` joins
request lane ``l`` of all four device ports to request lane ``l`` of all
four partitions. In each cycle each device lane reads one entry from one of
its regions, and each partition lane takes one request if the top holds a
credit for it. The four regions of a device lane act as its virtual output
queues. Each partition lane that holds a credit offers its slot round-robin
to the device lanes with an entry waiting for it, and each device lane
takes the offer of its oldest region. An entry written into the SRAM in
cycle t can be granted in cycle t + 2.

The stages from the grant are listed below.

.. table:: Request crossbar, without stalls

   =====  ========================================================================
   Cycle  Stage
   =====  ========================================================================
   0      grant, partition credit spent, SRAM read address registered
   1      buffer SRAM read
   2      read data registered in the device lane
   3      strip register at the partition lane
   4      request at the partition (cycle 0 of section 5.1)
   =====  ========================================================================

The top holds eight credits for each partition lane. A credit returned by
the partition's pulse is usable in the cycle after the pulse, and the loop
from one grant to the next on the same credit closes in seven cycles at
most, within the eight credits, so a partition lane can take one request
every cycle. The ``workload`` run, which feeds each partition lane from one
device lane, stamps 2.000 requests a cycle in every partition, and the
``random`` run 2.000 in host 0 with two devices that prefer lane 0.

6.3 Response crossbar
---------------------

The response crossbar has two planes. Plane ``l`` joins response lane
``l`` of all four partitions to response lane ``l`` of all four devices.
Each partition lane has a virtual output queue of four entries for each
device, entered through the top's strip register, so a response waiting
for a busy device does not block one for an idle device while credits
remain. Each device lane grants one source a cycle, round-robin, into its
output register. A skid register beside the output register takes the
granted response while the device holds its ready low, and no new grant is
made while the skid register is full, so the device's ready reaches only
the load enables of these two registers. An entry goes straight from the
strip register to the device lane when its queue is empty and the lane
grants it.

A credit returns to the partition on ``xrsp{l}_credit[d]`` when its
response enters the device output register. A partition therefore has at
most five responses for one device lane in the top: four in the queue,
strip and skid registers, and one in the output register. The release queue
depth of section 6.4 rests on this.

The loop of one credit, counted on the RTL with the cycles of section 7.3,
is four cycles. The credit is spent when the response enters the ``xrsp``
register at the end of cycle 3. The response passes the strip register in
cycle 4 and enters the device output register at the end of cycle 5. The
pulse is at the partition in cycle 6 and is registered there; the
registered pulse counts as an available credit in cycle 7, in the same
cycle in which it is added to the counter, so the credit can be spent
again in cycle 7. With four credits and a loop of four cycles, one
partition lane sends to a single device one response a cycle, as it does
to two or more devices.

6.4 Release merge
-----------------

A response leaves the unit when its device takes it. If it is final, its
tag is pushed into the release queue of its partition and half. There are
eight queues, one for each partition and half. Each takes up to four pushes
a cycle (one from each device lane of the plane) and sends one release a
cycle on ``rel{l}``, which the partition always accepts. A queue is four
columns of five entries. The pushes of one cycle go to consecutive columns
and the columns are read in the same rotation, so the queue is first in,
first out.

The release path is listed below, counted from the cycle in which the
device takes the response.

.. table:: Release path

   =====  ======  ===========================================================
   Cycle  Level   Stage
   =====  ======  ===========================================================
   0      Top     final response taken at the device pins
   1      Top     device ready and final flag registered beside the queue,
                  tag pushed
   2      Top     queue gives its head into the head register beside it
   3      Top     head carried to the release register at the partition
   4      Host    release at the partition, registered by the free-tag FIFO
   5      Host    tag pushed into the tail word of its half
   6      Host    tag can be issued again
   =====  ======  ===========================================================

A queue holds 20 entries and cannot overflow. Consider a cycle in which
a queue is empty. The responses of that partition and half that a device
can take later sit either in their virtual output queues, at most 16 by the
four credits for each of four devices, or in the four device output
registers. From that cycle on, the partition adds at most one response a
cycle on the lane, and the queue sends one release in each cycle in which
it is not empty. Its occupancy therefore stays at or below the 20 responses
present at the start. A non-final response is taken by its device like any
other and pushes nothing.

7 Throughput and latency
========================

7.1 Line rate
-------------

Each partition takes two requests and two responses a cycle. Two 64-byte
lines a cycle at 1.125 GHz are 144 GB/s, above the 128 GB/s of a x16 link at
64 GT/s. The figures that the bench measures at 768 tags are listed below
with their limits.

.. table:: Performance figures

   ==============================================  =============  ======  ========  ==============
   Figure                                          Limit          Plan    Measured  Bench run
   ==============================================  =============  ======  ========  ==============
   Requests stamped a cycle, lowest partition      at least 2.0   2.0     2.000     ``workload``
   Requests a cycle at host turnaround 371         at least 2.0   2.0     2.000     ``exhaustion``
   H2D latency without contention, cycles          at most 8      6       6         ``latency``
   ==============================================  =============  ======  ========  ==============

The ``workload`` run drives every lane at full rate with the power-virus
headers and host turnarounds of 8 to 120 cycles, each partition lane fed by
one device lane. The ``exhaustion`` run sets every host turnaround to 371
cycles (``+turnaround=371``), so the halves run nearly out of tags. Host 0's half 0 held one free tag when it
was read in the measuring window.

7.2 Round trip
--------------

A tag's lifetime runs from the cycle it is issued to the first cycle in
which it can be issued again. Each half issues one tag a cycle and holds
``TAGS_PER_HOST``/2 tags, so a partition stamps two requests a cycle while
the lifetime stays at or below ``TAGS_PER_HOST``/2 cycles, which is 384 at
768 tags and 256 at 512. The requirement's round trip of 256 cycles at 512
tags is this lifetime.

The host turnaround is counted at the unit's pins, from the transfer of a
request on ``host{h}_req{l}`` to the transfer of its final response on
``host{h}_rsp{l}``. The lifetime is the host turnaround plus the unit's own
share, which the stages of sections 5 to 7.3 give as below. The plan
estimated 14 cycles.

.. table:: Unit's share of the tag lifetime

   =============================================  ======
   Part                                           Cycles
   =============================================  ======
   Tag issue to request at the host pins          1
   Response at the host pins to the device pins   6
   Device acceptance to release at the partition  4
   Release to the next issue of the tag           2
   Total                                          13
   =============================================  ======

The bench confirms the share. The ``exhaustion`` run holds 2.000 requests a
cycle up to a host turnaround of 384 - 13 = 371 cycles at 768 tags, and a
build at 512 tags holds it up to 256 - 13 = 243 cycles (``exhaustion`` with
``+turnaround=243``). At 768 tags the turnaround limit of 371 cycles also
covers a round trip of 256 cycles counted at the pins. The share holds
without contention. A device that delays taking a response adds its delay
to the lifetime.

7.3 H2D latency
---------------

The H2D latency is counted from the cycle a response is valid at the host
pins to the cycle it is valid at the device pins. Without contention it is
six cycles, against a limit of eight, as measured by the ``latency`` run on
45 responses of every host, lane and device.

.. table:: H2D latency without contention

   =====  ======  ===========================================================
   Cycle  Level   Stage
   =====  ======  ===========================================================
   0      Host    response valid at the host pins, captured by the input register
   1      Host    range and lane check, outstanding bit tested and cleared, bank
                  read address
   2      Host    bank read, data registered
   3      Host    SEC-DED correction, CQID and cache ID restored, ``xrsp`` output
                  register or wait queue
   4      Top     strip register
   5      Top     device lane grant, device output register
   6      Top     response valid at the device pins
   =====  ======  ===========================================================

8 Resets and traffic start
==========================

8.1 Reset of the clk domain
---------------------------

``rst_n`` resets the whole ``clk`` domain of both levels. It enters on the
west edge through a two-flop synchronizer, so both its assertion and its
release reach the registers on clock edges, and the clock must run while it
is asserted. Every register of the ``clk`` domain has a synchronous reset,
because the kit's scan flops have no asynchronous reset.

Behind the synchronizer the reset is distributed by two register stages.
One root register drives one register for each unit of the top (22 in all,
each placed by its loads) and one at each partition boundary, beside the
partition's reset pin. Every unit of the top and every partition therefore
enters and leaves reset in the same cycle. Inside a partition ``rst_n``
reaches about 4,600 flops through a buffer tree, so the partition's reset
input has a budget of 200 ps, and the top's boundary register may take only
its clock-to-output and a short wire (run P3).

The neighbours of the unit need not share its reset. A reset of the ``clk``
domain alone does the following to traffic in flight:

- Requests in the device buffers, the crossbars, the partitions and the
  host output registers are lost. Host and device request and response
  valids fall without a transfer.
- Responses in the partitions, the response crossbar and the device output
  registers are lost. Releases waiting in the release queues are lost with
  the free lists, which restart from the fresh-tag counters.
- The device ports hold credits that no longer match any free entry, so
  ``dev{d}_credit_clear`` rises and stays high until port ``d`` gets its
  first new credit.
- The hosts still owe responses to tags issued before the reset. The drain
  window of section 8.2 takes and drops them.
- The cache ID maps become invalid, and credits stay withheld until
  software enables traffic (section 8.3).
- An AHB-Lite transfer in progress is held and then ended with an error
  (section 8.4).
- A BIST run in progress stops, and the BIST fail and done flags are
  cleared.
- The TAP is untouched.

While ``rst_n`` is asserted no port accepts a transfer. Credits are
withheld, all valid and ready outputs are low and ``ahb_hreadyout`` is low.

8.2 Drain window
----------------

After reset the unit counts a drain window of ``DRAIN_CYCLES`` = 1024
cycles. In it each host response is taken, dropped and counted, with no
error event, so that a late response to a request from before the reset
cannot match a tag issued after it. A host must present each response
within ``MAX_TURNAROUND`` = 1000 cycles of taking its request.

Let the reset reach the host output registers in cycle A and leave them in
cycle B. The last request a host can have taken was taken by cycle A, so
all responses from before the reset are presented by cycle A + 1000. The
window ends no earlier than cycle B + 1024, which leaves at least
(B - A) + 24 cycles of margin. Responses held back by the low ready during
reset are taken one a cycle on each lane once the window opens. A lane has
at most 384 tags outstanding, each with at most one WritePull and one final
response, so the backlog takes at most 768 cycles, also inside the window.
Each partition counts the window from the release of its reset, and the
top's count, which gates the credits, starts in the same cycle. The top's
count therefore ends no earlier than the partitions' counts, so a response
to a request issued after the reset cannot arrive inside a window.

8.3 Credits and traffic enable
------------------------------

Credits start when the drain window has ended and ``CTRL.TRAFFIC_EN`` is 1.
``CTRL.TRAFFIC_EN`` resets to 0, so software loads the cache ID map of each
partition during or after the window and then sets it. Each region then
returns its 32 credits, one a cycle, through its pending-credit counter.
``dev{d}_credit_clear`` falls in the cycle in which the first credit pulse
of port ``d`` is driven, and the device port counts credits from that
pulse on. Software can read in ``STATUS`` whether the window has ended and
whether credits have started. ``CTRL.TRAFFIC_EN`` gates only the start of
credits, and clearing it later changes nothing until reset.

8.4 AHB-Lite in reset
---------------------

While ``rst_n`` is asserted ``ahb_hreadyout`` is low, so a transfer to the
unit waits rather than completes. The slave still samples an address phase
whenever ``ahb_hready`` is high, because its address-phase register has no
reset, and it keeps a transfer taken before or during reset. After reset it
ends such a transfer with a two-cycle ERROR response, and nothing is
written. A write caught by a reset is therefore not reported as done.
Because the synchronizer and the reset tree delay the release by a few
cycles, an access started in the first cycles after ``rst_n`` rises at the
pin also ends with ERROR.

8.5 BIST and reset
------------------

A BIST run overwrites all 28 SRAMs, so after it the free lists and remap
words hold March data. A sticky flag, set when the BIST enable rises and
cleared only by ``rst_n``, keeps the host and device ports closed as in
reset. No credits are returned, host request valids and host response
readies are low, and device response valids are low.
``dev{d}_credit_clear`` stays low, so a request sent on a credit held from
before the run is dropped and counted. From the start of a run until
``rst_n`` the partitions' events and counters are free. The AHB-Lite slave
and the BIST status stay usable during and after the run. Traffic resumes only
after a reset, and the results must be read before it, because ``rst_n``
clears the fail and done flags. The ``clk`` domain takes the TAP's run bit
as high when it leaves reset, so a run bit left at 1 across ``rst_n``
starts no second run.

8.6 Reset of the TAP alone
--------------------------

``trst_n`` resets the TAP controller and its data registers, asynchronously
as IEEE 1149.1 requires. The flops that it resets have an asynchronous
reset and a scan multiplexer in front, and ``test_mode`` holds the reset
off in scan test. A TAP reset alone leaves the ``clk`` domain, traffic and a
BIST run in progress untouched. Clearing the run bit starts nothing, and
the BIST status is captured again from the ``clk`` domain on the next
capture.

9 Design parameters
===================

``TAGS_PER_HOST`` is the parameter that moves the size most. It is set to
768. The values considered are compared below. The turnaround column
applies the unit's share of 12 cycles (section 7.2). It was measured at 512
and 768 tags and is derived for the other two.

.. table:: Tags per host

   ======  ========  =========  =============  ================  ============  ==============
   Tags    TAG_BITS  Tags a     Remap entries  FIFO tags a word  FIFO words a  Host
                     half       a word                           half (total)  turnaround
   ======  ========  =========  =============  ================  ============  ==============
   256     8         128        1              9 of 7 bits       15 (30)       up to 116
   512     9         256        1              8 of 8 bits       32 (64)       up to 243
   768     10        384        2              7 of 9 bits       55 (110)      up to 371
   1024    10        512        2              7 of 9 bits       74 (148)      up to 500
   ======  ========  =========  =============  ================  ============  ==============

The rule was to count the cells at the first synthesis and to take
whichever of 512 and 768 is nearer the planned 22,000 cells a partition.
Run P1 gave 15,436 cells at 512 tags and 16,940 at 768, SRAMs included, so
768 was taken. Both counts are well below the plan, so the planned sizes
are corrected in section 11, and no logic was added or cut to meet them.
768 tags fit the same macros, with two 29-bit remap entries packed in a
word and seven tags in a FIFO word. 256 is excluded because the throughput
target would then hold only for lifetimes up to 128 cycles, which fails
the round trip of 256 cycles. 1024 is excluded because its free queues
need 148 words, more than the 128 of the one FIFO SRAM.

The other sizes are fixed. They are listed below with their reasons.

.. table:: Fixed parameters

   ==================  =====  =========================================================
   Parameter           Value  Reason
   ==================  =====  =========================================================
   ``REGION_DEPTH``    32     four regions fill one 128-word buffer SRAM
   ``XREQ_CREDITS``    8      partition input queue depth, above the credit loop of
                              seven cycles
   ``XRSP_CREDITS``    4      virtual output queue depth, equal to the credit loop of
                              four cycles (section 6.3)
   ``RELEASE_DEPTH``   20     16 queue entries and 4 device output registers
   ``MAX_TURNAROUND``  1000   longest host turnaround allowed across a reset
   ``DRAIN_CYCLES``    1024   above ``MAX_TURNAROUND`` by 24 cycles
   ==================  =====  =========================================================

10 Memories
===========

The unit has 28 SRAMs, each a ``fakeregfile_128x64`` of 8.36 by 33.6 um
with all signal pins on its left 33.6 um edge on M4 and power pins on M4.
They are listed below.

.. table:: SRAMs

   ===============  =========  ======  ====================  ============  ======================
   Memory           Level      Copies  Contents              Orientation   Place
   ===============  =========  ======  ====================  ============  ======================
   Request buffer   Top        8       4 regions of 32       MY and R0     two clusters at the
                                       headers                             strip's ends
   Remap bank       Partition  16      256 entries (lower    MY west,      two columns of two
                                       bank of a half) or    R0 east
                                       128 (upper bank),
                                       two a word
   Free-tag FIFO    Partition  4       free queues of both   R0 or MY      below the banks
                                       halves, 110 of 128
                                       words
   ===============  =========  ======  ====================  ============  ======================

The kit's Liberty view of the SRAM is in ns and pF and typical only.
Sign-off derates it by 10% and reads a standard-cell Liberty first to set
the units. Timing, power and IR figures that rest on it are estimates.
Each SRAM counts 3 mW in the power-virus analysis. The kit's view
charges 1.345 pJ for each edge of each of its two clocks, about 6 mW at
1.125 GHz, so a committed script writes a run-time copy of the view with
0.667 pJ an edge, which gives 3 mW with both ports active in each cycle.

11 Sizes and margins
====================

The sizes below are those of the unit as built at 768 tags. Cell counts
come from synthesis, and areas and slacks from placement. Two builds are
cited: the flow runs P1 to T3 of the Flow runs table, all made at 512 tags
except the scratch build of P1 at 768, and the synthesis and placement of
both levels at 768 tags with the committed settings, made after run T3 with
the same make targets. The latter are called the 768-tag placement below
and have no identifier in the Flow runs table yet. Slacks at placement are
read with ideal clocks, and those of paths through an SRAM are estimates.

The cell counts of both levels are compared with the plan below. A count
includes the level's SRAMs, and the top's count its four partition
instances. The placed counts are standard cells alone, with tap cells and
repair buffers.

.. table:: Cells of each level

   ==========  ======  ==============  ==============  ===============  ===============
   Level       Plan    P1, 512 tags    P1, 768 tags    Synthesis,       Placed, 768
                                                       768 tags         tags
   ==========  ======  ==============  ==============  ===============  ===============
   Partition   22,000  15,436          16,940          16,712           19,397
   Top         18,000  37,956          not built       39,004           48,519
   ==========  ======  ==============  ==============  ===============  ===============

The committed design synthesizes to a little fewer cells at 768 tags than
the scratch build of P1. The partition is about a quarter below its plan.
The top is more than twice
its plan. The sign-off limits set the cells at twice the plan (44,000 a
partition, 36,000 at the top), and the size check allows synthesis 1.5
times that setting, so the top's ceiling is 54,000 cells and its 39,221
pass. Of the top's 12,901 registers, about 7,000 are the
response crossbar's queues of four entries for each source and device with
their strip, skid and output registers, and about 1,900 the release
queues. Both are built of flip-flops. The unit as a whole has about 105,800
cells, close to the plan's 106,000. These counts replace the plan's sizes.

11.1 Partition
--------------

The partition's floorplan is sized from its synthesized area at a starting
utilization of 54% and an aspect of 1:2. At 768 tags its cells and SRAMs
take 3,936 um2, 1,405 um2 of it the five SRAMs (5 x 8.36 x 33.6 um). The
core is 60.59 by 121.23 um (7,345 um2), which starts at 53.6%, and with
margins of 1.35 um the outline is 63.29 by 123.93 um. The placement figures
follow.

.. table:: Partition placement

   ===============================  ==============  ==============
   Figure                           P4, 512 tags    768 tags
   ===============================  ==============  ==============
   Outline (um)                     61.9 x 121.2    63.29 x 123.93
   Cells and SRAMs (um2)            4,243           4,439
   Utilization of the core          60.4%           60.4%
   Setup WNS (ps, estimate)         5.8             1.0
   Hold WNS before repair (ps)      -6.2            -3.4
   SLVT share                       not recorded    12.3%
   Overflow (tracks)                0               0
   ===============================  ==============  ==============

The remap banks stand 2.7 um below the north edge and the free-tag FIFO
8.1 um above the south edge, so the FIFO stays below the lower banks
(run P4). The hold slack is left to the clock tree stage.

11.2 Die
--------

The die is set by three figures: the partitions' row, the strip's height
and the outline's aspect. The partitions stand on a grid of 0.432 um, a
common multiple of the site width and the M5 pitch, so that their M5 pins
lie on the top's tracks, and the west zone and channels grow to that grid.
The core stands 1.35 um inside the die, as in the partition. The
dimensions are built up below.

.. table:: Die dimensions

   ===========  =======================================================  ======
   Direction    Parts                                                    um
   ===========  =======================================================  ======
   Width        1.35 + 48.33 (west zone) + 4 x 63.29 + 3 x 10.15 + 1.35  334.64
   Height       1.35 + 54 (strip) + 123.93 (partitions) + 3.24 (north    183.87
                band) + 1.35
   ===========  =======================================================  ======

The height follows from the strip (below) and the partitions, so the
aspect is set by the width alone. At 183.87 um an aspect of 1.8 needs a
width of at least 330.97 um, and the die-area goal of 62,000 um2 allows at
most 337.20 um (1.83:1). The west zone therefore grows to 48.33 um, which
gives 334.64 um, an aspect of 1.82:1 and 61,530 um2 (0.0615 mm2). An
outline of exactly 2:1 within the goal is about 352 x 176 um, with a strip
of 46.2 um at this margin (43.4 um at R3's 2.7 um). Both were tried
(section 11.5) and overflowed at the SRAM clusters, so the outline stands
at the high end of what the 54 um strip allows.

The north band above the partitions holds the buffers between the host
ports and the partitions' host pins (section 11.3), since no other row lies
near those ports. The channels between partitions are 10.15 um, below the
12 um limit. They carry only the top's power straps and are kept free of
cells.

The west zone holds the AHB-Lite slave, the TAP and the BIST engine in an
exclusive region of 20 x 24 um at the west edge, directly above the strip,
beside their pins. Their 1,049 cells (registers, port buffers and the logic
that only they read) take 160 um2, 33% of the region. The rest of the zone,
about 5,380 um2, is open to the strip's logic. The strip runs under the
west zone too, so the west SRAM cluster keeps its place under partition 0
with about 2,550 um2 of free rows beside it.

The strip is 54 um high. The plan set 40 um from the height of the upright
SRAMs, 33.6 um, with 6.4 um for rows above them. That strip overflowed in
global routing (run T1, section 11.4), because the top has more than twice
its planned cells. At 54 um about 17 um of strip remain above the SRAM
clusters. On R3's outline the top's own cells took about 7,940 um2 after
the 768-tag placement, about 46% of the strip and west zone left free of
SRAMs and channels, and the core was 75.9% full with the partitions and
SRAMs counted. On the wide outline (T54) they take about 8,120 um2, about
37% of that free area, and the core is 69.4% full. The top's placement
figures follow.

.. table:: Top placement

   =================================  =============  ===============  ===============
   Figure                             T3, 512 tags   768 tags         T54, wide
   =================================  =============  ===============  ===============
   Outline (um)                       307.9 x 180.6  313.09 x 183.33  334.64 x 183.87
   Cells, SRAMs and partitions (um2)  40,035         41,562           41,742
   Utilization of the core            75.5%          75.9%            69.4%
   Setup WNS (ps, estimate)           6.1            28.9             -85.3
   Hold WNS before repair (ps)        16.0           17.8             26.1
   SLVT share                         not recorded   4.1%             4.9%
   Overflow (tracks)                  118            205              444
   Congested routing cells            103            166              372
   =================================  =============  ===============  ===============

The 768-tag placement has the reset tree of section 8.1, with one register
for each unit of the top. The runs T1 to T3 had one reset register for all
of the top's units.

11.3 Pins
---------

The pins of each edge, as placed on the wide outline (run T54), are
checked against the span they occupy below.

.. table:: Pins on each edge

   ==========================  ======  ========  ==================
   Edge                        Pins    Span, um  Average pitch, um
   ==========================  ======  ========  ==================
   Top north, each host        204     53.4      0.26
   Top south, four devices     844     274.8     0.33
   Top west, AHB-Lite and TAP  103     22.5      0.22
   Top west, all               149     76.1      0.51
   Partition north             204     53.4      0.26
   Partition south             372     54.8      0.15
   ==========================  ======  ========  ==================

A device port has 139 request pins and 72 response pins. The requests of
each device lie in 26.4 um under its SRAM pair, and the responses of all
four devices in the middle of the south edge. The partition's south edge
is the densest. At 768 tags it has four more pins than at 512, since
``xrsp{l}_tag`` and ``rel{l}_tag`` are 10 bits wide, and its 372 pins need
35.7 um of edge at a pitch of two M5 tracks (0.096 um).

Every port of both levels has a buffer of its own. At the top, the host
ports' buffers stand in the north band, and the device and west ports'
buffers are placed with the logic, ahead of global placement. Added after
it, the device ports' buffers were legalized into the rows under the SRAMs
and global routing overflowed there.

11.4 Strip routing
------------------

Only M2, M4 and M6 run east to west, and an upright SRAM blocks M1 to M4
over 33.6 um of the strip's height. About 1,100 wires (both request planes,
both response planes, the releases, and the register, BIST and scan buses)
cross the middle of the strip. They fit only where the strip is free of
macros, so the buffer SRAMs stand in two clusters at the strip's ends and
its middle holds no macro. This is finding R11 of the Heimaey-CIDR design
review.

The height of the strip and the lane column between the two SRAMs of each
device were then set by global-route overflow, as below (T3 Strip height of
the top, section 2).

.. table:: Strip against overflow

   ===========================  ===========  ===========  ===========  ===========
   Figure                       T1           T2           T3           768 tags
   ===========================  ===========  ===========  ===========  ===========
   Strip height (um)            40.5         54.0         54.0         54.0
   Lane column (um)             14.04        14.04        18.9         18.9
   Overflow (tracks)            28,529       3,006        118          205
   Congested routing cells      8,095        1,640        103          166
   Setup WNS (ps, estimate)     -130.9       -13.7        6.1          28.9
   ===========================  ===========  ===========  ===========  ===========

In T1 the tightest spot lay at the west cluster, between the pin edge of
device 1's lane 1 SRAM and the south edge of partition 0, where the SRAMs
left about 3.6 um of strip above them. Raising the strip to 54 um and
widening every lane column from 14.04 to 18.9 um brought the overflow down
by two orders of magnitude. The overflow left at 768 tags lies at the west
cluster, above the SRAMs of devices 0 and 1 and in device 1's lane column.
Detailed routing has not been run, so whether it clears this overflow is
not yet known.

11.5 Outline
------------

The outline was widened from R3's 1.68:1 toward 2:1 in runs T24 to T48
(T45 Top outline, Flow runs). Each candidate was judged at placement and
global route on R3's partition and netlist. The main ones are compared
below. T28 is R3's outline rebuilt as a control, and overflow is counted
before the repair on global routes.

.. table:: Outline candidates

   ===  ======  =====  =========================================  ===========  =========  ============
   Run  Aspect  Strip  Arrangement                                Setup,       Overflow,  Overflow,
                (um)                                              placed (ps)  placed     global route
   ===  ======  =====  =========================================  ===========  =========  ============
   T28  1.68    54     R3's floorplan, no region                  -129.4       923        1,660
   T24  2.00    43.2   clusters at the core's edges, east zone    -384.3       23,459     not run
   T27  2.15    37.3   each cluster stacked in a 38 um side zone  -786.8       1,432      not run
   T31  1.90    48.1   clusters under the partitions, east zone   -521.6       6,386      not run
   T38  1.82    54     46 x 40 um region, zone above it blocked   -88.1        954        8,528
   T39  1.82    54     no region                                  -37.4        483        409
   T44  1.82    54     46 x 40 um region at the zone's top        -180.8       570        3,817
   T45  1.82    54     20 x 24 um region above the strip          -85.3        460        1,927
   ===  ======  =====  =========================================  ===========  =========  ============

At 2:1 with R3's core margin the strip is 43.2 um, and the SRAM clusters,
36.8 um high with their south gap, leave about 5 um of rows above them.
T24 overflowed there by 23,459 tracks, at both clusters. With the core
1.35 um inside the die, 2:1 gives a strip of 46.17 um and 9.4 um of rows
above the clusters (T55, 351.92 x 176.04 um, with the region and the clock
trunk of section 14): global routing overflowed by 30,094 tracks and setup
missed by 219 ps there. Stacking each device pair in a side zone
(T27) frees the strip of macros, but sets the clusters 330 um apart, and
the request crossbar's allocator, which serves all four devices, missed
setup by 787 ps at placement. Strips of 48.1 to 52.7 um (T29 to T37) were
tried only with a region in the west zone, whose own cost (below) was not
separated from theirs, and none came under 6,900 tracks at global route.
The strip therefore keeps the 54 um that R3 routed with, and the width is
taken from the die-area goal (section 11.2).

With the wider die, the region that holds the AHB-Lite slave, the TAP and
the BIST engine decides the congestion. Any region that also blocked the
upper west zone, or the whole zone above the strip, pushed the strip's
overflow cells into the north band, whose wires then climbed over the
partitions on M7 and doubled its use (T32, T35, T38). A region of 46 x 40 um
cost 8,500 tracks above the strip and 3,800 at the zone's top, against 409
without one (T39). A region of 20 x 24 um directly above the strip, beside
the pins, costs about 1,500 tracks (T45), and is the one built. T45 routed
to GDS with no router marker, setup +52.7 ps and hold +9.8 ps, and 1,895
tracks of overflow left after repair.

12 Floorplan
============

The die is 1.82:1. The four partitions stand in a row along the north
edge, the 54 um strip runs under them from the west edge to the east edge,
and the west zone beside partition 0 holds the AHB-Lite slave, the TAP, the
BIST engine and the clock and reset entry.

::

     north:          host0 pins     host1 pins     host2 pins     host3 pins
    +-----------+-------------+--+-------------+--+-------------+--+-------------+
    | west zone |   u_host0   |ch|   u_host1   |ch|   u_host2   |ch|   u_host3   |
    | 48.3 um   | 63.3x123.9  |10|             |  |             |  |             |
    | open rows |             |  |             |  |             |  |             |
    |           |             |  |             |  |             |  |             |
    | AHB TAP   |             |  |             |  |             |  |             |
    | BIST fence|             |  |             |  |             |  |             |
    +clk rst----+-------------+--+-------------+--+-------------+--+-------------+
    |  strip    | [M|M] [M|M]   request and response crossbars,  [M|M] [M|M]     |
    |           | dev0  dev1    release merge (no macros)        dev2  dev3      |
    +-----------+------------------------------------------------------------------+
     south:        dev0 and dev1 req pins    dev response pins    dev2 and dev3 req pins

The floorplan follows these rules:

- Each device's two buffer SRAMs are mirrored (MY and R0) so that their pin
  edges face a shared column of lane logic, 18.9 um wide. Devices 0 and 1
  stand under partition 0 and the channel east of it, from partition 0's
  west edge, and devices 2 and 3 under
  partition 3, to the core's east edge. The SRAMs stand 3.24 um above the
  south edge of the core.
- The middle of the strip carries the crossbars on M2, M4 and M6, with M5
  and M7 for the drops into the partitions and to the device pins.
- The SRAMs are not laid flat (R90). That would save strip height, but
  their M4 pins would then lie on a horizontal edge that only a via from M5
  could reach.
- Devices 0 and 1 place their request pins under the west cluster and
  devices 2 and 3 under the east cluster. The device response pins lie in
  the middle of the south edge.
- In a partition the four remap banks stand in two columns of two against
  the west and east edges, pins facing the centre, half 0 on the west, the
  upper pair 2.7 um below the north edge. The free-tag FIFO stands below
  them, 8.1 um above the south edge, near the request input.
- In a partition the request path runs north from the south edge and the
  response path south from the north edge, through the centre.
- The SRAMs are R0 or MY, on the placement grid, with a halo that leaves
  room for about five hold buffers at each pin.
- Pins are placed by script, each interface spread over the span of its
  partition or device port. The AHB-Lite and TAP pins lie beside the west
  zone's region, ``clk`` and ``rst_n`` at the strip's top, and the other
  test pins beside the strip.
- The registers of the AHB-Lite slave, the TAP and the BIST engine stand
  inside the west zone's region, which other cells may not enter.
- The outline's aspect lies between 1.8 and 2.2 (section 11.2).
- The strip's height and the lane columns were set against global-route
  overflow in runs T1 to T3 (section 11.4).

A project script checks these rules on the placed layout of each level
(``make check-floorplan-LEVEL``). On R4's placements it passes on both,
with 5,855 items checked in the partition and 17,340 in the top, all 269
instances of the west zone's units inside its region among them.

13 Power grid and IR drop
=========================

Bumps stand at a 50 um pitch over the die, with VDD and VSS alternating in
a checkerboard. The die of the wide outline takes 7 by 4 bump sites, 28
bumps (R3's took 6 by 4). The columns are centred, from x = 17.3 to
317.3 um, and the rows start 10 um from the south edge, over the strip, at
y = 10, 60, 110 and 160 um. The bump list is written with the floorplan,
and the feed points on each bump's M9 straps are read from the final
layout by a project script. The grid's layers are listed below.

.. table:: Power grid

   =========  ======  ================================================================
   Layer      Level   Use
   =========  ======  ================================================================
   M9, M8     Top     0.96 um straps, 16 a bump pitch, VDD and VSS by turns, die-wide
   M7         Top     straps across the die, meeting the partitions' M6 power pins
   M6, M5     Top     straps in the top's own area, down to the rails
   M6, M5     Part.   straps from the partition's M6 pins down to the rails
   M5         Both    straps across each SRAM, reaching its M4 power pins
   M2, M1     Both    cell rails
   =========  ======  ================================================================

Static IR drop must be at most 3% for each rail at 1.25 times the
power-virus power. Static drop scales with current, so at the power-virus
power, where sign-off measures, it must be at most 3 / 1.25 = 2.4%. The
drops of the two levels add, so the limit is shared between them as below.

.. table:: IR drop shares

   ==========================================  ==================  ==============
   Level                                       At power virus      At 1.25 times
   ==========================================  ==================  ==============
   Top, bumps to partition pins and top cells  1.9%                2.375%
   Partition, its pins to its cells            0.5%                0.625%
   Total                                       2.4%                3.0%
   ==========================================  ==================  ==============

The power virus drives all lanes at full rate, with all header bits and
remap banks toggling each cycle, in all four partitions at once. Its power
is estimated below. Each SRAM counts 3 mW (section 10). The cells' 66 mW
were estimated for the planned 106,000 cells, and the unit as built has
about as many (section 11), so they are kept and spread in proportion to the
standard-cell counts at 768 tags (16,707 a partition, 38,992 in the top).
Every figure of the table is an estimate.

.. table:: Power-virus estimate

   ===============  ==========  ==========  =======  ===========  ============
   Part             SRAMs, mW   Cells, mW   mW       Area, mm2    W/mm2
   ===============  ==========  ==========  =======  ===========  ============
   Each partition   15          10.4        25.4     0.0078       3.2
   Top's own area   24          24.3        48.3     0.0260       1.9
   Unit             84          66          150      0.0574       2.6
   ===============  ==========  ==========  =======  ===========  ============

The areas are those of R3's die. On the wide die the unit takes
0.0615 mm2 and the top's own area 0.0302 mm2, so the same power is
2.4 W/mm2 over the unit and 1.6 W/mm2 over the top's own area.

The kit's experience at 1.6 W/mm2 is a drop of 1.3% with the feed points
spread over each bump's pad and 2.7% with one point a bump. Scaled to
2.6 W/mm2 these give about 2.1% and 4.4%, both above the top's 1.9%. The
top therefore spreads its feed points over each bump's pad on the M9
straps and widens the M8 and M9 straps well above the stock width. M8 and
M9 cost no signal tracks, so they are widened first, and M7 straps are
added only where a hot spot remains. The remap banks, the crossbars and
clock buffers beside SRAM rows are the expected hot spots, and the
partitions are the densest part of the die. Each hot spot is recorded with
its place, its drop before and after, and the fix. No fix may cost setup,
hold or the clock targets.

Sign-off runs the power virus as the bench's ``workload`` on each level's
final netlist, with extracted wires, at the typical corner, and counts
power and IR drop over the run's 1,500-cycle measuring window alone, in
which every lane runs at full rate. The bench marks the window by two
figures, ``power_virus_from_ns`` and ``power_virus_to_ns`` (1,683.77 and
3,017.27 ns at 889 ps). The rest of the run, reset, map load, drain
window, ramp and quiescing, takes 44% of it. Since release 1.1 the run
also drops responses for double-bit errors on both halves of every
partition, so the log registers toggle. Its activity annotates 100% of the
top's 241,931 pins and of the partition's 87,752 (R6, with the spares'
pins). Over the window it measures 176.7 mW for the unit, each partition
counting 26.18 mW (R10). Runs R4 to R9 counted the whole run and gave
145.1 to 153.2 mW on that basis.

The hot spots were found in the sign-off command's voltage files by
``make ir-record-cidr`` and ``make ir-record-cidr_host`` (every node within
80% of a net's worst drop) and are listed below. R4 is release 1.0's
layout, after the last grid change, R5 release 1.1's and R6 release
1.2's, whose grid is R4's; the rows before R4 are R3's outline.

.. table:: Hot spots of the top

   ===  ==========================================  ========  ========  ==================================
   Run  Place                                       VDD drop  VSS drop  Fix that followed
   ===  ==========================================  ========  ========  ==================================
   T13  east SRAM cluster (306, 23 um), west        6.36%     4.21%     M8 and M9 out to the die's edges,
        cluster bottom (33, 5 um)                                       more straps
   T14  east SRAM cluster (284, 6 um), west clock   2.55%     2.56%     twelve straps a bump (T17: 1.62%
        leaf (64, 5 um)                                                 and 1.97%, but spacing markers)
   T19  east hold buffers (284, 5 um), west hold    1.46%     1.79%     none needed: within 1.9%
        buffers (64, 5 um)
   R1   east hold buffers (285, 6 um), west SRAM    1.55%     1.71%     none needed: within 1.9%
        clock buffers (74, 40 um)
   R3   east hold buffers (285, 6 um), west SRAM    1.56%     1.73%     the wide die's seventh bump
        clock buffers (74, 40 um)                                       column, at x = 67.3 um, now stands
                                                                        over the west cluster
   R4   VDD: partition 3's supply pin (301.6,       1.39%     1.45%     none needed: within 1.9%
        117.0 um), then the west cluster's lowest
        rows, clock buffers of tap strip1 (59 to
        77, 3 to 16 um). VSS: the east cluster's
        lowest rows, hold buffers of device 3 (293
        to 333, 1 to 39 um)
   R5   the same places as R4                       1.39%     1.44%     none needed: within 1.9%
   R6   the same places as R4                       1.39%     1.44%     none needed: within 1.9%
   R9   VDD: clock leaf buffer of strip region 1    1.47%     1.82%     none needed: within 1.9%
        (75.0, 4.3 um). VSS: hold buffers along
        the strip's south edge (80 to 95 um), by
        the device 0 and 1 request pins
   W2   VDD: row end beside device 0's lane 1       1.66%     2.39%     the SRAM grid's bottom margin cut
        SRAM (75.2, 4.3 um). VSS: the rail at                           to 0.2 um, so the core grid's M5
        3.51 um under the gap between device 0's                        straps under the SRAMs reach that
        lane 1 and device 1's lane 0 SRAMs (86.2                        rail (W3)
        um), input, hold and clock buffers;
        partitions' current left out
   W3   VDD: as W2. VSS: row end beside device      1.67%     1.71%     none needed: within 1.9%
        3's lane 1 SRAM (323.0, 4.05 um)
   R10  the same places as W3                       1.67%     1.71%     none needed: within 1.9%
   ===  ==========================================  ========  ========  ==================================

The partition's own record is below, at the partition's power-virus power
of 23.6 mW (R4 to R6), 22.35 mW (R9) and, over the measuring window,
26.18 mW (W1 to R10). Its layout is the same in R3 and R4, R5 adds the
ECO's cells to it and R6 the spare cells.

.. table:: Hot spots of the partition

   ===  ==========================================  =============  =============  ================================
   Run  Place                                       VDD drop       VSS drop       Fix that followed
   ===  ==========================================  =============  =============  ================================
   P6   BUFx12f clock buffers of the SRAMs of       0.52%          0.59%          BUFx6f there, as each drives one
        remap bank 1 (VDD) and the free-tag FIFO                                  25 fF pin (P7 passed)
        (VSS), each alone beside its SRAM's pin
        column
   P8   the worst of both rails, its place not      0.40% or less  0.40% or less  none needed: within 0.5%
        recorded
   R3   leaf clock buffer of the free-tag FIFO      0.33%          0.40%          none needed: within 0.5%
        (37.5, 18.9 um) for VDD, read clock buffer
        of remap bank 0 (11.2, 120.2 um) for VSS
   R4   the same cells as R3                        0.33%          0.40%          none needed: within 0.5%
   R5   the same cells as R3                        0.33%          0.40%          none needed: within 0.5%
   R6   the same cells as R3                        0.33%          0.40%          none needed: within 0.5%
   R9   the worst of both rails                     0.38% or less  0.38% or less  none needed: within 0.5%
   W1   BUFx6f clock buffers of the SRAMs of        0.505%         0.674%         each SRAM clock buffer on the
        remap bank 1 (VDD, 11.2, 84.2 um) and the                                 nearest VDD and VSS pair of M5
        free-tag FIFO (VSS, 26.0, 43.5 um), at the                                straps clear of the macros (W2)
        end of a row beside the SRAM
   W2   clock leaf buffer beside request lane 0's   0.369%         0.292%         none needed: within 0.5%
        output register (15.1, 117.7 um) for VDD,
        that register's cells (14.4, 118.0 um) for
        VSS
   R10  the same cells as W2                        0.369%         0.292%         none needed: within 0.5%
   ===  ==========================================  =============  =============  ================================

On R3's outline every hot spot lay in the strip's lowest rows, under the
SRAM clusters at the die's east and west ends, beyond the outer bump
columns. In T13 the M8 and M9 straps stopped at the outer bumps, and in
T14 the centred bump rows left those rows 18 um from a bump. M7 kept its
straps, since twice as many made global routing detour a clock leaf by
300 ps (run T16).

On the wide die seven bump columns stand from x = 17.3 to 317.3 um, and one
of them over the west cluster, so R3's VSS peak at the west cluster's SRAM
clock buffers (1.73%) is gone without moving them: in R4 those buffers are
not among the nodes within 80% of the worst drop, and the west cluster's
lowest rows come next at 1.26% on VDD and 1.32% on VSS. The worst VDD node is partition 3's
own supply pin, where the top's grid feeds the partition, and the worst
VSS region the east cluster's lowest rows, whose last SRAM (device 3's
lane 1, x = 325 to 333 um) stands beyond the outer column. Both are within
the top's 1.9%, and the grid stayed as it was from R4 to R9. The maps are
``doc/figures/ir_cidr_VDD.png``, ``doc/figures/ir_cidr_VSS.png`` and those
of the partition, ``doc/figures/ir_cidr_host_VDD.png`` and
``doc/figures/ir_cidr_host_VSS.png``, all from release 2.0's run R10.

Counted over the measuring window (W1 on), the partition's peaks were the
SRAM clock buffers, each at the end of a row beside its SRAM and about 3 um
of rail from the nearest strap, and the top's the rail under the gap
between device 0's and device 1's south SRAMs, which the core grid's M5
straps below the SRAMs did not reach. Both were cleared by the fixes in
the table, with setup, hold and the clock targets held (R10). In R10 the
top's worst nodes are row ends beside the outer SRAMs of device 0 and
device 3, at 1.67% on VDD and 1.71% on VSS, and the partition's worst node
is at 0.369%. Both are within the levels' shares.

14 Clock tree and threshold voltages
====================================

``clk`` enters on the west edge at the strip's top. The partition's tree is
built by the tree builder of the layout flow from its clock pin. The top's
clock is built in two parts. A trunk of BUFx16f stages at equal steps of
at most 105 um (four, 83 um apart, on the wide outline's 332 um of core)
runs east from the clock pin along the top of the strip, 0.54 um
under the partitions' halos, on M6 and M7 with wires of twice the least
spacing. The router keeps no wide rule on M2 to M7 of the kit, so the
width stays the least. Each stage drives the next stage and the taps east
of it. One BUFx12f tap stands right under each partition's clock pin and
drives it alone. The top's own register and clock-gate clock pins are
split into eight regions of the strip, by x, and three of the west zone,
by y, with an equal share of pins each. Each region has a BUFx12f tap, on
the trunk above the centroid of its pins for a strip region and at the
centroid for a west-zone band. The tree builder then makes the trees under
the clock gates and under the region taps, and no other. The trunk's
stages, the taps and the nets into them keep their rule and layers through
every later step, and on global routing the clock nets are routed ahead of
the signal nets, so the strip's congestion cannot lead them round it.

The taps are then balanced at the slow corner. A region tap's figure is
the mean arrival of the registers below it, and a partition tap's figure
is the arrival at the partition's clock pin plus 226 ps, the mean of the
partition's own tree (219 to 239 ps, run P8, its registers' mean 7 ps
after its earliest). The latest tap of the first round sets the target,
and each earlier tap gets BUFx2 delay cells ahead of it, about 19 ps each,
until it lies within 10 ps of the target. The band is a little over half
a cell's step, since a tap nearer than half a step cannot be moved closer,
and a narrower band left taps swinging from one side to the other in run
T50. SRAM clock pins are
taken off the tree while it is built and joined to the register tree
afterwards, each through a buffer of its own fed from the net whose
arrival comes nearest the registers' mean. An SRAM that no such net brings
within 15 ps of the mean gets delay buffers ahead of its buffer. The clock
gates keep the places that the placer gave them: in trial T49b the tree
moved none by more than 0.6 um. How
far each gate stands from the registers that it clocks was not measured.

Port budgets count from the registers' mean clock arrival, and sign-off
holds every register on a port path within 5% of the period (44.45 ps) of
that mean at each corner. The ECO stage on the routed database moves a
clock leaf one size up where it clocks such a register more than 38 ps
after the mean, and routes and extracts that change before its hold and
setup repair. Run R2 missed the limit by 0.7 ps at one gated leaf of the
response crossbar's device 3 port; the rule mended it (run T23).

Insertion delay must be at most 595 ps and skew at most 100 ps, counted flat
over all register and SRAM clock pins of the unit at the slow corner with
the 5% late derate. The window follows from the trunk and the partition's
tree, as below, with the figures of the wide outline's first build (run
T50) at the tree stage.

.. table:: Clock window as built

   =============================================  ===================  ================
   Segment                                        T50, tree stage      Spread
   =============================================  ===================  ================
   ``clk`` pin to the partitions' clock pins      203 to 219 ps        16 ps
   Partition clock pin to its registers (run P8)  219 to 239 ps        20 ps
   Tap target, the latest tap                     441.4 ps             taps within 8 ps
   Top registers                                  428.4 to 462.3 ps    34 ps
   All sinks of the unit                          about 422 to 465 ps  43 ps
   =============================================  ===================  ================

The taps are balanced to within 8 ps of the target, and each region's own
tree, like the partition's, spreads its registers over 20 to 35 ps, so the
window is the target less 30 ps to the target plus 35 ps, 411 to 476 ps,
well inside both limits. The window lies
about 50 ps later than R3's tree, since the partitions' pins now wait for
the strip's regions rather than being reached first. Sign-off counts only
the registers of each level, so a project script (``make flat-clock``)
measures insertion and skew flat over every register and SRAM clock pin of
the unit. The routed units give the figures below at the slow corner.
T19 missed the skew limit at gated leaves of the response crossbar, whose
wires global routing detoured through the strip's congestion, and R3's
latest sinks were again gated leaves there. The flat script counts the late derate. With the trunk and the clock nets
routed first, T50's latest sink moved by 13.5 ps from the tree stage to the
extracted layout, and lies 119 ps inside the limit, with the skew 41 ps
inside its own.

.. table:: Flat clock arrival

   ======================  ==================  ===================  ==================  ==================  ==================
   Sinks                   T13, ps             T19, ps              R3, ps              T50, ps             R4, ps
   ======================  ==================  ===================  ==================  ==================  ==================
   Top registers (12,933)  344.0 to 408.2      347.3 to 464.5       355.7 to 442.8      429.2 to 475.8      420.7 to 478.4
   Partition registers     338.8 to 377.0      340.4 to 375.8       362.3 to 391.2      416.7 to 455.9      421.2 to 459.1
   Whole unit, skew        338.8 to 408.2, 69  340.4 to 464.5, 124  355.7 to 442.8, 87  416.7 to 475.8, 59  420.7 to 478.4, 58
   ======================  ==================  ===================  ==================  ==================  ==================

T13 to R3 had the tree builder's own tree. The partitions' own trees stay
within 219 to 239 ps of their clock pin. Over the wide outline's four
builds with the trunk (T50, T54, and T56 and T57 with a placement density
of 0.64 and 0.66), the earliest sink stayed within 4.5 ps, the latest
within 21.5 ps, and the skew between 48.3 and 70.1 ps. The builder's own
tree gave 37.1 to 200.3 ps over three routed trials of the same outline
(T39, T44, T45), failing the limit where the strip was 4,570 tracks over,
and 69 to 124 ps over T13, T19 and R3 (T50 Top clock trunk, section 4).

The share of SLVT cells must stay at or below 32%. LVT is the default and
SLVT is used only where a path needs it. A project script counts the share
at each level and over the unit (``make slvt-share``). On the released
unit (R4) the share of logic cells is 3.45% in the partition, 5.98% in the
top and 4.61% over the unit.

15 Test
=======

15.1 Scan
---------

All registers are on scan chains. Scan flops (SDFH) are swapped in after
the floorplan and stitched by location after the first global placement.
Each partition has four chains and the top four, all on ``clk``, and the
``tck`` registers form one more chain on ``tck``. The chains are assigned
to the scan pins as below.

.. table:: Scan chains

   ==========================  ======  ======  ======================================
   Pins                        Chains  Clock   Registers
   ==========================  ======  ======  ======================================
   ``scan_in/out[4h+3:4h]``    4       clk     partition ``u_host{h}``
   ``scan_in/out[19:16]``      4       clk     top
   ``scan_in/out[20]``         1       tck     TAP and its data registers
   ==========================  ======  ======  ======================================

At 768 tags each partition chain holds 1,157 or 1,158 flops in release
1.0. Release 1.1 puts its 22 new registers on the partition's chain 2,
which then holds 1,179 (section 18.2). Each top ``clk`` chain holds 3,213
or 3,214 flops and the ``tck`` chain 48. No chain ends on the
first stage of a synchronizer. ``scan_en`` gets a
buffer tree. The ``clk`` chains shift at 100 MHz and the ``tck`` chain at
25 MHz. A project script shifts a pattern
through each chain in simulation.

15.2 Clock gating
-----------------

Clock gates are ICGx1 cells behind ``cidr_clock_gate``, with the SE pin on
``scan_en`` so that gated registers shift. They gate each multi-bit
register group that has an enable.

15.3 Memory BIST
----------------

The BIST engine in the west zone runs March C- on all 28 SRAMs in parallel
at speed, over a pipelined command broadcast to the strip and the
partitions. Each read and each write takes a cycle, so a run is 10
operations on each of 128 words, 1,280 cycles or about 1.14 us plus the
pipeline. Each SRAM has a collar in the same level with a sticky fail flag.
A run is started and read over the TAP and can also be read over AHB-Lite.

15.4 TAP
--------

The TAP follows IEEE 1149.1 except for its update edge (Heimaey-CIDR
interface specification, section 9), with IDCODE, BYPASS and the BIST
control and status registers. It sits in the west zone and runs on ``tck`` at 25 MHz.
``tdo`` changes on the falling edge of ``tck``.

15.5 Equivalent mutant
----------------------

One mutant of the partition survives the bench: it inverts ``eligible[7]``
in the found chain of the response queue. It alters only the shift of
entry 7, and only in cycles where entries 0 to 6 cannot be sent. In those
cycles the mutant either keeps a sent response in entry 7 or clears the
entry, and in both cases entry 7 is left at or above the fill level, where
no entry is read before a write fills it again. The one exception is a
full queue that sends nothing, and then the queue's clock gate is closed,
because the response path's ready lets a full queue be written only while
an entry leaves.

``make mutant-equivalence`` proves the mutant equivalent by k-induction on
the queue beside a copy mutated at run time, from reset, with equal
outputs, live entries, credits and fill level as invariants. Its one
assumption is proved on both response paths with every input free, and
cover traces show a response leaving entry 7 while the two copies hold
different contents there. The proof holds with ``scan_en`` low. ``make
mutant-equivalence-bad`` inverts entry 6 instead, for which the proof must
fail at the outputs.

16 Protocol models
==================

The tag life cycle and the credit loops are checked by two explicit-state
models, described in the Heimaey-CIDR protocol models. The message model
holds every transfer between the units as one rule, fired in any order,
and the pipeline model holds one half of a partition cycle by cycle with
the top's response plane and release queue of that half. Both pass,
liveness included (Heimaey-CIDR protocol models, section 5). Planted faults
made the checkers fail (section 8 of that document), and each
counterexample became a directed case of a bench run (section 9).

The models settle the five cases of the second review (section 7 of that
document). A release queue of 20 entries cannot overflow, and at the
model's size one entry is left to spare. Freeing a tag on the double-bit
error of a non-final response breaks the ownership invariant. Credits
returned before ``CTRL.TRAFFIC_EN`` let a request meet an empty cache ID
map. A slave that waits while the BIST flag is set deadlocks the system,
and a caught write applied after reset enables traffic with an empty map.

Writing the models forced the decisions below, which this specification
had not stated (section 6 of that document).

- A word read from the free-tag SRAM counts as queued until it lands in pop
  staging, so pops come from push staging only while no read is in flight.
- A read is issued in the half's slot when pop staging has room for the
  word beside any word in flight.
- When a pop from push staging and the half's write slot fall in one cycle,
  the pop takes the oldest tag and the write takes the next full word.
- A response that fails the drain, lane or outstanding test is dropped in
  cycle 1 even while the next stage is stalled, and a passing response
  clears its bit as it moves on.
- A release queue gives its head before it takes the pushes of the same
  cycle.
- A host must not repeat a final response, nor a WritePull. A repeat that
  reaches the pins within three cycles of the original is always dropped,
  but a later one cannot be told from a response to the tag's next request.
- A final response dropped for a double-bit error is lost to its device,
  which recovers it by its own time-out.
- A device treats the rise of ``dev{d}_credit_clear`` as the loss of every
  request it has in the unit.
- Software repeats its whole bring-up after a reset of the unit, including
  after a transfer that ended with ERROR.

The models are abstract in size and were written against the 512-tag
layout, and three points differ from the design as built. The models have
no counterpart of the partition's response wait queue (section 5.2), so a
response without a credit waits in its correction stage instead. Their
sizing argument for push staging counts eight-tag words, while at seven
tags a word a full word follows the previous one by three cycles at the
least, against a write slot every second cycle (section 5.3). A response
credit returns one cycle after its entry leaves the queue, not after the
five-cycle loop of section 6.3, which costs throughput alone.

17 RTL freeze
=============

The RTL is frozen at commit ``ecdebd0``, the last commit that changed
``rtl/``. After the freeze, an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

The die outline at the freeze follows from the requirements' utilization
and the sizes of section 11. Each partition is 63.288 x 123.930 um
(7,843 um2), which gives the partition's cells and SRAMs a starting
utilization of 53.6%, against the 54% target. The top is built up as
below.

.. table:: Die outline at RTL freeze

   ======================  ==========================================  ==========
   Part                    Derivation                                  Size
   ======================  ==========================================  ==========
   West zone               AHB-Lite slave, TAP and BIST engine         24.08 um
   Channels                between partitions, limit 12 um             10.15 um
   Strip                   upright SRAMs, both crossbars (11.4)        54 um
   North band              host port buffers (11.3)                    3.24 um
   Margin                  core to die edge, each side                 2.7 um
   Die                     313.092 x 186.570 um, 1.68:1                0.0584 mm2
   ======================  ==========================================  ==========

The release widens the west zone to 48.33 um and takes the margin to
1.35 um, which gives 334.64 x 183.87 um (1.82:1, 0.0615 mm2), as section
11.2 derives. The strip, channels, north band and partitions are those of
the freeze, and the RTL did not change.

Release 1.1 makes the one RTL change after the freeze. Each partition half
gets a read-only log of the last response that it dropped for a
double-bit error, ``DED_LOG0`` and ``DED_LOG1`` (Heimaey-CIDR interface
specification, sections 6.2, 8 and 10). A drop was counted in
``DED_COUNT`` and raised event DED, but software could not tell which tag
was lost, so it could not find the device request that would never get
its response. The change is confined to ``cidr_host_regs.sv`` and
``cidr_host.sv``. It adds 22 registers and the read-back of two words,
and no port, clock or memory. The top's RTL is unchanged. The released
copies of the two files stay under ``release/1.0``, so the repository
builds release 1.0 too.

Release 1.3 makes the second RTL change after the freeze, at both levels
(Heimaey-CIDR interface specification, sections 6.1, 6.2 and 10).
Software could not tell a new double-bit drop from one that it had read,
nor whether a drop that it never saw was overwritten, so ``DED_LOGl``
gets ``OVERRUN`` and a write clears its ``VALID`` and ``OVERRUN``. Tag
bit 9 of half 1 follows a new register that the half's first drop after
reset sets, so that a clear leaves the tag as it read. At the top,
``PARAMS.REVISION`` reads 0x13. The change is confined to
``cidr_host_regs.sv`` and ``cidr_regs.sv``, adds three registers to the
partition and none to the top, and adds no port, clock or memory. The
copies of the two files that releases 1.1 and 1.2 use stay under
``release/1.2``, and release 1.0's top uses the same copy of
``cidr_regs.sv``.

18 Release 1.1 ECO
==================

Release 1.1 is made as a functional ECO on the routed databases of
release 1.0, so that what release 1.0 closed stays closed. Both start
databases are rebuilt from the repository (``make release-1.0``) and are
never taken from a cache. Their DEF and netlist files must equal the
digests in ``release/1.0/layout.sha256``, which were recorded from a
rebuild whose flow figures equal those of run R4. The partition's ECO is a flow stage of its own,
and the top keeps its database as it is.

18.1 Patch
----------

The patch is the difference between the synthesized netlists of the two
releases. Each netlist is simulated on random patterns (scan held off),
and a register input or output port whose function differs, or a
register of the new netlist alone, is a changed keypoint. The changed
keypoints are the twelve read-data registers of the configuration bus
that carry the new words, and the 22 new registers. The new netlist's
cone of each keypoint is copied into the layout's netlist. A net of the
cone whose function equals one of the layout (or its complement) is taken
from the layout instead of being copied. Synthesis folds the new words
into the product terms of the old read multiplexer, so the copied cones
rebuild the multiplexer of the twelve bits (167 cells) while the old cones
stay in place, unread. A patch that joins each old input to the new terms
alone would be smaller, but a search for one net to join gave at most 11
cells fewer and was not taken. The patched layout netlist is then
simulated against the new netlist on fresh patterns, and the stage stops
if any register input or output differs. The stage also stops on a patch
that needs a constant, a changed output port or a falling-edge register,
none of which release 1.1 has.

18.2 Partition stage
--------------------

The stage reads the released routed database and applies the patch by
query on names and pins, with no hand edit.

- New cells start at the mean place of the cells that they join and are
  legalized into free sites, with every start cell locked. No start cell
  is moved or removed, and the old cone of a changed register input is
  left in place, unconnected at its end.
- The new registers are scan flops (SDFH). Each is clocked from the leaf
  net of the ``clk`` tree whose sinks lie nearest, and the 22 are put into
  the chain ahead of the nearest scan flop. The chain's length grows by 22
  and its polarity is kept, since the count of inverting flops added is
  even.
- Fill under the new cells is removed, the rest is kept, and the gaps are
  filled again.
- Only nets whose pins changed lose their wires and are routed again,
  globally and in detail. Every other routed net is held while the router
  runs, except nets with a non-default rule (the clock tree's root), since
  the router keeps only the default spacing beside a held wire. A held
  signal net within 1 um of a router marker is released and routed again
  in a further pass, at most four, and the released nets are listed in
  the stage's reports. Clock nets are never released.
- If the patch's paths miss a setup margin of 25 ps or the partition's
  ECO hold margin of 6 ps, the new logic alone is repaired (start cells
  are marked do-not-touch) and the round is legalized and routed again.
- The stage fails if the final layout has a router marker or a negative
  setup or hold slack at either corner.
- Pins, pin order, the outline and the power grid are not touched.

The partition's views (Liberty at each corner, LEF, SPEF and GDS) are
written again from the patched database.

18.3 Top
--------

The top's netlist, placement, pins, outline, clock tree and wires stay
those of release 1.0, and its GDS is merged again with the patched
partition's. The partition's pins, pin order and outline are unchanged,
so the top's wires still meet them. The top is timed again on the new
partition views. Its port budgets bound every path that crosses a
partition's edge, so no repair at the top is planned, and the top's
sign-off decides it.

18.4 Sign-off of the ECO
------------------------

Each level's sign-off configuration names its release 1.0 start in a
frozen section and keeps what the ECO must leave alone. At the partition
the start is the routed database, and placement, pins, pin order and
outline are kept. The sign-off command refuses a start layout equal to the
final one, which the top's is, so the top's start is its release 1.0
netlist, with its ports, netlist, logic and clock tree kept. The top's
placement, pins, outline and wiring are kept when its DEF, netlist and
SPEF files equal release 1.0's, which ``make check-top-kept`` compares. The partition's
equivalence check compares the final netlist with the synthesized release
1.1 RTL. The figures of cells added, removed, resized and moved and of
nets routed again are recorded with the run.

19 Spare cells
==============

Release 1.2 adds spare cells to both levels, so that a late logic fix can
be made in the metal layers alone, on the base layers of the release. The
spares are placed as an ECO on release 1.1's routed databases (section
19.6). This section is the plan; the figures of the release run are in
the README and the run record.

19.1 Group
----------

The spares come in groups of eleven cells, all of the kit's regular
threshold voltage, the design's main flavour. The mix follows the changes
that this block can expect after release: a gate or two in a register's
next-state or enable logic, a register bit, and a buffer or inverter on a
path.

.. table:: Cells of a spare group

   ======================  =====  ==========  ============================================
   Cell                    Count  Width (um)  Use in a later fix
   ======================  =====  ==========  ============================================
   SDFHx1 (scan flop)      1      1.350       a register bit, of the design's own kind
   NAND2x1                 2      0.324       a gate in a next-state or enable term
   NOR2x1                  2      0.324       a gate in a next-state or enable term
   AO22x1                  2      0.486       a 2:1 multiplexer (with an inverter for
                                              the select): a hold or load enable; or an
                                              and-or term of an enable and a condition,
                                              with both inputs of one AND on one net
   INVx2                   2      0.216       polarity, a multiplexer select
   BUFx4                   1      0.378       a buffer that splits a load or drives a
                                              long leg
   TIELOx1                 1      0.162       the group's tie cell
   ======================  =====  ==========  ============================================

A group is 4.590 um of row, 1.239 um2. Two-input gates come in pairs,
since a fix of an enable most often needs a gate and its complement. The
and-or term was first an OAI21x1, but the router reached its A2 pin's
short M1 stub with a patch that breaks the deck's rule V0.M1.AUX.3 in both
row orientations (trials S2 and S10), so a second AO22x1 serves instead. The
scan flop is the design's SDFHx1, whose only output is QN, so a fix that
uses it inverts its data as the design's own registers do.

19.2 Reach and pitch
--------------------

A metal-only fix that puts a spare gate into a path at a distance *d*
from the logic it mends adds two wire legs of about *d* each to that
path: from the old driver to the spare, and from the spare to the load.
The first is driven by the logic's own x1 cell and the second by the
spare, each about 6.9 ps/fF at the slow corner (AO22x1 rising, the
weakest gate of the mix). The kit's signal wires carry 0.173 fF/um and
32.3 ohm/um, the platform's average, so a leg costs 1.194 *d* + 0.0028
*d*\ :sup:`2` ps, with *d* in um. The wire of a fix may take 5% of the
period, 44.45 ps, the same share that the port budgets allow registers
around the mean clock arrival (section 14). Two legs stay within it up to
*d* = 17.8 um, which is the **reach** of a spare gate.

A spare flop splits the path instead: the leg into its D ends one path,
and the leg from its QN starts the next, so each leg has a period of its
own. The QN leg is the weaker, at 8.7 ps/fF (1.505 *d* + 0.0028
*d*\ :sup:`2` ps), and stays within 44.45 ps up to 28 um, the reach of a
spare flop. The group's BUFx4 (1.7 ps/fF) drives a long leg about half as
fast again as a gate.

The groups stand on a staggered lattice over the core, with *P* = 22 um
at both levels. Rows of points lie at most *P*/2 apart, with the first
and last on the core's edges. On every other row the points lie at most
*P* apart, from edge to edge, and the rows between hold the midpoints.
Every place of the core then lies within *P*/2 = 11 um of a point,
counted in Manhattan distance. A group may move up to *P*/4 from its
point to find free sites (section 19.3), so a group's place lies within
3*P*/4 = 16.5 um of every function cell, and its cells spread about it.
The release run measures each kind's distance against the reach. Where a
fix has used up the nearest group, the next one is out of reach for about
a tenth of the partition's cells (at most 22 um, on the layout of trial
S8): a pitch of 18 um would have kept it in reach, at 2.5% of the area.

The budget is about 1.5% of a level's standard-cell area (fill, decap
and tap cells aside), and at most 2%, the upper end of the usual range:
the unit's logic is mostly registers and their next-state terms, which
are the likeliest to change. A pitch of 18 um would cover each cell
within 9 um, but took 2.5% at both levels on a trial lattice, so the
pitch is the smallest step above it that stays within the budget. The
lattice gives 40 groups in the partition (1.5% of its 3,211 um2, and 160
groups in the four copies) and 141 at the top (1.8% of its 9,856 um2).
The release run's figures are in the README.

19.3 Where the groups go
------------------------

A lattice point gets a group only where function cells lie within *P*/2
of it, so that no group stands where no logic is to mend. The stage finds
free sites and logic by query on the routed database, and no coordinate
is typed in.

- Free sites are those that fill and decap cells hold. Fill has no pins,
  so the router ran wires over it. A site is free for a spare only where
  no signal wire or via lies on a layer where the spare has a pin or an
  obstruction, with two sites of clearance: M1 for the gates and the tie
  cell, M1 and M2 for the flop, whose cell has M2 shapes.
- Each input and output pin of a spare, on M1, must have an M2 track
  above it that is free for three sites on each side, supply rails and
  their vias counted. The tie net reaches the pin through it, and so does
  a later fix.
- The group's anchor is the place nearest its point, within *P*/4, where
  a window of 8 um by seven rows holds free runs for the whole group.
  Where none is that near, the anchor stays on the point and the group's
  cells spread over the nearest free runs, so that no stretch of logic is
  left far from every spare. Each cell, widest first, takes the free
  place nearest the anchor.
- No spare straddles the edge of an exclusive region. A spare inside the
  west zone's region joins the region's group, so that the region still
  holds only its members.
- Fill is removed only under a spare, and the gaps that spares leave in a
  run of fill are filled again.

In the partition the groups spread over every part of the core that
holds logic: the request and response paths through the centre and the
logic beside the remap banks and the free-tag FIFO. SRAMs hold no logic
and get none. At the top the logic lies in the strip (the request and
response crossbars, the release merge and the request-buffer clusters
between the SRAM columns), in the west zone (the AHB-Lite slave, the TAP
and the BIST engine) and in the port buffers of the north band and the
channels. The crossbars run on M2 over the middle of the strip, so free
sites there are few, and groups near the crossbars spread more than
elsewhere.

19.4 Ties, outputs and registers
--------------------------------

Every input of a group's spares, the flop's clock, data, scan-in and scan
enable among them, is tied low through the group's TIELOx1, on one net
for the group. No spare input floats. The outputs are left open, with no
net. With all inputs low, each spare holds its output steady (the gates
high or low, the flop unclocked), and draws leakage alone.

The spare flops are tied off, not clocked from the tree. Clocked, each
would add its clock pin (0.48 fF) and a short wire to a leaf of the
routed and balanced tree, and draw about 1.5 uW at 1.125 GHz (clock-pin
internal energy and wire), 0.45 mW for the unit's 301 spare flops, 0.3%
of the 152.8 mW of the power-virus workload. The power is small; the
reason is the tree. Joining 40 flops a partition to its leaves would
route those leaf nets again and move their arrivals, which the release
1.1 tree was closed on (flat skew, the port-register window of section
14), and the ECO rule of section 19.6 routes only the new tie nets. A
later fix that takes a spare flop joins its clock pin to the nearest
leaf of the ``clk`` tree, as the release 1.1 stage did for its new
registers.

A spare flop lies on no scan chain. The scan check names the spare flops
it finds outside the chains, with this reason, and fails on any other
flop outside them. A fix that takes a spare flop puts it into the chain
ahead of the nearest scan flop, or leaves it out and lists it.

Spare cells are set do-not-touch in the database, and no later step of the
flow sizes, buffers or removes them: the stage is the last one that edits
the netlist, and the views and the GDS are written from its database.
Every size figure counts the spares apart from the function's cells.

19.5 Names
----------

A spare is named ``spare_gNNN_KIND`` and its tie net ``spare_gNNN_lo``,
with NNN the group's number at its level, for example
``spare_g012_nand2_1`` and ``spare_g012_tielo``. In the top's flat view a
partition's spares carry its instance name, ``u_host2/spare_g012_nor2_0``.
The integration notes list every group with its place.

19.6 Release 1.2 ECO
--------------------

The stage runs at each level on release 1.1's routed database, rebuilt
from the repository as ``make signoff`` does. Releases 1.0 and 1.1 stay
buildable.

- No start cell is moved, resized or removed. Pins, pin order and the
  outline stay, and so does the power grid.
- Fill is taken out only where a spare goes, and the gaps that the spares
  leave in its runs are filled again.
- Only the new tie nets are routed, globally and in detail. Every other
  routed net is held while the router runs, as in the release 1.1 stage.
  Nets with a non-default rule (the clock tree's root) are held too. The
  router keeps only the default spacing beside a held wire, so a tie net
  may pass a root wire inside its rule's wider spacing. A tie net never
  switches, so there it adds capacitance, which extraction counts, and no
  noise. The stage lists such wires in its reports. Where the router
  leaves a marker at a
  spare, that spare is moved to its next free place and its tie net
  routed again, in at most three rounds. No held net is ever released.
- The stage compares the wires of every other net with the start and
  fails if one changed.
- The stage fails if the final layout has a router marker or a negative
  setup or hold slack at either corner.

The partition's views are written again from its database. The top's
stage runs on the top of release 1.1 with the partition views of release
1.2, and its GDS is merged with the partition's new GDS.

19.7 Use in a metal-only change
-------------------------------

A later fix in the metal layers alone takes spares from the nearest group
that holds the kinds it needs:

1. Map each new gate of the patch (section 18.1) onto a spare of its kind,
   or of a kind that gives its function with a spare inverter (an AND2 as
   a NAND2 and an INVx2, a 2:1 multiplexer as an AO22x1 and an INVx2), or
   alone with inputs tied low or joined (an AND2 as an AO22x1 with one
   pair on the tie net, ``a | b & c`` as an AO22x1 with ``a`` on both
   inputs of one pair).
2. Clear the spare's do-not-touch mark, take its inputs off the group's
   tie net, join them to the patch's nets, and join its output to the
   loads. A spare flop's clock goes to the nearest ``clk`` leaf, and the
   flop goes into the chain ahead of the nearest scan flop or is listed
   in the scan check with its reason.
3. Destroy the wires of the nets that changed, route them again with every
   other net held, the clock tree's root too (section 19.6). A net of the
   fix that switches must keep the root's rule spacing, which the router
   does not keep beside a held wire, so its wires are checked against it.
   Sign off with the frozen check's ``base_layers`` kept: the same cells
   in the same places, fill too.

The gates and the wire of the fix must fit the path's margin; section
19.2 gives the wire's share.

19.8 Measurement
----------------

A project script (``make spare-report-LEVEL``, one of ``make signoff``'s
scripts) reads the final layout of each level. It reports the count of
groups and spares and their area share, and, for every standard cell of
the function, the Manhattan distance to the nearest spare of each kind of
the group's mix. Each kind passes where 95% of the function's cells lie
within its reach (17.8 um for the gates, the buffer and the tie cell, 28
um for the flop). The largest distance is reported, and the cells beyond
the reach are counted and the farthest named. Two bars hold for every
cell and every point: the nearest group (the mean place of its cells)
within 3*P*/4 = 16.5 um of each function cell, and, on the stage's
lattice rebuilt from the layout's rows, a group within *P*/2 of each point
that has logic near it, so that a group left out fails. The script also
fails on a group that lacks a kind of the mix, on a spare input that is
not on its group's tie net, and on a spare output that drives a net,
except for the spares that a fix has taken, which it counts apart and
leaves out of the reach figures.

At the top, the crossbars' M2 wires over the upper middle of the strip
leave no site for a spare flop, whose cell has M2 shapes on five of its
seven tracks. In run R6 the spare flop nearest to 680 of the top's
65,990 function cells (1.0%) lies beyond its reach, up to 37.3 um away;
the flop's 95th percentile is 19.9 um. A register fix there takes a flop
from farther off, or moves crossbar wires in the same metal change.

20 Release 1.3 metal-only ECO
=============================

Release 1.3 makes the change of section 17 in the metal layers alone, on
the spares of release 1.2 (section 19). The start of each level is its
release 1.2 routed database, rebuilt from the repository as ``make
signoff`` does. No cell is added, removed, moved or resized, fill
included; only connections, wires and vias change.

20.1 Patch
----------

The patch of each level is written by hand as gates of the spare mix
(``eco/1.3/cidr_host.patch`` and ``eco/1.3/cidr.patch``), not found by
random simulation. Each gate's inputs are named by their function over
registers and ports, for example the complement of ``request & write``,
and a script (``scripts/metal_patch.py``) finds the layout's nets that
compute it by evaluating every net whose support lies within the named
registers and ports on all input patterns. It then applies the patch to
the layout's netlist and proves, again on all patterns of their support,
the next state of each changed register against the written function.
Where a register's support is too wide (its read multiplexer), the
rewired gate input is proved instead, and the register is held on random
patterns. Every other register input and output port is compared with
the start on random patterns and must not change. The sign-off command's
``equiv`` then proves the final netlist against the synthesis of release
1.3's RTL. A gate of a kind that the mix lacks stops the script and the
stage, and so does a gate that leaves an input unnamed, since the stage
would leave that input on the tie net while the script evaluated the gate
without it. Where several nets compute a signal (a reset tree), the
script proves the patch on one of them and the stage joins the one whose
driver lies nearest to the spare. Such nets are equal with ``scan_en`` and
``test_mode`` at 0, so the script's proof holds in function mode, and
``equiv`` proves the netlist that the stage built, in the same mode.

The partition's patch, per half ``l`` (WRITE\ :sub:`l` is ``request &
write`` at the log's address, READ\ :sub:`l` the read select of the log
with reset and ``write`` folded in, as the layout has it):

.. table:: Patch of the partition

   ==================  ======  ============================================  ==================
   Cell                Kind    Function                                      Use
   ==================  ======  ============================================  ==================
   ``clear_l``         NOR2    WRITE\ :sub:`l`                               clear of the log
   ``keep_l``          AO22    ``rst_n`` & ~WRITE\ :sub:`l`                  OVERRUN kept
   ``hold_l``          NOR2    VALID & ~WRITE\ :sub:`l`                      VALID kept
   ``hold_l_n``        INV     its complement, into the VALID register's     VALID next state
                               next-state gate in place of ~VALID
   ``again_l``         NOR2    drop & VALID                                  a drop over a drop
   ``overrun_l_q``     INV     OVERRUN                                       read and hold
   ``overrun_l_next``  AO22    keep & (OVERRUN | again)                      OVERRUN next state
   ``overrun_l``       SDFH    the OVERRUN register                          new register
   ``log_l_read``      INV     READ\ :sub:`l`                                read select
   ``read30``          AO22    READ0 & OVERRUN0 | READ1 & OVERRUN1           read data bit 30
   ``logged1_set``     NAND2   drop1 | logged1                               tag bit 9
   ``logged1_next``    AO22    ``rst_n`` & (drop1 | logged1), second pair    tag bit 9
                               tied low
   ``logged1``         SDFH    set by half 1's first drop after reset        new register
   ``logged1_q``       INV     logged1                                       tag bit 9
   ``tag9_n``          NAND2   ~(READ1 & logged1), into the bit 9 term of    read data bit 9
                               the read multiplexer in place of
                               ~(READ1 & VALID1)
   ==================  ======  ============================================  ==================

Read data bit 30 was a register with its input tied low; its input now
takes ``read30``, and its tie cell is left without a load. The patch uses
21 gates and 3 registers, and each register's scan input goes through a
spare buffer (section 20.3): 27 spares in all.

At the top, a read of ``PARAMS`` loads ``ahb_hrdata`` from the global
read multiplexer in the first data-phase cycle. The layout holds the
complement of that load condition without the word's bits, and the
complements of the three word bits, so two NOR2 give the load of word 7,
and for each of bits 16, 17 and 20 an AO22 with both inputs of one pair
on the register's old next-state net adds the load: ``D = old | (low &
high)``. The top uses 5 gates and no register.

20.2 Spares taken
-----------------

Each new cell belongs at the mean place of what it joins: the drivers of
its inputs, the start cells whose inputs it takes over, and its
neighbours in the patch, relaxed in turns so that a chain of new cells
spreads along its path. A signal that many nets compute (a reset tree)
places nothing, and its pin joins the net whose driver lies nearest to
the spare. Each cell then takes the free spare of its kind nearest to its
place, in the patch's order. The table lists the spares that the stage
took in trial M3 (``runs/M1_metal_stage.rst``).

.. table:: Spares taken, by group

   ==========  ======================================================  ======================================
   Group       Cells taken                                             Patch cells
   ==========  ======================================================  ======================================
   g012        INV                                                     ``hold1_n``
   g015        NOR2, AO22, two INV, BUF, SDFH                          ``again1``, ``logged1_next``,
                                                                       ``hold0_n``, ``logged1_q``,
                                                                       ``logged1``
   g016        both NOR2, NAND2, both AO22, both INV, BUF, SDFH        ``again0``, ``hold1``, ``logged1_set``,
                                                                       ``read30``, ``overrun1_next``,
                                                                       ``log0_read``, ``log1_read``,
                                                                       ``overrun1``
   g019        both NOR2, NAND2, both AO22, both INV, BUF, SDFH        ``clear0``, ``hold0``, ``tag9_n``,
                                                                       ``keep0``, ``overrun0_next``,
                                                                       ``overrun0_q``, ``overrun1_q``,
                                                                       ``overrun0``
   g022        NOR2, AO22                                              ``clear1``, ``keep1``
   g080 (top   both NOR2, both AO22                                    ``params_low``, ``params_high``,
                                                                       ``revision16``, ``revision17``
   g096 (top   AO22                                                    ``revision20``
   ==========  ======================================================  ======================================

The partition takes 27 of its 440 spares from 5 groups, and the top 5 of
its 1,551 from 2. Groups g016 and g019 lie beside the registers of the
logs; the partition's register block stretches over about 60 um of the
core, from the logs to the read data registers.

20.3 Clock and scan of a taken flop
-----------------------------------

A taken spare flop is clocked from the leaf net of the ``clk`` tree whose
register sinks lie nearest to it, reached through buffers and inverters
from the ``clk`` port and never through a clock gate: the three new
registers are clocked every cycle, as their RTL is. In trial M3 the nearest
sinks lay 0.3 to 1.8 um away. Each flop goes into the scan chain ahead of
the nearest function scan flop and takes that flop's scan enable. The new
link from the previous flop is short and the new flop sits on another
leaf, so the first layout left 2.7 ps of hold on it at the fast corner.
The nearest free spare buffer therefore goes into the link into each
new flop, which gives it 20.9 ps or more; the link out of the flop, from
its QN to the next flop's scan input, has 27.3 ps or more and no
buffer. A chain with an odd number of new flops
changes its polarity after them, which the scan check reads from the
netlist.

20.4 Layers
-----------

The change may use the signal layers of the level's routing, M1 to M6 in
the partition and M1 to M7 at the top, with their vias. M1 is needed to
reach the spares' pins. The supply grid, the layers above and every base
layer stay as they are. A project script compares the GDS of releases
1.2 and 1.3 layer by layer (section 20.7).

20.5 Timing against the reach
-----------------------------

Most new cells lie within the 17.8 um reach of section 19.2 of the logic
that they join, but the two ends of each path are fixed. The logs'
registers, the drop registers and the address decode lie near groups
g016 and g019, while the read data registers lie about 50 um away, so
the legs of ``read30`` and of the read selects are 20 to 53 um long and
cost up to about 65 ps of wire. The paths through the patch had slack to
spare in release 1.2, so the legs are kept rather than taking more
spares; the slack through every new net in trial M3 is below.

.. table:: Slack through the patch's nets (trial M3, extracted)

   =====================================  =============  =============
   Paths through                          Setup, slow    Hold, fast
   =====================================  =============  =============
   read data bit 30 and its selects       +79.6 ps       +76.9 ps
   read data bit 9 (``tag9_n``)           +91.8 ps       +96.4 ps
   VALID and OVERRUN next states          +119.2 ps      +57.7 ps
   tag bit 9 register                     +373.5 ps      +47.8 ps
   scan links of the new flops            +660.4 ps      +20.9 ps
   top, ``ahb_hrdata`` bits 16, 17, 20    +40.0 ps       +65.2 ps
   =====================================  =============  =============

Each level's worst slack stays that of its own logic (section 20.6).

At the top, the crossbars' M2 wires over the upper middle of the strip
leave no spare flop within 28 um of 680 cells (section 19.8). A register
fix there would take a flop up to 37.3 um away, whose QN leg costs about
60 ps, more than the 44.45 ps share of section 19.2. It would suit a path
with that much slack, and else needs the crossbar wires over a nearer
site moved in the same metal change. Release 1.3's top patch lies in the
west zone and needs no flop.

20.6 Stage
----------

The stage (``flow/metal_eco.tcl``) runs at each level beside the
functional and spare stages. It reads the patch that the script wrote
from the level's release 1.2 netlist and finds cells, nets and spares by
query; no coordinate is typed in.

- A spare is free while its output drives no net; one taken by an
  earlier fix keeps its name but is not free. A spare taken loses its
  do-not-touch mark, its used inputs leave the group's tie net, and its
  output drives a new net. Unused inputs stay tied low.
- Only nets whose pins changed lose their wires and are routed again,
  globally and in detail: the new nets, the nets that they join, the
  clock leaves, the scan links and the tie nets that lost a pin. Every
  other net is held, the clock tree's root too, and its wires are
  compared with the start.
- The router keeps only the default spacing beside a held wire, so each
  root wire gets a routing blockage on its layer, wider than the wire by
  its rule's spacing less the default, while the nets are routed. The
  blockages are removed before the database is written, and the stage
  checks every switching net of the fix against the rule spacing.
- The stage fails on a router marker, a negative setup or hold slack at
  either corner, a changed held wire, a cell added, removed, moved or
  resized, a spacing breach, and a patch cell that no spare gives. The
  routing pass reports markers against the blockages, which are removed
  with them: those are counted apart, and any other marker of the pass
  fails the stage, as does any marker of the final check.
- ``make metal-paths-LEVEL`` (one of ``make signoff``'s scripts) times
  the paths through every net of the patch and fails below the patch
  margins of section 18.2, 25 ps of setup and 6 ps of hold.

The partition's views are written again from its database. The top's
stage runs on release 1.2's top with the partition views of release 1.3,
and its GDS is merged with the partition's new GDS. The sign-off
configurations name release 1.2's routed DEF as the start of the frozen
check and keep ``base_layers``, pins, pin order and outline.

20.7 Masks
----------

A project script (``make mask-diff-LEVEL``, one of ``make signoff``'s
scripts) compares the GDS of release 1.2 and release 1.3 of a level layer
by layer, flattened from the top cell, and lists the layers that differ.
It fails if any layer below M1 differs: wells, fins, gates, active,
implants, threshold layers, local interconnect and V0. The hand-off
notes list the changed masks of each level from its output.

20.8 Layers of the next fix
---------------------------

The next metal-only fix routes every net that it touches, tie nets and
clock leaves included, on M2 and M3 (``METAL_ROUTE_TOP_LAYER=M3``), the
lowest pair of layers that the router takes. M1 serves pin access, and
in the partition routing as well. Trial M5 (``runs/M5_metal_layers.rst``)
routed both of release 1.3's patches there, as listed below.

.. table:: Release 1.3's patches on M2 and M3 (trial M5)

   ===========  ================  ==================  ================================
   Level        Markers outside   Least setup, patch  Changed masks
                the blockages
   ===========  ================  ==================  ================================
   cidr_host    0                 +50.1 ps            M1 to M6, V1 to V5, as in 1.3
   cidr         0                 +29.2 ps            M1 to M6, V1 to V5 (1.3 adds M7
                                                      and V6)
   ===========  ================  ==================  ================================

The fix climbs one layer at a time, each climb a new run of the stage,
and only when the range leaves a router marker that is not against the
temporary blockages, the final check finds a marker, or a path through
the patch falls below the patch margins (section 20.6). A climb up to
the highest layer of the start wires that the fix removes costs no
further mask; each layer above it adds a metal and a via mask.

The routing range does not give the list of changed masks. A touched
start net loses its whole wire, so the layers of its old wire change
too: in trial M5 the partition's new wires lay on M1 to M3, yet M4 to M6
and V3 to V5 differed, because 23 of its 28 touched start nets had wires
on M4 or above. The top's compare also takes in the partitions. The
masks of a fix are therefore read from the compare of section 20.7 at
each level, and the hand-off lists them from its output.

21 Release 2.0 power and margin recovery
========================================

Release 2.0 is a new full-mask implementation of release 1.3's function.
Both levels are synthesized, placed, clocked and routed anew (``make
release-2.0``, ``FLOW_RELEASE=2.0``), with the top's outline, pins and pin
order of release 1.3 and the partition's core of release 1.3. Its targets
are a unit power of at most 145 mW under the power-virus workload, at
least +25 ps of setup at the slow corner and at least +8 ps of hold at the
fast corner at the partition, the top and flat, and every other target of
this specification.

21.1 Breakdown
--------------

The levers come from release 1.3's breakdown (run B1). Of its 152.8 mW,
the 28 SRAMs take 84.1 mW at the 3 mW a macro of section 13, and the
partitions' and top's own cells take 32.4 mW and 4 x 7.9 mW. Clock pins of
registers, clock buffers and the top's repair buffers are the largest
groups that a layout or RTL change can reach. Leakage is 0.16 mW, so no
threshold-voltage lever pays.

21.2 Levers
-----------

Each lever was named with its cost and expected saving before its run,
and is kept only where its run paid.

.. list-table:: Levers of release 2.0
   :header-rows: 1
   :widths: 6 38 24 12 20

   * - No.
     - Lever
     - Cost
     - Expected
     - Measured (run)
   * - L1
     - Clock gate a queue entry of the release merge (RTL)
     - 160 ICGs, one enable per entry
     - 2.4 mW
     - with L2: -7.0 mW (N1)
   * - L2
     - Clock gate the outstanding bits, 16 a gate (RTL)
     - 48 ICGs a partition
     - 3.2 mW
     - partition -1.22 mW each (N1)
   * - L3
     - Copies of ``ports_closed`` for each consumer group (RTL)
     - 11 registers
     - flat path
     - worst flat path moved (N1)
   * - L4
     - No crosstalk repairs on the routes
     - slower edges over the partitions
     - 4.4 mW
     - -0.41 mW, 6,000 cells (N2)
   * - L5
     - Top trees without BUFx12f, hold repaired on routes only
     - deeper trees
     - 1.5 mW
     - -0.65 mW, flat +27 ps (N3)
   * - L6
     - Clock gates on the SRAM port clocks (RTL)
     - 56 ICGs, SRAM feeds of the tree reworked
     - tens of mW
     - none at 3 mW a macro, dropped (N5)
   * - L7
     - Setup slack above a margin given back for power after the tree
     - slack down to 22 ps (partition) and 28 ps (top) before routing
     - 1 mW
     - top -0.56 mW, partition none (N8)

L4 saved less than the buffers drew, because the receiving cells then see
slower edges: their internal power rose by most of the buffers' 3.4 mW.
L6 put a clock gate on each SRAM port clock, opened by the port's enable.
The view charges each macro's energy on every edge of each port clock,
and the workload reads and writes each SRAM in 13 to 37% of cycles, so
trial N5 counted the partition's SRAMs at 4.44 mW in place of 15.67 mW.
Section 10 counts each SRAM at 3 mW in the power-virus analysis, with
both ports active in every cycle, so that saving is not one that the
power figure may take: with each SRAM at 3 mW, N5 came to 144.99 mW, as
much as without the gates (review finding H1). L6 was dropped, and the
RTL is release 1.3's again.

L7 gives the setup slack above a margin back for power after the tree
(``repair_timing -recover_power``), by smaller cells and higher threshold
voltages on the paths that have it. At the top it saved 0.56 mW in trial
N8; the partition's power did not change.

The levers were measured over the whole workload run, on which run R9
(the settings of N8) drew 145.115 mW, 0.115 mW over the target. Sign-off
now counts power over the run's measuring window alone (section 13), and
on that basis release 2.0 as laid out in run R10 draws 176.7 mW, 31.7 mW
over the target. The 28 SRAMs take 89.5 mW, 3 mW a macro and their
leakage, the four partitions' own cells 4 x 10.5 mW and the top's 45.2
mW. No lever has been tried on the windowed figure.

21.3 Spares
-----------

Release 2.0 places the spare groups of section 19, with its mix, lattice
and pitch, after detailed placement and ahead of the clock tree
(``flow/spare_place.tcl``). The legalizer makes room for them, so every
lattice point with logic near gets its group, and the tie nets are routed
with the clock's rule spacing in place.
