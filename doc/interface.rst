.. ============================================================================
.. interface.rst  Ports, registers and transfer rules of the unit
.. ============================================================================

=====================================
Heimaey-CIDR interface specification
=====================================

Heimaey-CIDR sits between four host ports and four device ports of a CXL
switch. Device-to-host (D2H) requests enter on the device ports, get a host
tag and a host-local cache ID and leave on the host port that their header
selects. Host-to-device (H2D) responses enter on the host ports, get the
device's CQID and cache ID back and leave on the device port of their
request. This document gives what is seen at the ports and registers of the
top ``cidr`` and of the partition ``cidr_host``. Sizes are those of
``TAGS_PER_HOST`` = 768, the value the unit is built with.

1 Conventions
=============

All ports of the ``clk`` domain are sampled and driven on the rising edge of
``clk``. A *cycle* is one period of ``clk``. A transfer on a valid and ready
pair takes place on a rising edge at which both are high. A *pulse* is a
signal high for exactly one cycle; a credit bus carries one credit for each
bit that is high in a cycle. Every output of the top comes from a register,
and every input of the top is registered before it reaches logic other than
the load enable of a holding register.

The names below use ``h`` for a host (0 to 3), ``d`` for a device (0 to 3),
``l`` for a lane (0 or 1) and ``r`` for a host region (0 to 3).

2 Message layouts
=================

The D2H request header has 64 bits. Toward the host, the CQID field carries
the tag, zero-extended, the cache ID field carries the host-local cache ID,
and the host select field carries zero. All other fields pass unchanged.

.. table:: D2H request header

   ============  ==========  ==========================================  ==============================
   Bits          Field       From the device                             To the host
   ============  ==========  ==========================================  ==============================
   [4:0]         opcode      request opcode                              unchanged
   [16:5]        CQID        device's command queue ID                   tag, zero-extended
   [17]          NT          non-temporal hint                           unchanged
   [21:18]       cache ID    device's cache ID                           host-local cache ID
   [23:22]       host        host select                                 zero
   [63:24]       address     address bits 45 to 6                        unchanged
   ============  ==========  ==========================================  ==============================

The H2D response has 34 bits. From the host, the CQID field carries the tag
and the cache ID field the host-local cache ID. Toward the device both are
restored from the remap entry of the tag; the other fields pass unchanged.

.. table:: H2D response

   ============  ==========  ==========================================  ==============================
   Bits          Field       From the host                               To the device
   ============  ==========  ==========================================  ==============================
   [3:0]         opcode      response opcode                             unchanged
   [15:4]        data        response data                               unchanged
   [17:16]       RSP_PRE     response pre-field                          unchanged
   [29:18]       CQID        tag, zero-extended                          original CQID
   [33:30]       cache ID    host-local cache ID                         device's cache ID
   ============  ==========  ==========================================  ==============================

A response is *final* when it ends the life of its tag. Every opcode is
final except WritePull (``4'b0001``), which a host sends apart from its GO,
and Fast_GO_WritePull (``4'b1101``), which ExtCmp (``4'b0110``) follows.
A final response clears the tag's outstanding bit, and the tag returns to
the free list once the response has been accepted by its device. A
non-final response is restored and delivered but keeps the tag outstanding.

The tag is ``TAG_BITS`` = 10 bits wide. Bit 9 is the *half* and bits [8:0]
are the index in the half. A half holds 384 tags, indices 0 to 383, so a tag
is 512 times its half plus its index (0 to 383 in half 0, 512 to 895 in
half 1). Indices 384 to 511 are never issued. Request lane ``l`` of a host
issues tags of half ``l`` alone, and the host must return each response on
the response lane of the tag's half.

3 Top-level ports
=================

The top's ports follow, grouped by interface. Directions are those of the
unit.

.. table:: Host ports, north edge, budget 400 ps

   ===============================  =====  ======  ===============================================
   Port                             Dir    Width   Function
   ===============================  =====  ======  ===============================================
   ``host{h}_req{l}_valid``         out    1       stamped D2H request valid
   ``host{h}_req{l}_hdr``           out    64      stamped header
   ``host{h}_req{l}_ready``         in     1       host takes the request
   ``host{h}_rsp{l}_valid``         in     1       H2D response valid
   ``host{h}_rsp{l}_data``          in     34      response from the host
   ``host{h}_rsp{l}_ready``         out    1       unit takes the response
   ===============================  =====  ======  ===============================================

.. table:: Device ports, south edge, budget 356 ps

   ===============================  =====  ======  ===============================================
   Port                             Dir    Width   Function
   ===============================  =====  ======  ===============================================
   ``dev{d}_req{l}_valid``          in     1       D2H request valid, spends one credit
   ``dev{d}_req{l}_hdr``            in     64      D2H request header
   ``dev{d}_req{l}_credit``         out    4       credit pulse for host region ``r`` on bit ``r``
   ``dev{d}_credit_clear``          out    1       device port clears the credits it holds
   ``dev{d}_rsp{l}_valid``          out    1       restored H2D response valid
   ``dev{d}_rsp{l}_data``           out    34      restored response
   ``dev{d}_rsp{l}_ready``          in     1       device takes the response
   ===============================  =====  ======  ===============================================

.. table:: AHB-Lite, interrupt, test, clock and reset ports, west edge

   ===============================  =====  ======  ===============================================
   Port                             Dir    Width   Function
   ===============================  =====  ======  ===============================================
   ``ahb_hsel``                     in     1       slave select
   ``ahb_haddr``                    in     16      byte address
   ``ahb_htrans``                   in     2       transfer type
   ``ahb_hwrite``                   in     1       write
   ``ahb_hsize``                    in     3       size (every access is taken as a word)
   ``ahb_hburst``                   in     3       burst type (not used)
   ``ahb_hprot``                    in     4       protection (not used)
   ``ahb_hwdata``                   in     32      write data
   ``ahb_hready``                   in     1       previous transfer complete on the bus
   ``ahb_hrdata``                   out    32      read data
   ``ahb_hreadyout``                out    1       this slave's transfer complete
   ``ahb_hresp``                    out    1       0 OKAY, 1 ERROR
   ``irq``                          out    1       interrupt, active high
   ``tck``                          in     1       TAP clock, 25 MHz, asynchronous
   ``tms``                          in     1       TAP mode select
   ``tdi``                          in     1       TAP data in
   ``tdo``                          out    1       TAP data out, changes on falling ``tck``
   ``trst_n``                       in     1       TAP reset, asynchronous, active low
   ``scan_en``                      in     1       scan shift enable
   ``test_mode``                    in     1       test mode
   ``scan_in``                      in     21      scan chain inputs
   ``scan_out``                     out    21      scan chain outputs
   ``clk``                          in     1       core and fabric clock, 1.125 GHz
   ``rst_n``                        in     1       reset of the ``clk`` domain, active low
   ===============================  =====  ======  ===============================================

``scan_in[15:0]`` and ``scan_out[15:0]`` serve the partitions, four chains
each (host ``h`` on bits ``4h`` to ``4h+3``), ``[19:16]`` the top's ``clk``
chains and ``[20]`` the ``tck`` chain. In the RTL the scan outputs are tied
low; the chains are stitched in the layout.

4 Transfer rules
================

4.1 Device request ports
------------------------

A device port holds, for each lane and each host region, a count of
credits. After ``dev{d}_credit_clear`` falls, the count starts at zero and
grows by one for each credit pulse. The device may raise
``dev{d}_req{l}_valid`` with a header whose host field is ``r`` only while
it holds a credit for region ``r`` of lane ``l``, and spends that credit.
A device may use either lane for any request; a lane whose regions fill up
moves its traffic to the other lane.

The unit returns a credit for region ``r`` when an entry of that region is
read out of the lane's buffer. After reset it returns 32 credits for every
region, one a cycle per region, once the drain window has ended and
``CTRL.TRAFFIC_EN`` is 1 (section 7). Credits of one region are returned
at most one a cycle, from a pending-credit counter, so the first 32 credits
and read-out returns never collide.

``dev{d}_credit_clear`` is high while ``rst_n`` is asserted and stays high
until the cycle in which the first credit pulse appears on either lane of
port ``d``; in that cycle it is low. While it is high the device port
clears every credit it holds and must not send. A request that arrives while
``dev{d}_credit_clear`` is high, while the ports are closed after BIST, or
for a region whose buffer is full, is dropped and, unless the unit is in
reset, counted in ``OVERFLOW_COUNT`` and sets ``IRQ_STATUS.OVERFLOW``.

4.2 Host request ports
----------------------

The unit holds ``host{h}_req{l}_valid`` and ``host{h}_req{l}_hdr`` stable
from the cycle valid rises until the transfer. Only a reset or the closing
of the ports after BIST (section 9) drops a waiting request, whose valid
then falls without a transfer. The host's ready comes from
a register on the host's side and may fall at any time. The unit takes
``host{h}_req{l}_ready`` only into the load enables of its output register
and of a skid register behind it, so a ready input never reaches deeper
logic in the same cycle.

4.3 Host response ports
-----------------------

The host holds ``host{h}_rsp{l}_valid`` and ``host{h}_rsp{l}_data`` stable
until the transfer. ``host{h}_rsp{l}_ready`` comes from a register. A host
must return each response on the lane of its tag's half (tag bit 9) and
within ``MAX_TURNAROUND`` = 1000 cycles of the transfer of its request.

4.4 Device response ports
-------------------------

The unit holds ``dev{d}_rsp{l}_valid`` and ``dev{d}_rsp{l}_data`` stable
until the transfer, a reset or the closing of the ports after BIST. The
device's ready comes from a register on the device's side. A response has
left the unit when its transfer takes place; only then is a final
response's tag released.

4.5 AHB-Lite
------------

The slave follows AHB-Lite. Every access is taken as a 32-bit word at
``ahb_haddr[15:2]``; ``ahb_hsize``, ``ahb_hburst`` and ``ahb_hprot`` are
not decoded. IDLE and BUSY transfers get a zero-wait OKAY. A read or write
of a global register has one wait state; an access to a partition's
registers has wait states until the partition answers, at most 12. Reads
of unmapped addresses return zero and writes to them are ignored, with
OKAY. An unmapped address has one wait state, as a global register.

While ``rst_n`` is asserted ``ahb_hreadyout`` is low. The slave still
samples an address phase whenever ``ahb_hready`` is high, and keeps a
transfer whose address phase it took, before or during reset. After reset
it ends such a transfer with a two-cycle ERROR response (first cycle
``ahb_hresp`` = 1 and ``ahb_hreadyout`` = 0, second cycle both 1); a write
is not performed and a read returns zero. The BIST run does not close the
AHB-Lite slave.

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

The top registers a partition's answer and events once. An access to a
partition's registers ends with ``ahb_hreadyout`` high in the second cycle
after the partition's ``cfg_ack`` pulse. An ``err_event`` pulse of a
partition sets its ``IRQ_STATUS`` bit in the second cycle after the pulse,
and ``irq``, where the bit is enabled, rises in the third.

5 Partition ports
=================

Each partition ``cidr_host`` (instances ``u_host0`` to ``u_host3``) has
the ports below. The host side is wired straight to the top's host pins of
its host. All ports are in the ``clk`` domain.

.. table:: Partition ports

   ===============================  =====  ==========  ==========================================
   Port                             Dir    Width       Function
   ===============================  =====  ==========  ==========================================
   ``host_req{l}_valid``            out    1           as the top's ``host{h}_req{l}_valid``
   ``host_req{l}_hdr``              out    64          as the top's
   ``host_req{l}_ready``            in     1           as the top's
   ``host_rsp{l}_valid``            in     1           as the top's
   ``host_rsp{l}_data``             in     34          as the top's
   ``host_rsp{l}_ready``            out    1           as the top's
   ``xreq{l}_valid``                in     1           request from the request crossbar
   ``xreq{l}_hdr``                  in     64          original device header
   ``xreq{l}_dev``                  in     2           source device
   ``xreq{l}_credit``               out    1           pulse: an entry left the input queue
   ``xrsp{l}_valid``                out    1           restored response to the crossbar
   ``xrsp{l}_data``                 out    34          restored response
   ``xrsp{l}_dev``                  out    2           destination device
   ``xrsp{l}_tag``                  out    10          the response's tag
   ``xrsp{l}_final``                out    1           the response is final
   ``xrsp{l}_credit``               in     4           pulse on bit ``d``: a queue entry for device ``d`` left
   ``rel{l}_valid``                 in     1           release of a tag of half ``l``
   ``rel{l}_tag``                   in     10          released tag
   ``cfg_req``                      in     1           register access, a pulse
   ``cfg_write``                    in     1           write
   ``cfg_addr``                     in     8           word address
   ``cfg_wdata``                    in     32          write data
   ``cfg_rdata``                    out    32          read data, valid with ``cfg_ack``
   ``cfg_ack``                      out    1           access done, a pulse
   ``err_event``                    out    4           event pulses (section 8)
   ``bist_en``                      in     1           memory BIST owns the SRAMs
   ``bist_cmd``                     in     12          BIST command (section 9)
   ``bist_fail``                    out    5           sticky fail flag of each SRAM
   ``bist_done``                    out    1           the last command has been compared
   ``clk``                          in     1           clock
   ``rst_n``                        in     1           reset, pipelined from the top
   ``scan_en``                      in     1           scan shift enable
   ``test_mode``                    in     1           test mode
   ``scan_in``                      in     4           scan chain inputs
   ``scan_out``                     out    4           scan chain outputs, tied low in the RTL
   ===============================  =====  ==========  ==========================================

Requests from the crossbar are sent on credits. The top holds eight credits
for each partition lane, the depth of the partition's input queue, spends
one for each ``xreq{l}_valid`` and gets one back for each
``xreq{l}_credit`` pulse. Responses to the crossbar are sent on credits too.
The partition holds four credits for each device on each lane, the depth of
the top's queue for that partition lane and device, spends one for each
``xrsp{l}_valid`` to device ``d`` and gets one back for each pulse on
``xrsp{l}_credit[d]``. Releases need no credit: a partition takes one
release on each lane in every cycle. ``rel{l}_tag`` always has bit 9 equal
to ``l``.

Register accesses are single: the top raises ``cfg_req`` for one cycle and
waits for the ``cfg_ack`` pulse, which comes 1 to 8 cycles later, before it
sends the next one.

6 Registers
===========

6.1 Global registers
--------------------

The global registers lie at the bottom of the AHB-Lite address space. The
partition of host ``h`` is mapped at ``0x1000 + 0x400*h``, with its word
address ``cfg_addr`` at byte offset ``4*cfg_addr``.

.. table:: Global registers

   =======  ==================  ======  ===========================================================
   Offset   Name                Access  Fields
   =======  ==================  ======  ===========================================================
   0x000    ``ID``              RO      ``0x43494452``
   0x004    ``CTRL``            RW      [0] ``TRAFFIC_EN``, reset 0
   0x008    ``STATUS``          RO      [0] drain window ended, [1] credits started, [2] ports closed
                                        after BIST, [3] BIST running, [4] BIST done
   0x00C    ``IRQ_STATUS``      W1C     [4h+e] event ``e`` of host ``h``, [16] ``OVERFLOW``
   0x010    ``IRQ_ENABLE``      RW      same bits, reset 0
   0x014    ``BIST_FAIL``       RO      [5h+m] SRAM ``m`` of host ``h``, [20+2d+l] buffer of device
                                        ``d`` lane ``l``
   0x018    ``OVERFLOW_COUNT``  RO      [15:0] device requests dropped at ingress, wraps
   0x01C    ``PARAMS``          RO      [15:0] ``TAGS_PER_HOST``, 768; [23:16] ``REVISION``, 0x13
   =======  ==================  ======  ===========================================================

``PARAMS.REVISION`` gives the release of the unit's metal layers: 0x13
in release 1.3, and zero in releases 1.0 to 1.2, which lack the field.
Bits [31:24] read zero. A new event sets its ``IRQ_STATUS`` bit even in
the cycle of a write that clears it.

In a partition, SRAM ``m`` is remap bank ``m`` for ``m`` = 0 to 3 and the
free-tag FIFO for ``m`` = 4. The remap entry of a tag lies in the bank
numbered by tag bits [9:8], in the word numbered by tag bits [7:1], and tag
bit 0 selects one of the two entries of the word (bits [28:0] for 0, bits
[60:32] for 1). Half 0 therefore uses banks 0 and 1 and half 1 banks 2 and
3. The lower bank of a half holds indices 0 to 255 in all 128 words, and the
upper bank indices 256 to 383 in words 0 to 63.

6.2 Partition registers
-----------------------

Counters are 16 bits wide, wrap, reset to zero and read zero-extended.
Bits outside a register's fields read zero.

.. table:: Partition registers

   ==========  ==================  ======  ========================================================
   Word        Name                Access  Fields
   ==========  ==================  ======  ========================================================
   0x00-0x0F   ``MAP[i]``          RW      [0] valid, [2:1] device, [7:4] device cache ID
   0x10        ``INJ_MASK``        RW      [28:0] bits flipped in the next armed remap write
   0x11        ``INJ_CTRL``        RW      [0] arm half 0, [1] arm half 1; cleared by that write
   0x20        ``REQ_COUNT0``      RO      requests stamped on lane 0
   0x21        ``REQ_COUNT1``      RO      requests stamped on lane 1
   0x22        ``RSP_COUNT0``      RO      responses sent to the crossbar on lane 0
   0x23        ``RSP_COUNT1``      RO      responses sent to the crossbar on lane 1
   0x24        ``UNMAPPED``        RO      requests dropped for no matching local cache ID
   0x25        ``SPURIOUS``        RO      responses dropped whose tag was not outstanding
   0x26        ``WRONG_LANE``      RO      responses dropped for arriving on the other half's lane
   0x27        ``SEC_COUNT``       RO      single-bit errors corrected
   0x28        ``DED_COUNT``       RO      double-bit errors, responses dropped
   0x29        ``DRAIN_DROPS``     RO      responses dropped in the drain window
   0x2A        ``DED_LOG0``        RO, WC  last response of half 0 dropped for a double-bit error
   0x2B        ``DED_LOG1``        RO, WC  last response of half 1 dropped for a double-bit error
   0x30        ``FREE0``           RO      [9:0] free tags of half 0
   0x31        ``FREE1``           RO      [9:0] free tags of half 1
   0x32        ``OUTSTANDING0``    RO      [9:0] outstanding tags of half 0
   0x33        ``OUTSTANDING1``    RO      [9:0] outstanding tags of half 1
   ==========  ==================  ======  ========================================================

A tag that has been issued is outstanding until its final response passes
the outstanding test, or until a double-bit error drops its final response.
From then until its release arrives, the tag is in flight and counted in
neither ``FREE`` nor ``OUTSTANDING``. When traffic has stopped and every
response has left, ``FREEl + OUTSTANDINGl`` = 384 in each half. After
reset each ``FREEl`` reads 384 and each ``OUTSTANDINGl`` reads 0.

``DED_LOGl`` holds the response that half ``l`` dropped last for a
double-bit error in its remap entry. It is written by every such drop and
reads zero until the first drop after reset. Its fields are read-only, and
a write to it (WC) clears ``VALID`` and ``OVERRUN`` whatever the write's
data, while ``TAG`` and ``FINAL`` keep their values. Software reads the
log, handles the drop and then writes the log, so that the next drop is
seen as new. A drop that finds ``VALID`` at 1 overwrites the log and sets
``OVERRUN``, which tells software that a drop was lost to it. Before
release 1.3 the log had no ``OVERRUN`` field and was cleared only by
``rst_n``. A word address with no register reads zero.

.. table:: DED_LOG fields

   =======  ===========  ==============================================================
   Bits     Field        Meaning
   =======  ===========  ==============================================================
   [9:0]    ``TAG``      the tag as the response carried it (CQID bits [9:0]); bit 9
                         equals ``l`` from the first drop after reset
   [15:10]  reserved     zero
   [16]     ``FINAL``    1 if the dropped response was final, 0 if it was not
   [29:17]  reserved     zero
   [30]     ``OVERRUN``  1 once a drop has been logged while ``VALID`` was 1, until
                         reset or a write to the log
   [31]     ``VALID``    1 once half ``l`` has dropped a response for a double-bit
                         error, since reset or the last write to the log
   =======  ===========  ==============================================================

A dropped response that was final has had its tag freed inside the
partition, and its device will never get a response to that request. A
non-final one leaves the tag outstanding, and the final response is still
expected.

7 Reset
=======

``rst_n`` resets the whole ``clk`` domain of both levels through a two-flop
synchronizer and a pipelined tree. Every unit of the top and every
partition leaves reset in the same cycle, a few cycles after ``rst_n`` rises
at the pin. The clock must run while ``rst_n`` is asserted. While it is
asserted no port accepts a transfer: no credits are returned, every valid
and ready output is low, ``dev{d}_credit_clear`` is high and
``ahb_hreadyout`` is low. Everything in flight in the unit is lost, every
register is set to its reset value and the cache ID map becomes invalid.

After reset the unit counts a drain window of ``DRAIN_CYCLES`` = 1024
cycles. During it every host response is taken (ready high), dropped and
counted in ``DRAIN_DROPS``, with no error event, so that a late response to
a request from before the reset can never match a tag issued after it.
Credits start only when the drain window has ended and software has set
``CTRL.TRAFFIC_EN`` after loading the cache ID map. Software reads
``STATUS`` to see that the window has ended. ``CTRL.TRAFFIC_EN`` gates only
the start of credits, and clearing it later changes nothing until reset.

``trst_n`` resets the TAP controller and its data registers alone,
asynchronously. It leaves the ``clk`` domain and a BIST run in progress
untouched, and the BIST status it shows is captured again from the ``clk``
domain.

8 Errors and events
===================

A partition signals events on ``err_event`` as pulses, one bit a kind. The
top sets ``IRQ_STATUS[4h+e]`` for event ``e`` of host ``h``.

.. table:: Partition events

   =====  =============  ==========================================================================
   Bit    Name           Cause
   =====  =============  ==========================================================================
   0      UNMAPPED       a request's (device, cache ID) matches no valid map entry; it is dropped
   1      PROTOCOL       a response on the wrong lane, or whose tag is not outstanding; dropped
   2      DED            a double-bit error in the remap entry; the response is dropped
   3      SEC            a single-bit error in the remap entry; corrected, the response goes on
   =====  =============  ==========================================================================

A request from device ``d`` with cache ID ``c`` takes the lowest valid
local ID ``i`` whose ``MAP[i]`` holds device ``d`` and cache ID ``c``.

A final response with a double-bit error is dropped, its outstanding bit is
cleared and its tag is freed inside the partition at once. A non-final
response with a double-bit error is dropped and its tag stays outstanding
until its final response comes. Either drop is counted in ``DED_COUNT`` and
written to ``DED_LOGl`` of its half in the same cycle, the cycle in which
``err_event[2]`` pulses. Drops on both halves in one cycle add two to
``DED_COUNT`` and write both logs. A response whose tag is above the half's
range (a CQID with a bit set above bit 9, or an index of 384 or more) or not
outstanding is dropped and counted in ``SPURIOUS``; a response on the other
half's lane in ``WRONG_LANE``. The range is tested first, so a tag above the
range counts in ``SPURIOUS`` on either lane, whichever half bit 9 names.

9 Memory BIST and TAP
=====================

The BIST engine runs March C- on all 28 SRAMs in parallel at speed:
write 0 up; read 0 and write 1 up; read 1 and write 0 up; read 0 and write
1 down; read 1 and write 0 down; read 0 up. Each read and each write takes
a cycle of its own. It broadcasts commands over a pipelined bus; in each
partition ``bist_cmd`` has these fields.

.. table:: BIST command

   =======  ========  ================================================================
   Bits     Field     Meaning
   =======  ========  ================================================================
   [0]      read      read the word at the address in every SRAM
   [1]      write     write the data bit to every bit of the word
   [8:2]    address   word address
   [9]      data      data written, or expected from the read
   [10]     clear     clear the fail flags and done
   [11]     end       last command; done follows once its reads are compared
   =======  ========  ================================================================

Each SRAM has a collar at its own level with a sticky fail flag, set when a
read returns a word that is not the expected one. When ``bist_en`` rises a
sticky flag is set in both levels and is cleared only by ``rst_n``. While
it is set the host and device ports are closed as in reset; the AHB-Lite
slave and the BIST status stay usable. A BIST run overwrites every SRAM, so
traffic in flight is lost and resumes only after a reset. From the start of
a run until ``rst_n`` the partitions' events and counters are free.
``dev{d}_credit_clear`` stays low, so a request sent on a credit held from
before the run is dropped and counted (section 4.1).

The TAP follows IEEE 1149.1 except for its update edge (below), with a
four-bit instruction register, which captures ``0101`` and is set to
IDCODE by Test-Logic-Reset or ``trst_n``.
An instruction not listed selects BYPASS.

.. table:: TAP instructions

   ======  ===============  =====  ===============================================================
   Code    Name             Bits   Data register
   ======  ===============  =====  ===============================================================
   0001    IDCODE           32     ``0x0C1D0001``
   1000    BIST_CTRL        1      [0] run; a rising edge, seen in the ``clk`` domain, starts
                                   BIST, and Capture-DR loads the run bit
   1001    BIST_STATUS      29     [0] done, [28:1] fail flags in ``BIST_FAIL`` order; zero
                                   until done
   1111    BYPASS           1      zero on capture
   ======  ===============  =====  ===============================================================

``BIST_STATUS`` is captured from held data, qualified by a two-flop
synchronized copy of the engine's done flag.

Unlike IEEE 1149.1, which updates on the falling edge of ``tck`` in
Update-IR and Update-DR, the instruction register and the ``BIST_CTRL``
run bit load on the rising edge of ``tck`` that leaves those states, half a
``tck`` period later, so a ``tck`` stopped in either state holds the old
value until it runs again. Traffic flows as before until the ports close.
Counted in rising edges of ``clk`` after the ``tck`` edge that leaves
Update-DR and loads the run bit, ``STATUS[2]`` reads 1 and device
requests are dropped from the fourth, device response valids and credit
pulses are low from the fifth, and host request valids and host response
readies are low from the eighth. Each figure is one edge later when the
synchronizer's first flop misses the change.

10 Order and contention
=======================

Where requests meet on one resource, the outcome is as below.

.. table:: Order and contention

   ==========================================  ====================================================
   Resource                                    Outcome
   ==========================================  ====================================================
   One device lane and host region             first in, first out
   A partition lane fed by four device lanes   the allocator serves each device lane's oldest
                                               waiting request first, then round-robin; order
                                               between device lanes is free
   A buffer SRAM's read port                   one read a cycle, from one region
   A free-list half                            tags issued oldest free first: never-used tags in
                                               ascending order after reset, then in the order
                                               they were freed; a release and an internal free
                                               in one cycle are freed release first
   A remap bank                                at most one write and one read a cycle; a tag is
                                               never written while outstanding, so a response
                                               always reads its own request's entry
   A response queue (partition lane, device)   first in, first out
   A device response lane fed by four sources  round-robin between partitions; order between
                                               partitions is free
   A release queue (partition half)            up to four pushes and one release a cycle, 20
                                               entries, never full; first in, first out, and
                                               the pushes of one cycle enter in device order
   The register bus during traffic             a map write takes effect for requests looked up
                                               after its ``cfg_ack``; a counter read returns a
                                               value between those before and after the read
   An ``INJ_CTRL`` write and a remap write     an ``INJ_CTRL`` write takes effect for remap
                                               writes from the cycle of its ``cfg_ack`` on
   A ``DED_LOGl`` read and a drop of half      a read returns the register as it stands in the
   ``l``                                       cycle after its ``cfg_req``: it shows a drop whose
                                               ``err_event[2]`` pulse falls in that cycle or
                                               earlier, and the value before the drop if the
                                               pulse comes one cycle later, as the register is
                                               written
   A ``DED_LOGl`` write and a drop of half     the write clears the log as its ``cfg_ack``
   ``l``                                       pulse rises: a drop whose ``err_event[2]`` pulse
                                               falls in the cycle of the ``cfg_ack`` or later is
                                               logged after the clear (the first in that cycle
                                               sets ``VALID`` and leaves ``OVERRUN`` at 0), and an
                                               earlier drop is cleared
   ==========================================  ====================================================

11 Performance
==============

Each partition takes two requests and two responses a cycle. Each
partition stamps two requests a cycle while every tag's lifetime, from its
issue to its next issue and including the waits of its responses at the
host pins and in the response crossbar, stays within 384 cycles
(specification, section 7.2). With every device lane at full rate to hosts
chosen at random, the response lanes run at full load, these waits grow,
and a partition stamps fewer than two a cycle. An H2D
response with no contention reaches the device pins six cycles after it is
at the host pins.
