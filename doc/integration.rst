.. ============================================================================
.. integration.rst  Notes for placing the unit in the chip
.. ============================================================================

==============================
Heimaey-CIDR integration notes
==============================

1 The unit in the chip
======================

Heimaey-CIDR is delivered as one hard block, ``cidr``, which holds its four
host partitions ``u_host0`` to ``u_host3`` and all 28 SRAMs. The chip sees
the ports of ``cidr`` alone. The block sits between the four host-port
blocks on its north side and the four device-port blocks on its south side,
with the AHB-Lite bus, the test controller and the clock and reset entering
on its west side. Ports and registers are given in the Heimaey-CIDR
interface specification, and the design in the Heimaey-CIDR specification.

Figures that depend on the layout are those of run R4, the sign-off of
release 1.0, and each table of them names the run.

2 Outline and pins
==================

2.1 Outline
-----------

The outline of the block is given below. Coordinates in these notes count
from the die's south-west corner.

.. table:: Outline

   ==============================  ==========================
   Figure                          R4
   ==============================  ==========================
   Die width                       334.638 um
   Die height                      183.870 um
   Die area                        0.0615 mm2 (61,530 um2)
   Aspect, width to height         1.82:1
   Core inset from each die edge   1.35 um
   Partition ``cidr_host``         63.288 x 123.930 um
   ==============================  ==========================

Signals are routed on M1 to M7. M8 and M9 carry the power grid alone and
cover the whole die (section 7), so no chip signal may be routed over the
block.

2.2 Pins
--------

Every pin lies on the die edge. Host and device pins are on M5 and the
pins of the west edge on M4. The pins of a group are spread over one span
of its edge, as listed below.

.. table:: Pin groups

   ==========================  ======  =====  =====  ====================================================
   Group                       Edge    Layer  Pins   Placement
   ==========================  ======  =====  =====  ====================================================
   Host ``h``, both lanes      North   M5     204    right above the matching pins of partition
                                                     ``u_host{h}``, hosts 0 to 3 west to east
   Device ``d`` requests       South   M5     139    with ``dev{d}_credit_clear``, under the SRAM pair of
                                                     device ``d``, devices 0 and 1 in the west half and 2
                                                     and 3 at the east end
   Device ``d`` responses      South   M5     72     middle of the edge, devices 0 to 3 west to east
   TAP, AHB-Lite and ``irq``   West    M4     103    beside the west zone's region, right above the strip
   ``clk`` and ``rst_n``       West    M4     2      at the top of the strip
   Scan and test               West    M4     44     below ``clk`` and ``rst_n``
   ==========================  ======  =====  =====  ====================================================

The spans of the north and south groups are given below as x in um.

.. table:: North and south pin spans in R4

   ==========================  ===============  ===============  ===============  ===============
   Group                       0                1                2                3
   ==========================  ===============  ===============  ===============  ===============
   Host ``h``                  51.2 to 104.6    124.6 to 178.0   198.1 to 251.5   271.5 to 324.9
   Device ``d`` requests       49.5 to 75.9     87.3 to 113.8    259.9 to 286.3   297.8 to 324.3
   Device ``d`` responses      123.1 to 156.8   157.3 to 182.6   182.8 to 201.9   202.1 to 216.3
   ==========================  ===============  ===============  ===============  ===============

The west pins stand at the heights below, as y in um.

.. table:: West pin heights in R4

   ==========================  ================
   Group                       R4
   ==========================  ================
   TAP                         55.5 to 56.4
   AHB-Lite and ``irq``        56.6 to 78.0
   ``clk``                     53.3
   ``rst_n``                   51.4
   Scan and test               1.9 to 36.5
   ==========================  ================

The exact position of every pin is in the LEF abstract (section 8). Every
port has a buffer of its own behind its pin. Inputs are registered right
behind their buffers and outputs come from registers, so no path runs
through the unit from one pin to another.

3 Port groups and budgets
=========================

3.1 Budgets
-----------

Each port budget is the share of the cycle used outside the unit, from the
neighbour's register to the pin or from the pin to the neighbour's
register. The unit keeps the rest of the period, less 27 ps of setup
uncertainty. The budgets of the clocked ports are listed below.

.. table:: Port budgets

   ==============================  =====  ======================  ==============  =========
   Ports                           Clock  Budget outside          Left to the     Minimum
                                          (in and out)            unit            outside
   ==============================  =====  ======================  ==============  =========
   Host ``host*``                  clk    400 ps                  462 ps          0 ps
   Device ``dev*``                 clk    356 ps                  506 ps          0 ps
   AHB-Lite ``ahb_*``, ``irq``     clk    489 ps                  373 ps          0 ps
   Scan and test, ``clk`` side     clk    20% of the period,      684 ps          0 ps
                                          177.8 ps
   TAP, ``tck`` side               tck    25% of the period,      29,973 ps       0 ps
                                          10 ns
   ==============================  =====  ======================  ==============  =========

The ``clk`` side of scan and test is ``scan_in[19:0]``, ``scan_out[19:0]``,
``scan_en`` and ``test_mode``. The ``tck`` side is ``tms``, ``tdi``,
``tdo``, ``scan_in[20]`` and ``scan_out[20]``.

The budgets hold in the ``func`` and ``mbist`` modes. In scan shift the
host, device and AHB-Lite ports keep the same budgets in ps, and the
tester's ports take a fifth of the 10 ns period. ``rst_n`` and ``trst_n``
have no budget. Each is asynchronous, and the unit times it from its pin
to its first register within one period of its own clock (889 ps and
40 ns), with no hold or removal check.

Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs as
loaded with 5 fF. A neighbour with a weaker driver, or a larger load
including its wire, must add a buffer at the boundary. The minimum delay
outside is 0 ps in both directions. The unit meets hold on that basis, and
a neighbour must meet the hold of its port registers on its side of the
pin.

3.2 Clock arrival of the budgets
--------------------------------

Every budget counts from the clock edge at the unit's registers, not at
the ``clk`` pin. The reference is the mean clock arrival over the clock
pins of the level's own rising-edge registers at each corner, with each
register's arrival taken midway between its early and late values. SRAMs,
partitions and clock gates do not count toward the mean. The constraints
refer each port delay to the register whose arrival lies nearest that mean
at every corner. Before the clock tree is built, the budgets count from
the ideal clock edge. Sign-off holds every register on a port path within
5% of the period (44.45 ps) of the mean at each corner (the Heimaey-CIDR
specification, section 14).

The budgets therefore hold edge to edge only if the neighbours' port
registers are clocked at the unit's mean arrival. Section 4.2 gives the
arrival that the neighbours must match.

3.3 Duties of the neighbours
----------------------------

A host port must return each response on the lane of its tag's half (tag
bit 9) and within ``MAX_TURNAROUND`` = 1000 cycles of taking the request.
A partition stamps two requests a cycle only while its host answers
within 371 cycles, as the bench run ``exhaustion`` measured in R4.
WritePull and Fast_GO_WritePull keep their tag outstanding, and the GO or
ExtCmp that follows for the same command ends the tag's life (the
Heimaey-CIDR specification, section 2.3). A host must not repeat a final response or a
WritePull, because a late repeat cannot be told from a response to the
tag's next request.

A device may send a request only on a credit for the request's host
region and lane. A device sustains one request a cycle on a lane for one
host while its part of the credit loop, from a credit pulse at the unit's
pins to the request that spends it arriving there, stays below about 27
cycles, since a region has 32 credits and the unit's part is estimated at
five.

4 Clocks
========

4.1 Clocks and their pins
-------------------------

Both clocks enter on the west edge, ``clk`` at the top of the strip and
``tck`` among the TAP pins. The chip must provide them as listed below.

.. table:: Clocks

   =======  ==================  =============  ========================================
   Clock    Frequency           Modes          Use
   =======  ==================  =============  ========================================
   clk      1.125 GHz (889 ps)  func, mbist    core, fabric and AHB-Lite (HCLK)
   clk      100 MHz (10 ns)     shift          scan shift of the ``clk`` chains
   tck      25 MHz (40 ns)      all            TAP and its chain, asynchronous to clk
   =======  ==================  =============  ========================================

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks. ``clk``
must run whenever ``rst_n`` is asserted, because the reset is synchronous.

4.2 Insertion delay and skew
----------------------------

The clock is distributed inside the block from the ``clk`` pin. A trunk
of buffers runs east along the top of the strip, under the partitions,
with a tap for each partition's clock pin and for each region of the
top's registers, and the taps are balanced so that every register of the
unit is clocked in one window. Insertion delay must be
at most 595 ps and skew at most 100 ps, counted flat over every register
and SRAM clock pin of the unit at the slow corner with the 5% late derate.
The host-port and device-port blocks must clock their port registers at
the unit's mean register arrival, counted from the point of the chip's
tree that feeds the ``clk`` pin. Any difference between the two arrivals
comes out of the budgets of section 3.1. The figures are listed below.

.. table:: Clock insertion and skew

   ==============================================  ===================  ===================
   Figure                                          Limit                R4
   ==============================================  ===================  ===================
   Insertion, every sink of the unit               at most 595 ps       420.7 to 478.4 ps
   Skew, every sink of the unit                    at most 100 ps       57.7 ps
   Top registers (12,933)                                               420.7 to 478.4 ps
   Partition registers, all four partitions                             421.2 to 459.1 ps
   Mean of the top's registers                                          447.6 ps
   Registers on port paths, from the mean          44.45 ps             pass
   ==============================================  ===================  ===================

The latest sinks in R4 are gated leaves of the response crossbar's queues,
and the earliest are registers of the AHB-Lite slave and of partition 2.
Over four builds of the released floorplan the skew stayed between 48.3
and 70.1 ps and the earliest sink within 4.5 ps (Heimaey-CIDR
specification, section 14), so a neighbour can plan on a window of about
420 to 490 ps.
The unit's timing views include its insertion in their arcs, so the chip
times the boundary from the ``clk`` pin when it uses them (section 8).

5 Resets
========

5.1 rst_n
---------

``rst_n`` resets the whole ``clk`` domain of both levels.
It may be asserted and released at any time, since a two-flop synchronizer
samples both edges, but it must stay low for at least two cycles of a
running ``clk`` to be sampled. The unit enters and leaves reset a few
cycles after the pin, because of the synchronizer and the reset tree, and
every unit of the top and every partition does so in the same cycle. While
it is in reset no port accepts a transfer. Credits are withheld, every
valid and ready output is low, ``dev{d}_credit_clear`` is high and
``ahb_hreadyout`` is low. The TAP is untouched.

5.2 Reset of the unit alone
---------------------------

The unit can be reset while its neighbours run. Everything in flight in the
unit is then lost, and the neighbours must do the following:

- A device port clears all credits it holds while ``dev{d}_credit_clear``
  is high, sends nothing, and counts credits again from the pulse in the
  cycle in which it falls. The signal rises a few cycles after ``rst_n``,
  so credits received just before it rises are cleared too. A device
  treats the rise as the loss of every request it has in the unit.
- A host answers each request within ``MAX_TURNAROUND`` = 1000 cycles of
  taking it, and returns each response on the lane of its tag's half.
  Responses owed from before the reset are taken and dropped in the drain
  window of ``DRAIN_CYCLES`` = 1024 cycles.
- Hosts and devices accept that a valid from the unit falls without a
  transfer when the unit enters reset. Requests and responses held in the
  unit are not delivered, so any request whose response was inside the
  unit must be recovered by the neighbours.
- Software repeats its whole bring-up. It loads the cache ID map of each
  partition and then sets ``CTRL.TRAFFIC_EN``. Credits start only then,
  and not before the drain window has ended, which ``STATUS`` shows.

5.3 AHB-Lite around a reset
---------------------------

``ahb_hreadyout`` is low while the unit is in reset, so a transfer to the
unit waits. A transfer still in progress when the reset comes, or taken
while the unit is in reset (including one started in the first cycles
after ``rst_n`` rises at the pin), ends with a two-cycle ERROR response and
writes nothing, so software must repeat it.
The slave's address-phase register has no reset, so ``ahb_hready`` must be
high for at least one cycle while ``rst_n`` is asserted at power-up, as it
is on an AHB-Lite bus held in reset.

5.4 trst_n
----------

``trst_n`` resets the TAP controller and its data registers alone,
asynchronously. It may be asserted at any time without effect on the
``clk`` domain, on traffic or on a BIST run in progress. It must be
released while ``tms`` is high, so that the controller stays in
Test-Logic-Reset whichever ``tck`` edge sees the release first. In scan
test ``test_mode`` holds the TAP reset off, so that its flops shift.

6 Test
======

6.1 Modes
---------

The chip's test controller drives ``scan_en`` and ``test_mode`` as below
in the three modes in which the unit is signed off.

.. table:: Test modes

   ======  ===========  =======  =========  ==========================================
   Mode    clk          scan_en  test_mode  Use
   ======  ===========  =======  =========  ==========================================
   func    1.125 GHz    0        0          functional use
   shift   100 MHz      1        1          scan shift
   mbist   1.125 GHz    0        0          memory BIST, started from the TAP
   ======  ===========  =======  =========  ==========================================

6.2 Scan
--------

Every register is on a scan chain. The unit has 21 chains, as listed below.

.. table:: Scan chains

   ==========================  ======  ======  ====================================
   Pins                        Chains  Clock   Registers
   ==========================  ======  ======  ====================================
   ``scan_in/out[4h+3:4h]``    4       clk     partition ``u_host{h}``
   ``scan_in/out[19:16]``      4       clk     top
   ``scan_in/out[20]``         1       tck     TAP and its data registers
   ==========================  ======  ======  ====================================

The chains are stitched in the layout, so their order and lengths are
those of the final netlist (section 8). The ``clk`` chains shift at
100 MHz and the ``tck`` chain at 25 MHz. The unit buffers ``scan_en``
itself. Clock gates pass the clock while ``scan_en`` is high.

6.3 TAP
-------

The TAP follows IEEE 1149.1 except for its update edge, with a four-bit
instruction register and IDCODE ``0x0C1D0001``. ``tdo`` changes on the
falling edge of ``tck`` and has no output enable. Its instructions and its
update edge are given in the Heimaey-CIDR interface specification,
section 9.

6.4 Memory BIST
---------------

The BIST engine runs March C- on all 28 SRAMs in parallel at speed, so
``clk`` must run at 1.125 GHz in the ``mbist`` mode. A run takes 1,280
cycles plus the command pipeline, about 1.14 us. It is started only from
the TAP, and its results can be read from the TAP or over AHB-Lite, as
below.

.. table:: Memory BIST access

   ========================  ======================================  ===============================
   Step                      TAP                                     AHB-Lite
   ========================  ======================================  ===============================
   Start                     ``BIST_CTRL`` (``1000``), run bit       not possible
                             from 0 to 1
   Running                                                           ``STATUS[3]``
   Done                      ``BIST_STATUS`` (``1001``) bit 0        ``STATUS[4]``
   Fail flag of each SRAM    ``BIST_STATUS[28:1]``, zero until done  ``BIST_FAIL[27:0]``
   Ports closed after BIST                                           ``STATUS[2]``
   ========================  ======================================  ===============================

A run overwrites every SRAM. From its start the host and device ports stay
closed as in reset until ``rst_n``, while the AHB-Lite slave and the BIST
status stay usable. ``dev{d}_credit_clear`` stays low, so a request sent
on a credit held from before the run is dropped and counted in
``OVERFLOW_COUNT``. ``rst_n`` clears the results, so they must be read
before the reset, and software must then repeat its bring-up. A run bit
left at 1 across ``rst_n`` starts no second run.

7 Power
=======

7.1 Bumps
---------

The block expects bumps at a 50 um pitch over its area, with VDD and VSS
alternating in a checkerboard, and takes each bump on its own M9 straps.
The bump plan is given below.

.. table:: Bumps

   ==================================  =================================
   Figure                              R4
   ==================================  =================================
   Pitch, both directions              50 um
   Pad                                 16 um
   Columns and rows                    7 x 4, 28 bumps (14 VDD, 14 VSS)
   Column centres, x                   17.319 um, then every 50 um
   Row centres, y                      10 um, then every 50 um
   South-west bump                     VDD
   Feed points in sign-off             630 on VDD, 630 on VSS
   ==================================  =================================

The rows start over the strip, whose SRAMs and crossbars draw the densest
current. Sign-off feeds the grid at points spread over each bump's pad on
the M9 straps, so the drop from the package to the bumps belongs to the
chip. The bump list that sign-off uses is ``signoff/cidr.bumps.toml``,
made from the floorplan's bumps and the final layout's straps. A chip bump
plan that differs from it needs a new list and a new IR sign-off.

7.2 Grid
--------

The grid's layers are listed below. The top has no supply pins. The
supplies enter from the bumps alone.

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

7.3 IR drop and power
---------------------

Static IR drop must be at most 3% for each rail at 1.25 times the
power-virus power, which is 2.4% at that power. The limit is shared
between the levels as below.

.. table:: IR drop shares

   ==========================================  ==================  ==============
   Level                                       At power virus      At 1.25 times
   ==========================================  ==================  ==============
   Top, bumps to partition pins and top cells  1.9%                2.375%
   Partition, its pins to its cells            0.5%                0.625%
   Total                                       2.4%                3.0%
   ==========================================  ==================  ==============

The power virus drives every lane at full rate, with every header bit and
remap bank toggling each cycle, in all four partitions at once. It was
estimated at 150 mW, 84 mW of it in the SRAMs (the Heimaey-CIDR
specification, section 13). Sign-off runs it as the bench's ``workload``
run and counts power and drop over the run's 1,500-cycle measuring window
alone (1,683.77 to 3,017.27 ns), in which every lane runs at full rate.
The hand-off's activity files cover the same window. The figures of
release 2.0 are below.

.. table:: Power and IR drop of release 2.0 (R10)

   ==========================================  ====================================
   Figure                                      R10
   ==========================================  ====================================
   Power-virus power, whole unit               176.7 mW
   Power-virus power, each partition           26.18 mW
   Static drop, top                            1.67% on VDD, 1.71% on VSS
   Static drop, partition                      0.37% on VDD, 0.29% on VSS
   ==========================================  ====================================

Releases 1.0 to 1.3 and release 2.0's run R9 counted the whole run, 44%
of which carries no traffic, and gave 145.1 to 153.2 mW on that basis.

8 Hand-off views
================

``make handoff`` builds the views of release 1.1 from the signed-off
databases into a folder for each level under ``build/handoff/`` (``cidr``
and ``cidr_host``). Run after ``make signoff``, it rebuilds nothing, and it
stops if a product of sign-off is missing. Every file is named after its
level (for example ``cidr_slow.lib``). The views are listed below.

.. table:: Hand-off views

   ========  ==========================================  ==================  ==================================
   View      Contents                                    Corners or modes    Made by
   ========  ==========================================  ==================  ==================================
   GDS       layout of the level, the top with its                           the GDS merge of the final
             partitions merged from their own GDS                            database, ``make release-1.1``
   LEF       abstract with the outline, signal pins and                      the layout tool on the final
             obstructions                                                    database, in the slow corner's
                                                                             session of ``make
                                                                             release-1.1``
   Liberty   timing model of the level, each corner      slow (SS 0.63 V     the layout tool on the final
             written in a session with that corner       100 C), typical     database with that corner's
             alone and without the driving cell          (TT 0.70 V 25 C),   SPEF, ``make release-1.1``
                                                         fast (FF 0.77 V
                                                         0 C)
   Verilog   final netlist with its scan chains,                             ``make handoff``, from the final
             once without physical cells and supplies                        database
             and once with them
   SPEF      extracted parasitics of the final layout    slow, typical,      sign-off's own extraction from
                                                         fast                the final DEF, which it timed
   SDC       constraints as sign-off times them, with    func, shift,        ``make handoff``, from the final
             propagated clocks and the budgets counted   mbist               database with its SPEF at every
             from the mean clock arrival                                     corner
   Activity  power-virus activity of every net, over                         sign-off, from the bench's
             the workload run's measuring window                             ``workload`` run on the final
                                                                             netlist
   IR        static voltage at every cell pin, and       VDD, VSS            sign-off, and ``make
             maps of the drop                                                ir-record-LEVEL`` for the maps
   Manifest  every file with its size, hash, source,                         ``make handoff``
             script, commit and sign-off run
   ========  ==========================================  ==================  ==================================

The kit has no layout of its SRAM ``fakeregfile_128x64``, so the 28 SRAMs
are empty cells in the GDS, under their own name, and the chip's SRAM
layout completes them. The physical cells left out of the first netlist
are fill, taps and decaps. The kit has one set of extraction rules, so the
three SPEF files differ only in name. The flow's own extraction, which the
Liberty views and the flow's reports used, reads about 10% more
capacitance than sign-off's in the partition. The SDC keeps the driving cells of
section 3.1, while the Liberty views leave them out, since the views would
otherwise count them into every arc. The manifest is written only after
the level's sign-off has passed and every copy has been checked against
the file that sign-off read.

The sign-off DRC judges the windows that it draws. In R4 it judged 130 of
the top's 646 windows and 36 of the partition's 91, and four more draws a
level were clean too (Flow runs, R4 record). The GDS has had no full-die
DRC run.

8.1 Changes in release 1.1
--------------------------

Release 1.1 adds two read-only registers to each partition, ``DED_LOG0``
and ``DED_LOG1`` at words ``0x2A`` and ``0x2B`` (Heimaey-CIDR interface
specification, section 6.2). Software that reads those words got zero from
release 1.0 and now gets the last response that each half dropped for a
double-bit error. Nothing else that software sees changes.

The partition's pins, pin order, outline and LEF, and the top's netlist,
placement, pins, outline, clock tree, wiring and LEF, are those of release
1.0. The partition's Liberty views at every corner, its netlist, SPEF and
GDS are new, and so are the top's Liberty views and GDS, which read them.
Integration takes the new Liberty, SPEF and GDS of both levels and keeps
its floorplan and pin plan. The partition's scan chain 2 is 22 flops
longer (1,179 flops), and the other chains are unchanged. ``make
release-1.0`` still builds the layouts of release 1.0.

8.2 Changes in release 1.2
--------------------------

Release 1.2 adds spare cells to both levels, so that a late logic fix can
be made in the metal layers alone (Heimaey-CIDR specification, section
19). Nothing that software or the chip's logic sees changes: every spare
input is tied low, every spare output is open, and equivalence with the
release 1.1 RTL is proved at both levels.

For integration:

- The partition's pins, pin order, outline and LEF are unchanged, and so
  are the top's pins, pin order and outline. The top's LEF is written
  again from its database.
- Both netlists gain the spare cells and their tie nets, and the
  Liberty views, SPEF and GDS of both levels are new. No start cell was
  moved, resized or removed, and no other net's wires changed.
- Each group holds one scan flop (SDFHx1), two NAND2x1, two NOR2x1, two
  AO22x1, two INVx2 and a BUFx4, all of regular threshold
  voltage, and the TIELOx1 that ties them. Spares are named
  ``spare_gNNN_KIND`` and their tie net ``spare_gNNN_lo``, and are marked
  do-not-touch in the database. A chip flow that re-sizes or removes
  unloaded cells must keep them.
- The spare flops are not clocked and lie on no scan chain: the chains'
  lengths are release 1.1's. A scan tool that counts flops off the chains
  will count them; the project's scan check names them.
- The spare cells add their leakage only.

A fix that takes spares follows section 19.7 of the specification: map
each new gate onto a spare of its kind in the nearest group, clear its
do-not-touch mark, move its inputs off the group's tie net onto the fix's
nets, join a spare flop's clock to the nearest ``clk`` leaf, route the
changed nets with every other net held, and sign off with the base layers
kept. A spare gate serves within 17.8 um of the logic it mends and a
spare flop within 28 um (section 19.2). Over the upper middle of the
top's strip the crossbars' M2 wires leave no site for a spare flop, and
the nearest lies up to 37 um away (section 19.8).

The groups of each level are listed below with their places, generated
from the release run's final layouts. A partition's groups appear in all
four copies, at the same places relative to the copy's origin and
orientation.

.. include:: generated/spares_cidr_host.rst

.. include:: generated/spares_cidr.rst

8.3 Changes in release 1.3
--------------------------

Release 1.3 changes two registers that software sees, in the metal
layers alone, on the spare cells of release 1.2 (Heimaey-CIDR
specification, sections 17 and 20):

- ``DED_LOGl`` of each partition gets ``OVERRUN`` in bit 30, and a write
  to the log clears ``VALID`` and ``OVERRUN`` (Heimaey-CIDR interface
  specification, section 6.2). Software that never writes the logs sees
  them as before, except that ``OVERRUN`` reads 1 after a second drop.
- ``PARAMS.REVISION`` (bits 23:16) reads 0x13, where releases 1.0 to 1.2
  read zero. Software can read it to tell the releases apart.

For integration:

- No cell is added, removed, moved or resized at either level, fill
  included, and no base layer changes. Pins, pin order, outline and the
  partition's LEF are release 1.2's. The netlists, the Liberty views, the
  SPEF and the GDS of both levels are new.
- Only the masks listed below change. They come from ``make
  mask-list-LEVEL``, which compares the GDS of releases 1.2 and 1.3 layer
  by layer and fails if a layer below M1 differs.
- Each partition clocks three more registers, taken from spare flops,
  on leaves of its ``clk`` tree, and puts each into a scan chain ahead of
  the nearest scan flop with a spare buffer in its scan input. Chain 1
  grows from 1,157 to 1,159 flops and chain 2 from 1,179 to 1,180, whose
  scan output is no longer inverted against its input; chains 0 and 3 and
  the top's own chains are unchanged. A test program must take the new
  lengths and chain 2's polarity from the scan check's list
  (``make netlist-checks``). The flat clock insertion and skew stay within
  the specification's limits with the new sinks.
- The partition takes 27 spares from 5 of its 40 groups, and the top 5
  spares from 2 of its 141 groups. The spares taken, and the reach of
  those left, are in the spare reports (``make spare-report-LEVEL``); the
  taken cells lose their do-not-touch mark. The groups used are listed
  below.

.. include:: generated/metal_cidr_host.rst

.. include:: generated/masks_cidr_host.rst

.. include:: generated/metal_cidr.rst

.. include:: generated/masks_cidr.rst

9 Estimates
===========

The kit's Liberty view of the SRAM is typical only, in ns and pF, and it
serves every corner with a derate of 10%, twice that of the cells. The
figures below rest on it and are estimates:

- Timing of every path into or out of an SRAM, in every mode and at every
  corner, and the slack of R4 where such a path is the worst. The port
  arcs of the block's Liberty views run between pins and registers and
  pass no SRAM.
- Power. Each SRAM counts 3 mW at the power-virus activity, from a copy of
  the view whose clock-pin energy is set to give that figure, so 84 mW of
  the unit's power comes from the specification rather than from the kit.
- IR drop, which follows from that power.

The GDS holds no layout of the SRAMs, so the block's DRC and LVS did not
cover them.

10 Release 2.0
==============

Release 2.0 changes every mask of both levels: it is laid out anew from
release 1.3's function (specification, section 21) and signed off in run
R10. The top keeps release 1.3's outline, pins and pin order, which ``make
check-top-pins`` compares with release 1.3's routed top, and the partition
keeps release 1.3's outline and core, so the chip's floorplan holds. What
changes for integration is listed below.

- Function: a host request held at the pins by a low ready falls when the
  ports close after BIST and never transfers before ``rst_n``, as every
  other request in flight is lost (interface specification, sections 4.2
  and 9). Everything else at the pins is release 1.3's, so
  ``PARAMS.REVISION`` still reads 0x13.
- Masks: all base and metal layers of both levels are new, so release
  2.0 is a full-mask change against release 1.3.
- Hand-off views: GDS, LEF, Liberty at each corner, netlists, SPEF and
  SDC come from R10's build (``make handoff-2.0``), with release 1.3's
  pins; the timing arcs and the partition's clock latency are new. The
  power-virus activity covers the workload run's measuring window.
- Power: 176.7 mW under the power-virus workload, counted over its
  measuring window, each SRAM at 3 mW; the partition draws 26.18 mW.
  Static IR drop is 1.67% on VDD and 1.71% on VSS at the top and 0.37% in
  the partition, at that power.
- Timing: setup +35.7 ps in the partition, +38.8 ps at the top and +23.7
  ps flat; hold +12.4, +11.8 and +9.0 ps.
- Spares: the groups are placed with the function cells before routing,
  with the mix, lattice and pitch of specification section 19, so the
  lists of groups are new (``make spare-list-LEVEL``). No spare is taken.
  The top's lattice check misses four points where repairs put cells
  after the groups were placed.
