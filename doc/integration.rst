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
the ports of ``cidr`` alone. It sits between the four host-port blocks on
its north side and the four device-port blocks on its south side, with the
AHB-Lite bus, the test controller and the clock and reset entering on its
west side. Ports and registers are given in the Heimaey-CIDR interface
specification, and the design in the Heimaey-CIDR specification.

2 Hand-off views
================

The repository's Makefile builds the views below from a clean checkout.

.. table:: Hand-off views

   ========  ===========================================  ===============================
   View      Contents                                     Corners or modes
   ========  ===========================================  ===============================
   GDS       layout of ``cidr`` with its partitions
   LEF       outline, pins, routing obstructions on M1
             to M7, power pins on M8 and M9
   Liberty   timing model of ``cidr``                     slow (SS 0.63 V 100 C), fast
                                                          (FF 0.77 V 0 C)
   Netlist   Verilog of ``cidr`` and ``cidr_host``, scan
             chains stitched
   SPEF      routed parasitics of each level
   SDC       constraints of ``cidr``                      ``func``, ``shift``, ``mbist``
   ========  ===========================================  ===============================

The kit provides no layout of its SRAM ``fakeregfile_128x64``, so the GDS
refers to the 28 SRAMs by name and the chip's SRAM layout completes
them. The SRAM's Liberty view is typical only and derated by 10%, so timing
figures through an SRAM, and all power and IR figures, are estimates.

3 Pins and edges
================

The pins of a group lie on one edge, spread over the span of its host or
device. The groups are listed below.

.. table:: Pin groups

   ===============================  ======  =====  ==================================================
   Group                            Edge    Pins   Placement
   ===============================  ======  =====  ==================================================
   Host ``h``, both lanes           North   204    over partition ``u_host{h}``, hosts 0 to 3 west
                                                   to east
   Device ``d`` requests and        South   139    devices 0 and 1 under the west end, devices 2 and
   ``dev{d}_credit_clear``                         3 under the east end
   Device ``d`` responses           South   72     spread along the south edge
   AHB-Lite and ``irq``             West    98
   Test (TAP, scan)                 West    49
   ``clk`` and ``rst_n``            West    2      at the height of the strip
   ===============================  ======  =====  ==================================================

Inputs are registered right behind their pins and outputs come from
registers, so no path runs through the unit from one pin to another.

A host port must send one final response for each tag, on the lane of the
tag's half. CXL.cache can follow Fast_GO_WritePull with ExtCmp for the same
command, and the unit ends the tag's life on either, so the host port must
pass on only one of the two (Heimaey-CIDR specification, section 2.3).

4 Clocks
========

The chip must provide these clocks:

- ``clk`` at 1.125 GHz in functional use and in memory BIST, and at
  100 MHz for scan shift on the same pin. It must run whenever ``rst_n`` is
  asserted, because the reset is synchronous.
- ``tck`` at 25 MHz, asynchronous to ``clk``.

The AHB-Lite bus runs on ``clk`` itself (its HCLK is ``clk``). The unit's
registers are clocked 492 to 548 ps after the ``clk`` pin, at most 595 ps
with derating, an insertion chosen to match the host-port and device-port
blocks. The port budgets of section 8 hold edge to edge only if the
neighbours' port registers are clocked within the same window.

5 Resets and traffic start
==========================

5.1 rst_n
---------

``rst_n`` resets the whole ``clk`` domain. It may be asserted and released
at any time, since a two-flop synchronizer samples both edges, but it must
stay low for at least two cycles of a running ``clk`` to be sampled. The
unit enters and leaves reset a few cycles after the pin, because of the
synchronizer and the reset tree. While it is in reset no port accepts a
transfer.

5.2 Reset of the unit alone
---------------------------

The unit can be reset while its neighbours run. Everything in flight in the
unit is then lost, and the neighbours must do the following:

- A device port clears all credits it holds while ``dev{d}_credit_clear``
  is high, sends nothing, and counts credits again from the pulse in the
  cycle in which it falls. The signal rises a few cycles after ``rst_n``,
  so credits received just before it rises are cleared too.
- A host answers each request within ``MAX_TURNAROUND`` = 1000 cycles of
  taking it, and returns each response on the lane of its tag's half.
  Responses owed from before the reset are taken and dropped in the drain
  window.
- Hosts and devices accept that a valid from the unit falls without a
  transfer when the unit enters reset. Requests and responses held in the
  unit are not delivered, so any request whose response was inside the
  unit must be recovered by the neighbours.
- Software loads the cache ID map of each partition and then sets
  ``CTRL.TRAFFIC_EN``. Credits start only then, and not before the drain
  window of 1024 cycles has ended.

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

``trst_n`` resets the TAP alone, asynchronously. It may be asserted at any
time without effect on traffic or on a BIST run in progress. It must be
released while ``tms`` is high, so that the controller stays in
Test-Logic-Reset whichever ``tck`` edge sees the release first.

6 Power
=======

The unit expects bumps at a 50 um pitch over its area, with VDD and VSS
alternating in a checkerboard, and lands each bump on the unit's M8 and M9
straps. M8 and M9 carry power only, and no chip signal may be routed over
the unit on them. The bump positions are the sources of the IR analysis,
so the drop from the package to the bumps belongs to the chip. The unit's
limit on its static drop is 2.4% at its power-virus power (1.9% in the top
and 0.5% in the partitions), which is 3% at 1.25 times that power.
The power virus is estimated at 150 mW, 84 mW of it in the SRAMs.

7 Test
======

The chip's test controller drives ``scan_en`` and ``test_mode``, which are
both 0 in functional use and in memory BIST, and both 1 for scan shift.
The unit has 21 scan chains, as listed below.

.. table:: Scan chains

   ==========================  ======  ======  ====================================
   Pins                        Chains  Clock   Registers
   ==========================  ======  ======  ====================================
   ``scan_in/out[4h+3:4h]``    4       clk     partition ``u_host{h}``
   ``scan_in/out[19:16]``      4       clk     top
   ``scan_in/out[20]``         1       tck     TAP and its data registers
   ==========================  ======  ======  ====================================

The chains shift at 100 MHz on ``clk`` and at 25 MHz on ``tck``. The unit
buffers ``scan_en`` itself. Clock gates pass the clock while ``scan_en`` is
high.

The TAP follows IEEE 1149.1 with IDCODE ``0x0C1D0001``. ``tdo`` changes on
the falling edge of ``tck`` and has no output enable. Memory BIST is
started through the TAP's ``BIST_CTRL`` register and read through
``BIST_STATUS`` or over AHB-Lite. After a BIST run the host and device
ports stay closed until ``rst_n``, and ``rst_n`` clears the results, so
they must be read before the reset.

8 Port timing
=============

Each port budget is the share of the cycle used outside the unit, from the
neighbour's register to the pin or from the pin to the neighbour's
register. The unit keeps the rest of the 889 ps, less 27 ps of setup
uncertainty. The budgets are listed below.

.. table:: Port budgets

   ============================  ================  ==============  ==============
   Ports                         Budget outside    Left to the     Minimum delay
                                 (in and out)      unit            outside
   ============================  ================  ==============  ==============
   Host ``host*``                400 ps            462 ps          0 ps
   Device ``dev*``               356 ps            506 ps          0 ps
   AHB-Lite ``ahb*``             489 ps            373 ps          0 ps
   ============================  ================  ==============  ==============

Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R`` and outputs as
loaded with 5 fF. A neighbour with a weaker driver, or a larger load
including its wire, must add a buffer at the boundary. The minimum delay
outside is 0 ps in both directions. The unit meets hold on that basis, and
a neighbour must meet the hold of its port registers on its side of the
pin. A device sustains one request a cycle on a lane for one host while
its part of the credit loop, from a credit pulse at the unit's pins to
the request that spends it arriving there, stays below about 27 cycles,
since a region has 32 credits and the unit's part is estimated at five.
