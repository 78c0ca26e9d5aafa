.. ============================================================================
.. N1_release20_trials.rst  Layout trials of release 2.0
.. ============================================================================

=====================================
N1 to N3 Layout trials of release 2.0
=====================================

Each trial ran ``make release-2.0`` at eight threads from the working tree
named below, and the power of each level was read by the sign-off
command's power check alone (``signoff run ... --only power``) on the
routed layout. The top's check counted the partitions at their own run's
power, 22.339 mW each in every trial; the unit's figure below adds them.
Flat timing is ``make flat-checks`` on the trial's build. Setup is at the
slow corner and hold at the fast corner.

1 Trials
========

The trials added one lever each (specification, section 21.2).

.. table:: Trials of release 2.0

   =====  ===================================================  ========  ===========  ===============  ===============  ==========
   Run    Levers                                               Unit mW   Top own mW   Top setup/hold   Flat setup/hold  Top cells
   =====  ===================================================  ========  ===========  ===============  ===============  ==========
   R8     release 1.3                                          152.8     32.45        +9.6 / +8.6      +9.6 / +8.6      67,553
   N1     L1 to L3 (RTL), spares placed before routing         146.7     31.20        +13.1 / +10.1    not run          68,809
   N2     N1 and L4, no crosstalk repairs                      146.3     30.79        +17.8 / +9.5     +1.0 / +9.5      62,775
   N3     N2 and L5, no BUFx12f in the trees, hold on routes   145.6     30.15        +27.5 / +9.3     +28.1 / +8.3     62,715
   =====  ===================================================  ========  ===========  ===============  ===============  ==========

Top setup and hold are the flow's own figures on the partition's views;
the sign-off's top figures are in the release record. The partition was
the same in all three (setup +28.0 ps and hold +10.6 ps in the flow, 22.339
mW against release 1.3's 23.557).

2 What each lever gave
======================

In N1 the partition's registers' clock pins fell from 2.74 to 1.85 mW and
its clock buffers from 1.94 to 1.61 mW. At the top the clock pins fell
from 7.20 to 5.50 mW.

In N2 the repair on the global routes put 233 buffers into 233 nets, where
N1 took 8,164 into 6,955. The repair buffers fell from 6.86 to 3.41 mW, but
the clock buffers rose by 0.98 mW, the registers beyond their clock pins by
0.95 mW and the logic by 0.39 mW, since their inputs now see slower edges,
so the top gained only 0.41 mW.

N2's flat timing found a path that the top's own timing, on the
partition's views, does not see::

    func   setup     1.04  host3_req0_ready  ->  u_host3/u_req0.u_skid_gate.u_icg/ENA

Two hold buffers on ``host3_req0_ready`` at the top, put in on the clock
tree's placement estimates, cost that path 68 ps, and the net still had
41 ps of hold at the fast corner by the partition's view. N3 repairs hold
on the global routes alone, and builds the trees under the taps and gates
from BUFx4 and BUFx8, where N2's 1,194 BUFx12f leaves drew 4.3 mW. Flat
setup rose to +28.1 ps, flat hold is +8.3 ps, and the flat clock is
426.0 to 468.6 ps with 42.6 ps of skew.

3 SRAM port gates and margins (N4 to N9)
========================================

N3's breakdown put 15.67 of the partition's 22.34 mW in its five SRAMs,
which the power view charges on every edge of both port clocks, while the
workload reads and writes each of them in 13 to 37% of cycles (the
sign-off activity of ``ren_in`` and ``wen_in``). Lever L6 puts a clock gate
on each port clock, opened by the port's enable. The partition's trials
were read by ``signoff run ... --only timing,power``.

.. list-table:: Trials N4 to N9
   :header-rows: 1
   :widths: 8 42 50

   * - Run
     - Change
     - Result
   * - N4a
     - L6 in the RTL, the gate's clock pin fed as an SRAM pin was, the gate driving the SRAM pin
     - partition tree stage stopped: the SRAM pins came 37 to 70 ps late, and a feed on the root net slowed every register by 60 ps
   * - N4b
     - a buffer between the gate and the SRAM pin
     - stopped: seven gates on one net slowed the 13 gated trees below it by 20 ps (latest register 263.8 ps)
   * - N4c
     - a feed buffer beside the chosen net's driver
     - routed, but the SRAM pins came up to 12 ps earlier than placed (205.0 ps against the window's 207.5 ps)
   * - N4
     - SRAM band 10 ps, partition ECO hold margin 12 ps
     - partition 11.05 mW, sign-off setup +23.1 ps, hold +12.5 ps
   * - N5
     - partition setup margins of 15 ps (tree) and 28 ps (ECO), top ECO hold margin 11 ps
     - partition 11.12 mW, setup +43.6 ps, hold +11.8 ps; top's own cells 45.1 mW; flat setup +26.6 ps, hold +12.2 ps; the top's electrical check failed on 3 ports without a buffer
   * - N6
     - port buffers put back after the repairs
     - no port without a buffer; flat setup +24.8 ps on ``ahb_hready``, where the top's own timing reads +40.8 ps
   * - N7
     - top ECO setup margin 45 ps
     - not run: the review (finding H2) showed that the ECO timed the top's
       port budgets from another register than sign-off
   * - N8
     - port gates taken out (finding H1); ECO reads the constraints again
       after extraction, ECO setup margins 28 ps (partition) and 30 ps
       (top); setup slack above 30 ps (partition) and 35 ps (top) given
       back for power after the tree (lever L7)
     - partition 22.347 mW, sign-off setup +40.8 ps, hold +11.96 ps; top's
       own cells 55.73 mW; unit 145.12 mW; flat setup +35.6 ps, hold
       +12.2 ps
   * - N9
     - N8 with L7 margins of 22 ps (partition) and 28 ps (top), partition
       ECO hold margin 10 ps
     - partition 22.337 mW, setup +46.4 ps, hold +10.7 ps; top's own cells
       56.03 mW; unit 145.38 mW; flat setup +28.9 ps, hold +12.2 ps. N8's
       settings were kept for the release build

In N5 the setup repair on the global routes removed the port buffers of
``ahb_haddr[8]``, ``ahb_haddr[9]`` and ``ahb_haddr[12]`` with 330 other
buffers, and sign-off's electrical check found the three ports meeting
logic. The flow now puts a port buffer back on any port left meeting a
cell other than a buffer or an inverter, after that repair and after the
ECO's setup repair.

In N5 the top's ECO read the port path from ``ahb_hready`` at +41.1 ps,
where sign-off and flat timing read +23.9 and +26.6 ps. The ECO read the
constraints before the extracted wires, so the port budgets counted from
a register that the extracted tree clocks 15 ps before the mean (review
finding H2). From N8 the ECO reads them again after each extraction.

The port gates were taken out after N6, because the power view then
counted the SRAMs below the specified 3 mW a macro (review finding H1):
with each SRAM at 3 mW, N5 came to 144.99 mW. N5's figures above are
therefore not on the unit's basis.

Power by group of the partition in N5, with the port gates and their SRAMs
below 3 mW (``flow/power_groups.tcl`` on its
sign-off run):

.. code-block:: text

   Group                                           Cells        mW   Share
   SRAMs                                               5     4.442   39.9%
   Clock network: buffers and delay cells            359     1.478   13.3%
   Clock network: clock gates                        104     0.094    0.8%
   Clock network: registers' clock pins             4654     1.848   16.6%
   Registers, beyond their clock pins               4654     1.111   10.0%
   Combinational logic                             12189     1.257   11.3%
   Port buffers                                      555     0.223    2.0%
   Repair buffers                                   1294     0.485    4.4%
   Hold buffers                                     1612     0.183    1.6%
   Total                                           21212    11.123
