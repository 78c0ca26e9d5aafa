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
specification. The main figures are listed below. Figures marked as
estimates are the plan's and will be replaced by those of the first
synthesis and layout.

.. table:: Main figures

   ==============================  =============================================
   Item                            Value
   ==============================  =============================================
   Kit                             ASAP7, signal layers M1 to M7
   Clock                           1.125 GHz (889 ps)
   Ports                           4 host and 4 device ports, 2 lanes each way
   Throughput, each host           2 requests and 2 responses a cycle
   H2D latency                     6 cycles (limit 8)
   Tags per host                   512
   Cells (estimate)                106,000 (4 x 22,000 + 18,000)
   SRAMs                           28 of 128 words x 64 bits
   Die (estimate)                  326 x 178 um
   Power virus (estimate)          150 mW
   ==============================  =============================================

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
                                                                      (est.)           layers
   ==========  =============  ======  ==============================  =======  ======  ========
   Top         ``cidr``       1                                       18,000   8       M1 to M7
   Partition   ``cidr_host``  4       ``u_host0`` to ``u_host3``      22,000   5 each  M1 to M6
   ==========  =============  ======  ==============================  =======  ======  ========

Partition ``u_host{h}`` serves host ``h``. M8 and M9 carry power only. The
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
   Partition  Response path                      centre, from the north edge southward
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

Each request lane ``l`` of a partition owns half ``l`` of the tags. At 512
tags, tag bit 8 is the half, the remap bank is tag bits [8:7] and the bank
word is tag bits [6:0]. A half issues at most one tag a cycle and writes
only into its two banks, so the two halves share no bank. The planned
stages follow.

.. table:: Request path, without stalls

   =====  ========================================================================
   Cycle  Stage
   =====  ========================================================================
   0      request from the crossbar written into the lane's 8-entry input queue
   1      cache ID map lookup, local ID registered, credit pulse on ``xreq{l}_credit``
   2      tag popped from the half's pop staging (tag issue), outstanding bit set,
          remap entry encoded and written into its bank
   3      header stamped into the host output register
   4      request valid at the host pins
   =====  ========================================================================

The remap write ends in cycle 2, before the request reaches the host, so a
response cannot read an entry older than its request. A request with no
matching local ID is dropped before a tag is popped. A host that holds its
ready low stops the output register and a skid register behind it, the
stall reaches the input queue, and the top stops sending when its eight
credits for the lane are spent.

5.2 Response path
-----------------

Host response lane ``l`` serves half ``l`` alone. The partition's stages
are cycles 0 to 3 of the H2D latency table in section 7.3. In cycle 1 the
lane is checked and the tag's outstanding bit is read. A final response
tests and clears the bit in that one stage, so a duplicate in the next
cycle finds it clear. A non-final response tests the bit and leaves it set.
A response on the other half's lane, or whose tag is not outstanding, is
dropped and counted and raises a protocol event.

In cycle 2 the bank is read. In cycle 3 the (29,23) SEC-DED code is checked
and the original CQID and cache ID are put back. A single-bit error is
corrected, counted and reported as an event, and the response goes on. A
double-bit error drops the response, counts it and raises an event. If the
response was final, its outstanding bit is already clear and its tag is
pushed to the free list inside the partition at once. If it was a
WritePull, the tag stays outstanding until its final response arrives.

A response enters the ``xrsp`` output register only with a credit of its
device. The partition holds four credits for each device on each lane. When
a stalled device's four credits are spent, the next response for it waits
in cycle 3, the lane stops, the host response ready falls, and responses
for other devices on that lane wait too.

5.3 Free-tag FIFO
-----------------

One SRAM holds the free queues of both halves. At 512 tags a word holds
eight 8-bit in-half tags, half 0 uses words 0 to 31 and half 1 words 32 to
63. The write port serves half 0 on even cycles and half 1 on odd cycles,
and so does the read port.

Each half has two words of push staging and two of pop staging, the second
pop word being prefetched. A half pushes at most two tags a cycle (a
release and a tag freed by a double-bit error, the release first), so a
staging word fills in four cycles at the least, and the half's write slot
comes every second cycle. A half pops at most one tag a cycle, so a pop
word lasts eight cycles, against a read slot every second cycle. One
staging word can therefore wait for its slot while the other fills, and no
tag waits for a free word. When a half's queue in the SRAM and its pop
staging are both empty, pops are taken straight from its push staging. A
freed tag can then be issued again in the cycle after it is pushed.

After reset a fresh-tag counter issues never-used tags in ascending order
before any freed tag, so the SRAM needs no initialization. A popped tag is
always the oldest free tag of its half.

5.4 Remap table
---------------

The remap table is four banks, one SRAM each. An entry holds 23 bits of
data, protected by 6 check bits in bits [28:0] of the word.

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

The write mask leaves bits [63:29] unwritten. Each bank takes at most one
write (from the request path of its half) and one read (from the response
path of its half) a cycle. A tag is not written again while it is
outstanding, so a response always reads the entry of its request. The
error-injection registers flip the chosen bits of the next write of an
armed half.

5.5 Outstanding bitmap
----------------------

The bitmap holds one register bit a tag, 256 a half. The request path sets
a bit at tag issue and the response path of the same half tests and clears
it. A tag cannot be issued and cleared in the same cycle, because a tag
that is outstanding is not in the free list.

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
four partitions. In each cycle each device lane reads one entry from one
of its regions, and each partition lane takes one request if the top holds a
credit for it. The four regions of a device lane act as its virtual output
queues, and the allocator serves each lane's oldest waiting request first,
then round-robin. The entry is read from the SRAM and carried across the
strip in two register stages to the partition's input queue.

The top holds eight credits for each partition lane. A lane sustains one
request a cycle while its credit loop (allocation, SRAM read, two strip
stages, the queue, the credit pulse and the counter update) closes within
eight cycles. The planned stages close it in about six.

6.3 Response crossbar
---------------------

The response crossbar has two planes. Plane ``l`` joins response lane
``l`` of all four partitions to response lane ``l`` of all four devices.
Each partition lane has a virtual output queue of four entries for each device,
entered through the top's strip register, so a response waiting for a busy
device does not block one for an idle device while credits remain. Each
device lane grants one source a cycle, round-robin, and registers its
output. An entry that leaves its queue returns a credit to the partition on
``xrsp{l}_credit[d]``.

One partition lane sends to a single device at one response a cycle only
if that credit loop closes within four cycles. In the planned stages the
credit is spent in cycle 3, the entry leaves its queue at the grant in
cycle 5, the pulse is registered and the partition's counter can spend it
again in cycle 7, a loop of four cycles with none to spare.

6.4 Release merge
-----------------

A response leaves the unit when its device takes it. If it is final, its
tag is pushed into the release queue of its partition and half. There are
eight queues, one for each partition and half. Each takes up to four pushes
a cycle (one from each device lane of the plane) and sends one release a
cycle on ``rel{l}``, which the partition always accepts.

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
64 GT/s. The figures that the bench measures are listed below with their
limits.

.. table:: Performance figures

   ==============================================  =============  ======  ============
   Figure                                          Limit          Plan    Measured
   ==============================================  =============  ======  ============
   Requests stamped a cycle, lowest partition      at least 2.0   2.0     not yet run
   H2D latency without contention, cycles          at most 8      6       not yet run
   ==============================================  =============  ======  ============

7.2 Round trip
--------------

A tag's lifetime runs from the cycle it is issued to the first cycle in
which it can be issued again. Each half issues one tag a cycle and holds
``TAGS_PER_HOST``/2 tags, so a partition stamps two requests a cycle while
the lifetime stays below ``TAGS_PER_HOST``/2 cycles, which is 256 at 512
tags. The requirement's round trip of 256 cycles at 512 tags is this
lifetime.

The host turnaround is counted at the unit's pins, from the transfer of a
request on ``host{h}_req{l}`` to the transfer of its final response on
``host{h}_rsp{l}``. The lifetime is the host turnaround plus the unit's own
share. The share is the plan's estimate, from the stages of sections 5 to
7.3, and will be replaced by the figure measured on the RTL.

.. table:: Unit's share of the tag lifetime (estimate)

   =============================================  ======
   Part                                           Cycles
   =============================================  ======
   Tag issue to request at the host pins          3
   Response at the host pins to the device pins   6
   Device acceptance to the half's push staging   4
   Push staging to the next issue                 1
   Total                                          14
   =============================================  ======

At 512 tags the host turnaround must therefore stay below about
256 - 14 = 242 cycles. At 768 tags a half holds 384 tags, and the
turnaround may reach about 384 - 14 = 370 cycles, which also covers 256
cycles counted at the pins. The share holds without contention. A device
that delays taking a response adds its delay to the lifetime. The bench's
exhaustion run works at the stated limit.

7.3 H2D latency
---------------

The H2D latency is counted from the cycle a response is valid at the host
pins to the cycle it is valid at the device pins. Without contention it is
six cycles, against a limit of eight.

.. table:: H2D latency without contention

   =====  ======  ===========================================================
   Cycle  Level   Stage
   =====  ======  ===========================================================
   0      Host    response valid at the host pins, captured by the input register
   1      Host    lane check, outstanding bit tested and cleared, bank read address
                  registered
   2      Host    bank read, data registered
   3      Host    SEC-DED correction, CQID and cache ID restored, ``xrsp`` output
                  register
   4      Top     strip register, entry of the virtual output queue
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
because the kit's scan flops have no asynchronous reset. The reset is
distributed as a pipelined tree with one register stage at each partition
boundary, so a partition enters and leaves reset a cycle or more after the
top.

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
at most 256 tags outstanding, each with at most one WritePull and one final
response, so the backlog takes at most 512 cycles, also inside the window.
Each partition counts the window from the release of its reset. The top's
count, which gates the credits, ends no earlier than the partitions'
counts, so a response to a request issued after the reset cannot arrive
inside a window.

8.3 Credits and traffic enable
------------------------------

Credits start when the drain window has ended and ``CTRL.TRAFFIC_EN`` is 1.
``CTRL.TRAFFIC_EN`` resets to 0, so software loads the cache ID map of each
partition during or after the window and then sets it. Each region then
returns its 32 credits, one a cycle, through its pending-credit counter.
``dev{d}_credit_clear`` falls in the cycle in which the first credit pulse
of port ``d`` is driven, and the device port counts credits from that
pulse on. Software can read in ``STATUS`` whether the window has ended and
whether credits have started.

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
readies are low, and device response valids are low. The AHB-Lite slave and
the BIST status stay usable during and after the run. Traffic resumes only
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

``TAGS_PER_HOST`` is the parameter that moves the size most. It is planned
at 512, and the RTL also supports 768. The values considered are compared
below.

.. table:: Tags per host

   ======  ========  =========  =============  ================  ============  ==============
   Tags    TAG_BITS  Tags a     Remap entries  FIFO tags a word  FIFO words a  Host
                     half       a word                           half (total)  turnaround
   ======  ========  =========  =============  ================  ============  ==============
   256     8         128        1              9 of 7 bits       15 (30)       below 114
   512     9         256        1              8 of 8 bits       32 (64)       below 242
   768     10        384        2              7 of 9 bits       55 (110)      below 370
   1024    10        512        2              7 of 9 bits       74 (148)      below 498
   ======  ========  =========  =============  ================  ============  ==============

512 is the planned value. 768 is allowed and fits the same macros, with two
29-bit remap entries packed in a word. 256 is excluded because the
throughput target would then hold only for lifetimes below 128 cycles,
which fails the round trip of 256 cycles. 1024 is excluded because its free
queues need 148 words, more than the 128 of the one FIFO SRAM. The cells
are counted at the first synthesis and the parameter is set to whichever of
512 and 768 is nearer 22,000 cells a partition. If the count is still far
off, the planned size is corrected here, and no logic is added or cut to
meet it.

The other sizes are fixed. They are listed below with their reasons.

.. table:: Fixed parameters

   ==================  =====  ==================================================
   Parameter           Value  Reason
   ==================  =====  ==================================================
   ``REGION_DEPTH``    32     four regions fill one 128-word buffer SRAM
   ``XREQ_CREDITS``    8      partition input queue depth, above the credit loop
   ``XRSP_CREDITS``    4      virtual output queue depth, equal to the credit loop
   ``RELEASE_DEPTH``   20     16 queue entries and 4 device output registers
   ``MAX_TURNAROUND``  1000   longest host turnaround allowed across a reset
   ``DRAIN_CYCLES``    1024   above ``MAX_TURNAROUND`` by 24 cycles
   ==================  =====  ==================================================

10 Memories
===========

The unit has 28 SRAMs, each a ``fakeregfile_128x64`` of 8.36 by 33.6 um
with all signal pins on its left 33.6 um edge on M4 and power pins on M4.
They are listed below.

.. table:: SRAMs

   ===============  =========  ======  ==================  ============  ======================
   Memory           Level      Copies  Contents            Orientation   Place
   ===============  =========  ======  ==================  ============  ======================
   Request buffer   Top        8       4 regions of 32     MY and R0     two clusters at the
                                       headers                           strip's ends
   Remap bank       Partition  16      128 entries         MY west,      two columns of two
                                                           R0 east
   Free-tag FIFO    Partition  4       free queues of      R0 or MY      below the banks
                                       both halves
   ===============  =========  ======  ==================  ============  ======================

The kit's Liberty view of the SRAM is in ns and pF and typical only.
Sign-off derates it by 10% and reads a standard-cell Liberty first to set
the units. Timing, power and IR figures that rest on it are estimates.
Each SRAM counts 3 mW in the power-virus analysis. The kit's view
charges 1.345 pJ for each edge of each of its two clocks, about 6 mW at
1.125 GHz, so a committed script writes a run-time copy of the view with
0.667 pJ an edge, which gives 3 mW with both ports active in each cycle.

11 Sizes and margins
====================

The sizes below are the plan's estimates. The first synthesis will give the
cell areas and replace them.

11.1 Partition
--------------

A partition holds about 3,400 um2 of cells (22,000 cells at about
0.155 um2) and 5 x 8.36 x 33.6 = 1,405 um2 of SRAM, 4,805 um2 in all. At
the starting utilization of 54% it needs 4,805 / 0.54 = 8,898 um2, which at
1:2 is 66.7 by 133.4 um. The core is set to 67 by 134 um (8,978 um2).

11.2 Die
--------

The die dimensions are built up below.

.. table:: Die dimensions

   ===========  ==============================================  ======
   Direction    Parts                                           um
   ===========  ==============================================  ======
   Width        2 + 24 (west zone) + 4 x 67 + 3 x 10 + 2        326
   Height       2 + 134 (partitions) + 40 (strip) + 2           178
   ===========  ==============================================  ======

The outline is 1.83:1, close to the 2:1 target, and 0.058 mm2. The strip's
height is set by the SRAMs, which stand upright at 33.6 um, with 6.4 um for
rows above them. The channels between partitions are 10 um, below the
12 um limit. They carry only the top's power straps and are kept free of
cells. The west zone is 24 um wide over the full height, 4,176 um2 for the
AHB-Lite slave, the TAP and the BIST engine.

The top's 18,000 cells take about 2,790 um2. The strip offers
298 x 40 - 8 x 281 = 9,670 um2 outside its SRAMs, and with the west zone
the top's own area is about 13,850 um2, so the top sits near 20%
utilization. The strip's width follows the partitions and its middle is
kept for routing (section 11.4).

11.3 Pins
---------

The pin counts of each edge are checked against its length below.

.. table:: Pins on each edge

   ==========================  ======  ========  ==================
   Edge                        Pins    Span, um  Average pitch, um
   ==========================  ======  ========  ==================
   Top north, each host        204     67        0.33
   Top south, four devices     844     300       0.36
   Top west                    149     174       1.17
   Partition north             204     67        0.33
   Partition south             368     67        0.18
   ==========================  ======  ========  ==================

A device port has 139 request pins and 72 response pins. The partition's
south edge is the densest. Its 368 pins need 35 um of edge at a pitch of
two M5 tracks (0.096 um), and the two devices' 278 request pins under a
cluster need 27 um at the same pitch.

11.4 Strip routing
------------------

Only M2, M4 and M6 run east to west, and an upright SRAM blocks M1 to M4
over 33.6 um of the strip's 40 um. Across the full height the strip has
1,111 M2, 833 M4 and 625 M6 tracks, 2,569 in all. Above an SRAM only
177 M2, 133 M4 and the 625 M6 tracks remain, 935 in all, or about 640 that
can be used. About 1,100 wires (both request planes, both response planes,
the releases, and the register, BIST and scan buses) cross the middle of
the strip. They fit only where the strip is free of macros, where they use
43% of the tracks. The buffer SRAMs therefore stand at the strip's ends and
its middle holds no macro. This is finding R11 of the Heimaey-CIDR design
review.

12 Floorplan
============

The die is about 2:1. The four partitions stand in a row along the north
edge, the strip runs under them and the west zone holds the AHB-Lite slave,
the TAP, the BIST engine and the clock and reset entry.

::

     north:   host0 pins     host1 pins     host2 pins     host3 pins
    +------+-------------+--+-------------+--+-------------+--+-------------+
    | west |   u_host0   |ch|   u_host1   |ch|   u_host2   |ch|   u_host3   |
    | zone |  67 x 134   |10|             |  |             |  |             |
    | AHB  |             |  |             |  |             |  |             |
    | TAP  |             |  |             |  |             |  |             |
    | BIST +-------------+--+-------------+--+-------------+--+-------------+
    | clk  | [M|M] [M|M]   request and response crossbars,  [M|M] [M|M]     |
    | rst  | dev0  dev1    release merge (no macros)        dev2  dev3      |
    +------+------------------------------------------------------------------+
     south:   dev0 and dev1 req pins    dev response pins    dev2 and dev3 req pins

The floorplan follows these rules:

- Each device's two buffer SRAMs are mirrored (MY and R0) so that their pin
  edges face a shared column of lane logic. Devices 0 and 1 stand at the
  west end of the strip and devices 2 and 3 at the east end.
- The middle of the strip carries the crossbars on M2, M4 and M6, with M5
  and M7 for the drops into the partitions and to the device pins.
- The SRAMs are not laid flat (R90). That would save strip height, but
  their M4 pins would then lie on a horizontal edge that only a via from M5
  could reach.
- Devices 0 and 1 place their request pins under the west cluster and
  devices 2 and 3 under the east cluster. The device response pins spread
  along the south edge.
- In a partition the four remap banks stand in two columns of two against
  the west and east edges, pins facing the centre, half 0 on the west. The
  free-tag FIFO stands below them, near the request input.
- In a partition the request path runs north from the south edge and the
  response path south from the north edge, through the centre.
- The SRAMs are R0 or MY, on the placement grid, with a halo that leaves
  room for about five hold buffers at each pin.
- Pins are placed by script, each interface spread over the span of its
  partition or device port.
- The first top floorplan checks the strip's height against global-route
  overflow.

13 Power grid and IR drop
=========================

Bumps stand at a 50 um pitch over the die, with VDD and VSS alternating in
a checkerboard. The die takes about 6 by 3 bump sites. The grid's layers
are listed below.

.. table:: Power grid

   =========  ======  ================================================================
   Layer      Level   Use
   =========  ======  ================================================================
   M9, M8     Top     straps under the bumps, each bump landing on both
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
is estimated below. Each SRAM counts 3 mW (section 10), and the cells' share
is spread in proportion to the cell counts.

.. table:: Power-virus estimate

   ===============  ==========  ==========  =======  ===========  ============
   Part             SRAMs, mW   Cells, mW   mW       Area, mm2    W/mm2
   ===============  ==========  ==========  =======  ===========  ============
   Each partition   15          13.7        28.7     0.0090       3.2
   Top's own area   24          11.2        35.2     0.0221       1.6
   Unit             84          66          150      0.058        2.6
   ===============  ==========  ==========  =======  ===========  ============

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

14 Clock tree and threshold voltages
====================================

``clk`` enters on the west edge at the strip's height. The top's trunk runs
east along the top of the strip, just under the partitions, on M6 with
double width and double spacing. It taps each partition's clock pin at the
middle of the partition's south edge, and each partition builds its own
tree from that pin. SRAM clock pins are taken off the tree while it is
built and joined to the register tree afterwards. Clock buffers are spread
along the trunk, not bunched beside the SRAM rows.

Insertion delay must be at most 595 ps and skew at most 100 ps, counted flat
over all register and SRAM clock pins of the unit at the slow corner with
the 5% late derate. All sinks are budgeted into one window, as below.

.. table:: Clock budget

   ===========================================  ===================  ============
   Segment                                      Budget               Tolerance
   ===========================================  ===================  ============
   ``clk`` pin to the partition clock pins      300 ps               10 ps
   Partition clock pin to its sinks             220 ps               17.5 ps
   All sinks of the unit                        492 to 548 ps
   Latest sink with the 5% late derate          575 ps (limit 595)
   Skew, with the derate                        58 ps (limit 100)
   ===========================================  ===================  ============

The window's ends are 300 - 10 + 220 - 17.5 = 492.5 ps and
300 + 10 + 220 + 17.5 = 547.5 ps, 55 ps apart. With the late derate the
latest sink is at 548 x 1.05 = 575 ps, 20 ps inside the limit. The top's
registers and SRAMs are balanced into the same window. Sign-off counts
only the registers of each level, so a project script measures insertion
and skew flat.

The share of SLVT cells must stay at or below 32%. LVT is the default and
SLVT is used only where a path needs it. A project script counts the share
at each level and over the unit.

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

No chain ends on the first stage of a synchronizer. ``scan_en`` gets a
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

The TAP follows IEEE 1149.1, with IDCODE, BYPASS and the BIST control and
status registers. It sits in the west zone and runs on ``tck`` at 25 MHz.
``tdo`` changes on the falling edge of ``tck``.
