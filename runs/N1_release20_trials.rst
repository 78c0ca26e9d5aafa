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

   =====  =================================================  ========  ===========  ==============  ==============  ==========
   Run    Levers                                             Unit mW   Top own mW   Top setup/hold  Flat setup/hold  Top cells
   =====  =================================================  ========  ===========  ==============  ==============  ==========
   R8     release 1.3                                        152.8     32.45        +9.6 / +8.6     +9.6 / +8.6     67,553
   N1     L1 to L3 (RTL), spares placed before routing       146.7     31.20        +13.1 / +10.1   not run         68,809
   N2     N1 and L4, no crosstalk repairs                    146.3     30.79        +17.8 / +9.5    +1.0 / +9.5     62,775
   N3     N2 and L5, no BUFx12f in the trees, hold on routes  145.6     30.15        +27.5 / +9.3    +28.1 / +8.3    62,715
   =====  =================================================  ========  ===========  ==============  ==============  ==========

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

3 Left open
===========

N3's 145.6 mW misses the 145 mW target by 0.6 mW after three levers. The
SRAMs hold 84.1 mW of it at the specified 3 mW a macro, and lever L6 of
section 21.2, gating their clock pins, was not tried.
