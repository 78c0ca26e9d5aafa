.. ============================================================================
.. T3_top_strip_height.rst  Height of the top's strip against congestion
.. ============================================================================

====================================
T3 Strip height of the top
====================================

The first floorplan of the top checks the strip's height against global
route overflow (design review item R11). The strip holds the eight buffer
SRAMs in two clusters at its ends and both crossbars in its macro-free
middle, and only M2, M4 and M6 run east to west through it.

1 Runs
======

T1 used the specification's strip of 40.5 um, with a 14.04 um lane column between
the two SRAMs of each device. Global routing overflowed by 28,529 tracks
over 8,095 routing cells, most of it horizontal:

.. code-block:: text

   M2              455108        153041           33.63%             5 /  0 / 6903
   M4              496268        237601           47.88%             4 /  0 / 5837
   M6              340854        189673           55.65%             4 /  0 / 14983
   Tightest area (85.5, 43.3) (87.8, 45.6) um: 309% of what detailed routing
   can fill; 4.2% of the die is above 100%.

The tightest spot lies at the west cluster, between the pin edge of device
1's lane 1 SRAM and the south edge of partition 0, where the SRAMs leave
about 3.6 um of strip above them. The run also showed two inputs without a
delay (``rst_n`` and ``trst_n``) and the reset synchronizer's first stage as
an unconstrained endpoint; both resets got a zero input delay under their
bound, and the runs below are clean in ``check_setup``.

T2 raised the strip to 54 um, which leaves about 17 um of strip over the
SRAM clusters. Overflow fell to 3,006 tracks, and the tightest spot moved
to the pin edge of the same SRAM, inside its lane column (122% at
(82.1, 35.3) um). T3 then widened every lane column from 14.04 to 18.9 um,
and overflow fell to 118 tracks, with no area above 100% of what detailed
routing can fill.

2 Results
=========

The three runs compare as follows.

.. table:: Strip and lane column against overflow and slack

   ===========================  ===========  ===========  ===========
   Figure                       T1           T2           T3
   ===========================  ===========  ===========  ===========
   Strip height (um)            40.5         54.0         54.0
   Lane column (um)             14.04        14.04        18.9
   Die (um)                     307.7x166.9  307.9x180.6  307.9x180.6
   Aspect                       1.84         1.70         1.70
   Overflow (tracks)            28,529       3,006        118
   Congested routing cells      8,095        1,640        103
   Setup WNS (ps)               -130.9       -13.7        6.1
   Setup TNS (ps)               -11,719.7    -28.0        0.0
   Utilization, core            81.6%        75.6%        75.5%
   ===========================  ===========  ===========  ===========

The flow keeps T3's 54 um strip and 18.9 um lane columns. The die is then
1.70:1, still about 2:1, and the top's own cells (about 7,750 um2 at T3)
fill about 45% of the strip and west zone left free of SRAMs and
channels. The top has about twice the cells planned for it, which is why
the specification's strip was too low.

The congestion map of T3 is ``doc/figures/cidr_congestion.png``. It comes
from OpenROAD's own global route of the placed DEF, cut short after five
rounds, so it shows more congestion than the figures above, which are the
flow's, and the partitions appear full because their abstracts block M1
to M6. T1's map, drawn the same way, showed the whole strip in overflow,
worst in the band between the SRAM clusters and the partitions.

Not done yet: the strip was not routed in detail, the clock trunk that runs
along its top edge was not built, and 118 tracks of overflow remain.
