.. ============================================================================
.. T45_top_outline.rst  Top outline from 1.68:1 toward 2:1
.. ============================================================================

=================================
T24 to T48 Top outline and region
=================================

1 Cause
=======

R3's die is 313.09 x 186.57 um, 1.68:1, against an outline of about 2:1.
The die-area goal is 62,000 um2. At 2:1 that gives about 352 x 176 um, so
the strip under the partitions falls from 54 um to about 43 um, or the
SRAM clusters move out of it. The west zone of R3 (24 um) also could not
hold a region for the AHB-Lite slave and the TAP: in T22 it overflowed
global routing by 11,581 tracks.

Every trial was built from R3's synthesized top and routed partition, in
a folder of its own, with ``OUTLINE`` naming a case of the floorplan
settings and ``make place-cidr route-cidr`` at six threads. The settings of
each case are listed in section 4. Overflow is counted at placement and
on the first global route, before its repair.

2 Results
=========

The candidates compare as below. Setup is the placement's estimate with
ideal clocks, and after the tree at the slow corner.

.. table:: Outline candidates

   ===  ======  ======  ======================================  ======  =========  ======  =========  =========
   Run  Aspect  um2     Arrangement                             Setup,  Overflow,  Setup,  Overflow,  Overflow,
                                                                placed  placed     tree    global     after
                                                                (ps)               (ps)    route      repair
   ===  ======  ======  ======================================  ======  =========  ======  =========  =========
   T24  2.00    61,847  strip 43.2, clusters at the core's      -384.3  23,459     n/a     n/a        n/a
                        edges, 60 um region
   T25  1.90    61,967  strip 48.1, clusters at the edges,      -256.0  880        n/a     n/a        n/a
                        port control in the region
   T26  1.90    61,967  as T25, port control left out           -348.6  2,387      n/a     n/a        n/a
   T27  2.15    62,049  strip 37.3, pairs stacked in 38 um      -786.8  1,432      n/a     n/a        n/a
                        side zones
   T28  1.68    58,413  R3's floorplan, control                 -129.4  923        18.8    1,660      2,232
   T29  1.80    61,911  strip 52.7, clusters as R3, 60 um       -465.3  4,995      n/a     n/a        n/a
                        region
   T30  1.85    62,039  strip 50.5, east zone 13.7              -422.8  3,172      n/a     n/a        n/a
   T31  1.90    61,967  strip 48.1, east zone 20                -521.6  6,386      n/a     n/a        n/a
   T32  1.80    61,911  as T29, region over the whole zone      -217.4  638        43.8    9,655      n/a
   T33  1.85    62,039  as T30, region over the whole zone      -329.0  2,078      n/a     n/a        n/a
   T34  1.90    61,967  as T31, region over the whole zone      -431.7  5,508      n/a     n/a        n/a
   T35  1.80    61,911  as T29, 40 um region, zone above        -442.9  1,099      45.8    7,574      n/a
                        blocked
   T36  1.85    62,039  as T30, the same region and block       -351.3  930        43.8    6,989      n/a
   T37  1.80    60,973  strip 54, margin 1.35, zone 45, as T35  -367.3  1,323      41.9    8,916      n/a
   T38  1.82    61,529  as T37, zone 48                         -88.1   954        62.7    8,528      n/a
   T39  1.82    61,529  zone 48, no region, zone open           -37.4   483        39.2    409        584
   T40  1.82    61,529  as T39, zone above 40 um blocked        -199.5  751        49.9    2,123      n/a
   T41  1.82    61,529  as T38, north band soft-blocked         -432.5  13,886     -107.2  30,382     n/a
   T42  1.82    61,529  as T39, north band soft-blocked         -421.1  7,865      -96.0   19,918     n/a
   T43  1.82    61,529  46 x 40 um region above the strip,      -139.8  2,535      30.8    11,195     n/a
                        zone open
   T44  1.82    61,529  46 x 40 um region at the zone's top     -180.8  570        16.6    3,817      4,570
   T45  1.82    61,529  20 x 24 um region above the strip       -85.3   460        33.5    1,927      1,895
   T46  1.82    61,529  20 x 24 um region at the zone's top     -150.9  257        28.2    1,171      11,252
   T47  1.82    61,529  as T45, west cluster 24 um further      -55.0   4,913      n/a     n/a        n/a
                        west
   T48  1.82    61,529  as T45, west cluster 12 um further      -84.4   3,809      n/a     n/a        n/a
                        west
   ===  ======  ======  ======================================  ======  =========  ======  =========  =========

T30, T33 and T36 lie 39 um2 over the die-area goal and were judged only
for the trend. Runs marked n/a stopped at the stage before.

3 Findings
==========

At 2:1 (T24) the strip's 43.2 um leave about 5 um of rows above the SRAM
clusters, and placement overflowed by 23,459 tracks, 17,600 of them at the
east cluster and 5,300 at the west one. Stacking each cluster's two device
pairs in a side zone (T27) takes the macros out of the strip, but the
clusters then stand 330 um apart, and the request crossbar's allocator,
which serves all four devices, missed setup by 787 ps at placement:

.. code-block:: text

   g_plane[0].u_req_xbar.u_alloc.ready[9] -> u_alloc.pointer[8]    -786.79

The strips of 48.1 to 52.7 um were tried only with a west-zone region,
and none came under 6,900 tracks at global route. With R3's 54 um strip
the height is 183.87 um, an aspect of 1.8 needs 330.97 um of width and the
goal allows 337.20 um. T37 to T48 take that window with the core 1.35 um
inside the die, as in the partition, and a west zone of 45 or 48 um.

The region decides the rest. In T38 the region and the blocked upper zone
pushed the strip's surplus into the north band: a request crossbar header
register stood at y = 181.8 um with its driver at y = 45.5 um, and the
placement's slew buffers alone took 52,000 um of vertical wire against 3,700 in
T39. M7, which only climbs over the partitions, carried 174,900 um on
global routes in T37 against 71,800 in T39. Without a region (T39) the
outline routed best of all, with 409 tracks before repair and 584 after,
but 215 of the west zone's 270 registers were placed east of it. A soft
blockage on the north band (T41, T42) moved the host ports' buffers away
from their pins and was far worse. Moving the west cluster further west,
toward the zone (T47, T48), was worse too.

A region of 20 x 24 um at the west edge, directly above the strip and
beside the AHB-Lite and TAP pins (T45), holds the 1,049 cells of the
AHB-Lite slave, the TAP and the BIST engine, 160 um2 or 33% of it. It cost
about 1,500 tracks at global route against T39. The same region at the
zone's top (T46) gave 1,171 tracks before repair and 11,252 after, as the
setup repair on global routes spread buffers through the strip.

4 Decision
==========

T45's outline is the floorplan's ``wide`` case: core margin 1.35 um, west
zone 48 um, strip 54 um, west cluster under partition 0 (inset 48 um), a
20 x 24 um region at the strip's top for ``u_regs``, ``u_tap`` and
``u_bist``, and the AHB-Lite and TAP pins beside it. The die is
334.64 x 183.87 um, 1.82:1 and 61,530 um2. T45 routed to GDS with no
router marker, setup +52.7 ps and hold +9.8 ps after extraction, and
1,895 tracks of global-route overflow left after repair.

The other cases differ from ``wide`` by the settings in the table above:
T24 to T36 have the core 2.7 um inside the die; T24 to T27 put the
clusters at the core's edges (insets 0), T29 to T36 keep R3's inset of the
west cluster, T30, T31, T33, T34 and T36 add an east zone and set the east
cluster's inset to it, and T27 stacks the pairs with a gap of 8.1 um.

5 Not done
==========

The outline does not reach 2:1. A strip under 54 um without a region was
not tried, so the strip's own share of T29 to T37's overflow is not known.
Each candidate was built once, and T45 and T46, which differ only in the
region's height, came out 10,000 tracks apart after repair, so single
placements of one outline spread widely.
