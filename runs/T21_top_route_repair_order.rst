.. ============================================================================
.. T21_top_route_repair_order.rst  Repair order on the top's global routes
.. ============================================================================

===================================================
T21, T22 Repair order on global routes, and a fence
===================================================

1 Cause
=======

Run R1's top met setup after the clock tree (+18.8 ps) and missed it by
100.1 ps at sign-off. Its route log shows where: on the global routes the
electrical repair left scan shift paths (``SI`` pins, with the test ports
free) 49 ps short of hold at the fast corner, and setup repair, which may
not cost hold slack, then undid all of its own work at the end. Setup on
global routes stayed at -444 ps, and hold repair alone followed. The
routed ECO stage recovered part of it, to -114.7 ps.

2 Trials on R1's tree
=====================

The stage up to the end of the global-route repair was rerun on R1's
``4_cts.odb`` with four orders of repair, three threads each, by a
scratch copy of the route script that stopped after that repair. Setup is at
the slow corner, hold at the fast one, after the repair.

.. table:: Global-route repair orders on R1's tree

   =====  ========================================  ==========  =========  ==============
   Run    Order                                     Setup ps    Hold ps    Overflow after
   =====  ========================================  ==========  =========  ==============
   T21a   electrical, setup, hold (R1's)            -446.2      8.2        2,141
   T21b   electrical, hold, setup, hold             24.3        10.1       2,232
   T21c   electrical, setup and hold together       -27.8       5.0        2,425
   T21d   hold, setup, hold (no electrical)         26.0        10.2       2,320
   =====  ========================================  ==========  =========  ==============

Repair of hold first keeps the setup repair. The order without the
electrical repair gave as much setup but leaves slew and load to the
routed stages, so the top keeps the electrical repair and repairs hold
ahead of setup (``GRT_HOLD_FIRST``). The partition keeps its order.

3 T21
=====

T21 ran the stages from global routing on to GDS on R1's placement and
tree with the new order (``make finish-cidr gds-cidr``, six threads). It
routed with no router marker and met setup at +30.7 ps and hold at
+6.2 ps after extraction, and its ECO stage found nothing to mend.
Sign-off's slack check alone on its layout read setup +27.6 ps and hold
+6.9 ps, and failed only on the pending row that it no longer needed. The
flat clock script read 355.7 to 443.2 ps, a skew of 87.5 ps.

4 T22
=====

T22 added an exclusive region of 24 x 44 um in the west zone, across the
top of the strip, for the AHB-Lite slave, the TAP, their port buffers and
the logic that only they read (902 cells, 138.7 um2, 13% of the box), and
drew the AHB-Lite pins over 40 um beside it. Global routing overflowed by
11,581 tracks before repair, against 1,660 in R1: the west zone held
about 1,750 um2 of other cells in R1, and the fence pushed them into the
strip and the north-west corner, where the overflow lay. The fence is
left off (``FENCE_SEEDS`` empty), and its code stays for a smaller trial.
