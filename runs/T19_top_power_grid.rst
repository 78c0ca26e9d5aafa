.. ============================================================================
.. T19_top_power_grid.rst  Top power grid against the IR limit
.. ============================================================================

==================================
T19 Power grid of the top
==================================

The first IR analysis of the top, with the bumps given as feed points,
failed the limit of 1.9% by a wide margin. Runs T14 to T19 changed the
grid above the routing layers, and each was judged by sign-off's
``power`` and ``ir`` checks alone (``--only power,ir``) on the routed top,
at the power-virus activity of the bench's ``workload`` run.

1 Cause
=======

T13's grid had one pair of 1.6 um M9 straps under each bump column and two
pairs of M8 straps a row, both stopping at the outer bumps. The SRAM
clusters at the die's east and west ends lie beyond the outer bump
columns, so their current ran sideways on M7 and below.

.. code-block:: text

   T13  fail drop/VDD: 6.364 % (at most 1.9), 44.5 mV at u_dev3_lane1.u_buffer.u_sram.u_macro (306.148, 22.896)
        fail drop/VSS: 4.213 % (at most 1.9), 29.5 mV at u_dev0_lane0.in_hdr[18]$_DFF_P_ (32.67, 4.86)
   T14  fail drop/VDD: 2.5504 % (at most 1.9), 17.9 mV at hold10503 (284.445, 5.67)
        fail drop/VSS: 2.5574 % (at most 1.9), 17.9 mV at clkbuf_leaf_0__14105_ (64.044, 4.86)
   T17  fail drop/VSS: 1.9664 % (at most 1.9), 13.8 mV at clkbuf_leaf_0__14105_ (64.746, 4.86)

2 Runs
======

T14 ran M8 and M9 out to the die's edges, eight M8 and four M9 straps a
bump pitch. The drop fell to about 2.55% on both nets, worst in the
strip's lowest rows under the SRAM clusters.

T15 routed T14's tree without M1 (below), and T16 added twice the M7
straps. Global routing then detoured a gated clock leaf by 300 ps, hold
fell to -183 ps and the router left 231 markers, so M7 kept its straps.

T17 and T18 took twelve 1.6 um straps a bump on M8 and M9, with and
without the 10 ps setup margin of the repairs before routing. T17 read
1.62% on VDD and 1.97% on VSS, but the 0.48 um gaps broke the 1 um
spacing that the technology gives straps of 1 um and wider (231 markers
on M8 and M9). T18, without the margin, spread the top's clock sinks over
230 ps.

T19 took sixteen 0.96 um straps a bump, which need 0.5 um of spacing, and
moved the bump rows to start 10 um from the south edge, over the strip.
The centred rows had left the strip's lowest cells 18 um from a bump.

3 Results
=========

The figures below are sign-off's drop and the flow's own timing reports.

.. table:: Top grid runs

   =====  ====================================  ========  ========  =========  ========  ======
   Run    M8 and M9 straps a bump pitch          VDD       VSS       Setup ps   Hold ps   DRC
   =====  ====================================  ========  ========  =========  ========  ======
   T13    1 (M9) and 2 (M8) pairs, 1.6 um       6.36%     4.21%     15.3       2.7       0
   T14    4 (M9) and 8 (M8), 1.6 um, die-wide   2.55%     2.56%     2.0        6.7       0
   T17    12 and 12, 1.6 um                     1.62%     1.97%     18.1       8.2       231
   T19    16 and 16, 0.96 um, rows from south   1.46%     1.79%     4.2        2.7       0
   =====  ====================================  ========  ========  =========  ========  ======

T19 meets the IR limit with 0.11 percentage points to spare on VSS. Its
flat clock skew is 124 ps, against 69 ps in T13, at gated leaves in the
strip whose wires global routing detoured (see the specification,
section 14), and this stays open. The router was kept off M1 at the top
from T15 on, after its M1 patches broke the deck's V0.M1.AUX.3 rule at two
OR2x2 cells of T13.
