.. ============================================================================
.. README.rst  Table of flow runs and their records
.. ============================================================================

==========
Flow runs
==========

Each run of the layout flow that decided something is listed below, with a
record of its own where the cause and the fix are told. Setup is at the
slow corner (SS, 0.63 V, 100 C) and hold at the fast corner, with 5% OCV
and 27 ps of setup uncertainty. A run that stops at placement is timed
with ideal clocks and its hold is read before any hold repair. Later
stages are timed on the built tree, and a routed run after extraction. Overflow is the global route's, with a 0.25 capacity
adjustment on every layer. Area counts cells and macros (the partitions too, at the top) over
the core. Every SRAM figure rests on the kit's typical-only view and is an
estimate.

1 Runs
======

The table lists the runs in the order they were made.

.. table:: Runs

   =====  ===========  ==========  =======  =========  ========  ===============  =====  ========================
   Run    Level        Stage       WNS ps   TNS ps     Hold ps   Overflow tracks  DRC    Area um2 (utilization)
   =====  ===========  ==========  =======  =========  ========  ===============  =====  ========================
   P1     cidr_host    synthesis   4        n/a        n/a       n/a              n/a    3,748 (cells and SRAMs)
   P2     cidr_host    placement   -44.1    -9,843.0   -5.6      0                n/a    4,246 of 7,015 (60.5%)
   P3     cidr_host    placement   -16.0    -25.3      -3.9      0                n/a    4,222 of 6,993 (60.4%)
   P4     cidr_host    placement   5.8      0.0        -6.2      0                n/a    4,243 of 7,022 (60.4%)
   T1     cidr         placement   -130.9   -11,719.7  1.2       28,529           n/a    39,814 of 48,817 (81.6%)
   T2     cidr         placement   -13.7    -28.0      14.9      3,006            n/a    40,064 of 52,999 (75.6%)
   T3     cidr         placement   6.1      0.0        16.0      118              n/a    40,035 of 52,999 (75.5%)
   P5     cidr_host    placement   1.0      0.0        -3.4      0                n/a    4,439 of 7,345 (60.4%)
   T4     cidr         placement   -54.7    -140.8     20.9      1,436            n/a    41,481 of 54,748 (75.8%)
   T5     cidr         placement   28.9     0.0        17.8      205              n/a    41,562 of 54,748 (75.9%)
   P6     cidr_host    GDS         18.5     0.0        10.5      0                0      62.6% without fill
   P7     cidr_host    GDS         24.9     0.0        7.9       0                0      62.8% without fill
   P8     cidr_host    GDS         27.3     0.0        10.1      0                0      63.0% without fill
   T6     cidr         fill        n/a      n/a        n/a       150              0      77.2% without fill
   T7     cidr         placement   -299.3   -1,872.6   22.1      26,524           n/a    76.1%
   T8     cidr         route       -372.1   -4,169.9   -6.8      1,953            466    n/a
   T9     cidr         GDS         29.9     0.0        -0.2      606              1      77.8% without fill
   T10    cidr         GDS         29.9     0.0        -0.2      606              1      77.8% without fill
   T11    cidr         GR          -124.7   -1,472.6   -34.2     2,435            n/a    n/a
   T12    cidr         placement   -240.7   -240.7     20.1      573              n/a    74.7%
   P9     cidr_host    GDS         27.3     0.0        10.5      0                0      63.3% without fill
   T13    cidr         GDS         15.3     0.0        2.7       1,885            0      76.8% without fill
   T14    cidr         GDS         2.0      0.0        6.7       1,887            0      77.3% without fill
   T15    cidr         GDS         -0.1     -0.1       1.2       1,887            0      77.3% without fill
   T16    cidr         route       -72.1    -1,661.1   -182.9    2,419            231    n/a
   T17    cidr         GDS         18.1     0.0        8.2       1,566            231    77.0% without fill
   T18    cidr         GDS         1.1      0.0        4.6       1,816            231    77.5% without fill
   T19    cidr         GDS         4.2      0.0        2.7       1,965            0      77.1% without fill
   R1     cidr_host    GDS         27.3     0.0        10.1      0                0      63.0% without fill
   R1     cidr         GDS         -114.7   -11,782.9  9.2       2,141            0      77.5% without fill
   T21a   cidr         GR          -446.2   -48,430.2  8.2       2,141            n/a    n/a
   T21b   cidr         GR          24.3     0.0        10.1      2,232            n/a    n/a
   T21c   cidr         GR          -27.8    -155.3     5.0       2,425            n/a    n/a
   T21d   cidr         GR          26.0     0.0        10.2      2,320            n/a    n/a
   T21    cidr         GDS         30.7     0.0        6.2       2,232            0      77.5% without fill
   T22    cidr         GR          -579.7   -22,348.5  -153.7    11,581           n/a    n/a
   R2     cidr_host    GDS         27.3     0.0        10.1      0                0      63.0% without fill
   R2     cidr         GDS         30.7     0.0        6.2       2,232            0      77.5% without fill
   T23    cidr         GDS         30.7     0.0        9.7       2,232            0      77.5% without fill
   R3     cidr_host    GDS         27.3     0.0        10.1      0                0      63.0% without fill
   R3     cidr         GDS         30.7     0.0        9.7       2,232            0      77.5% without fill
   T24    cidr         placement   -384.3   -60,339.2  26.3      23,459           n/a    42,668 (72.3%)
   T25    cidr         placement   -256.0   -22,003.6  25.0      880              n/a    42,573 (72.0%)
   T26    cidr         placement   -348.6   -18,150.4  5.1       2,387            n/a    42,546 (71.9%)
   T27    cidr         placement   -786.8   -97,206.0  2.4       1,432            n/a    42,729 (72.2%)
   T28    cidr         GDS         30.7     0.0        9.7       2,232            0      77.5% without fill
   T29    cidr         placement   -465.3   -20,452.6  27.0      4,995            n/a    41,901 (70.9%)
   T30    cidr         placement   -422.8   -26,505.7  25.5      3,172            n/a    42,657 (72.0%)
   T31    cidr         placement   -521.6   -25,698.2  25.0      6,386            n/a    42,617 (72.0%)
   T32    cidr         GR          -187.5   -3,760.4   -81.2     9,655            n/a    n/a
   T33    cidr         placement   -329.0   -11,945.0  5.8       2,078            n/a    41,910 (70.7%)
   T34    cidr         placement   -431.7   -9,897.2   2.0       5,508            n/a    41,956 (70.9%)
   T35    cidr         GR          -111.8   -4,260.1   -30.9     7,574            n/a    n/a
   T36    cidr         GR          -86.8    -721.4     -14.5     6,989            n/a    n/a
   T37    cidr         GR          -54.1    -1,485.0   -108.4    8,916            n/a    n/a
   T38    cidr         GR          -255.2   -5,177.3   -34.1     8,528            n/a    n/a
   T39    cidr         GDS         25.2     0.0        9.2       584              0      71.4% without fill
   T40    cidr         GR          -17.0    -17.6      -24.4     2,123            n/a    n/a
   T41    cidr         GR          -1007.0  -81,364.6  -17.1     30,382           n/a    n/a
   T42    cidr         GR          -837.3   -83,752.1  -2.6      19,918           n/a    n/a
   T43    cidr         GR          -177.3   -7,459.5   -39.9     11,195           n/a    n/a
   T44    cidr         GDS         38.2     0.0        9.5       4,570            0      71.9% without fill
   T45    cidr         GDS         52.7     0.0        9.8       1,895            0      71.7% without fill
   T46    cidr         GR          -75.2    -386.4     -14.9     1,171            n/a    n/a
   T47    cidr         GR          -164.3   -3,564.7   -259.8    14,069           n/a    n/a
   T48    cidr         GR          -43.1    -118.3     -20.9     8,129            n/a    n/a
   T49a   cidr         route       n/a      n/a        n/a       n/a              503    n/a
   T49b   cidr         route       n/a      n/a        n/a       710              461    n/a
   T49c   cidr         route       n/a      n/a        n/a       n/a              716    n/a
   T49d   cidr         GR          n/a      n/a        n/a       2,816            n/a    n/a
   T50    cidr         GDS         25.8     0.0        9.4       208              0      72.5% without fill
   T54    cidr         GDS         9.8      0.0        8.6       298              0      72.5% without fill
   T55    cidr         GR          -219.2   -12,329.9  -3.3      30,094           n/a    n/a
   T56    cidr         GDS         33.8     0.0        1.7       222              0      72.6% without fill
   T57    cidr         GDS         5.0      0.0        7.4       4,338            0      72.7% without fill
   R4     cidr_host    GDS         27.3     0.0        10.1      0                0      63.0% without fill
   R4     cidr         GDS         9.6      0.0        8.6       298              0      72.5% without fill
   E1     cidr_host    ECO         23.9     0.0        10.3      n/a              0      n/a
   E2     cidr_host    ECO         8.0      0.0        10.3      n/a              0      n/a
   E3     cidr_host    ECO         15.7     0.0        9.7       n/a              0      n/a
   E4     cidr_host    ECO         16.2     0.0        9.7       n/a              0      n/a
   R5     cidr_host    ECO         16.2     0.0        9.7       n/a              0      n/a
   R5     cidr         GDS         9.6      0.0        8.6       298              0      72.5% without fill
   S1     cidr_host    ECO         n/a      n/a        n/a       n/a              56     n/a
   S2     cidr_host    ECO         15.9     0.0        9.8       n/a              0      n/a
   S2     cidr         ECO         9.4      0.0        8.6       n/a              0      n/a
   S4     cidr_host    ECO         15.9     0.0        9.8       n/a              0      n/a
   S4     cidr         ECO         9.3      0.0        8.6       n/a              2      n/a
   S5     cidr         ECO         9.3      0.0        8.6       n/a              0      n/a
   S6     cidr         ECO         n/a      n/a        n/a       n/a              n/a    n/a
   S7     cidr         ECO         9.6      0.0        8.6       n/a              3      n/a
   S8     cidr         ECO         9.6      0.0        8.6       n/a              0      n/a
   S10    cidr_host    ECO         16.1     0.0        9.7       n/a              0      n/a
   S10    cidr         ECO         9.6      0.0        8.6       n/a              0      n/a
   R6     cidr_host    ECO         22.9     0.0        10.3      n/a              0      n/a
   R6     cidr         ECO         23.9     0.0        8.5       n/a              0      n/a
   M1     cidr_host    ECO         15.8     0.0        7.1       n/a              0      n/a
   M1     cidr         ECO         n/a      n/a        n/a       n/a              0      n/a
   M2     cidr_host    ECO         15.4     0.0        2.7       n/a              0      n/a
   M2     cidr         ECO         9.6      0.0        8.6       n/a              0      n/a
   M3     cidr_host    ECO         15.4     0.0        9.8       n/a              0      n/a
   M3     cidr         ECO         9.6      0.0        8.6       n/a              0      n/a
   M4     cidr_host    ECO         22.4     0.0        10.3      n/a              0      n/a
   M4     cidr         ECO         23.9     0.0        8.5       n/a              0      n/a
   R7     cidr_host    ECO         22.4     0.0        10.3      n/a              0      n/a
   R7     cidr         ECO         23.9     0.0        8.5       n/a              0      n/a
   R8     cidr_host    ECO         22.4     0.0        10.3      n/a              0      n/a
   R8     cidr         ECO         23.9     0.0        8.5       n/a              0      n/a
   M5     cidr_host    ECO         16.6     0.0        9.7       n/a              0      n/a
   M5     cidr         ECO         9.6      0.0        8.6       n/a              0      n/a
   R9     cidr_host    GDS         40.8     0.0        12.0      0                0      64.6%
   R9     cidr         GDS         43.5     0.0        13.5      0                0      71.8%
   W1     cidr         global rt.  -135.9   -4,518.6   -49.7     6,837            n/a    n/a
   W2     cidr_host    GDS         28.8     0.0        12.5      0                0      n/a
   W2     cidr         GDS         34.9     0.0        13.2      609              0      n/a
   W3     cidr         GDS         30.9     0.0        11.1      469              0      n/a
   R10    cidr_host    GDS         35.7     0.0        12.4      0                0      n/a
   R10    cidr         GDS         38.8     0.0        11.8      469              0      n/a
   =====  ===========  ==========  =======  =========  ========  ===============  =====  ========================

The slack of P1 is synthesis's own estimate of the layout. Each run was
made with ``make flow-cidr_host`` or ``make flow-cidr``, and from P6 and T6
on with ``make routed-cidr_host`` and ``make finish-cidr gds-cidr``, from
the settings of its record. P1 to P4 and T1 to T3 were made at 512 tags a
host, P5 and T4 onwards at 768. T6 timed no path through the partitions
after placement, so its slack is left out, and T8 was stopped after
detailed routing. T11 stopped at global route on its overflow, and its
slack is the global route's before repair, as is T16's after repair.
T14 to T19 were built in folders of their own from T13's partition, and
T21 and T22 from R1's partition; T21a to T21d stopped after the repair on
global routes of R1's tree, each with another order of repair, and T21
reran the stages from global routing on R1's tree, and T22 stopped at global route on its overflow, its slack
read there before repair. R1, R2, R3 and R4 are runs of ``make signoff
SIGNOFF_FLAGS=--record`` from clean checkouts of ``5a82d34``, ``6bd10e4``,
``26ababb`` and ``6a3859f``, both levels and their sign-off; T23 reran R2's top from
its ECO stage on. T24 to T48 were outline trials on R3's partition and
synthesized top, each in a folder of its own (T45 Top outline): those that
reached global route give its slack before repair, and T28, T39, T44 and
T45 were taken to GDS, with the overflow left after repair. T49a to T49d
tried the clock trunk on R3's outline and placement (T50 Top clock trunk)
and stopped at their routed database, whose markers the ECO stage could
not extract; T50 and T54 built it on the wide outline, T56 and T57 with
another placement density, and T55 is the 2:1 outline with the trunk.
R4, the sign-off of release 1.0, is what the targets give now: ``make
routed-cidr_host`` and ``make finish-cidr gds-cidr`` for the layouts,
``make signoff`` for both levels rebuilt and signed off.
E1 to E4 are trials of release 1.1's functional ECO on the partition's
routed release 1.0 (E1 Functional ECO): E1's figures are sign-off's, the
others' the stage's own, and the ECO's global routing is incremental, so
no overflow is given. R5 is the run of ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of ``bb903cd`` that signed
off release 1.1: its partition row is the ECO stage's, and its top row the
rebuilt release 1.0's, which release 1.1 keeps.
S1 to S11 are trials of release 1.2's spare stage on release 1.1 rebuilt
in this repository (S1 to S11 Spare stage trials), with the stage's own
figures; S1 stopped at extraction on its markers, S6 in detailed routing
on pins without access, and S9 was stopped. Their partition started from a release 1.1 made at 6
threads (setup +16.2 ps, hold +9.7 ps), which differs from R5's at 8.
E5 ran the ECO stages on bad inputs, where each must fail (E5 ECO stages
on bad inputs). R6 is the run of ``make signoff SIGNOFF_FLAGS=--record``
from a clean checkout of ``d8d51d3`` that signed off release 1.2; its rows
give sign-off's slack of the spare stages' layouts.
M1 to M3 are trials of release 1.3's metal-only stage on release 1.2
rebuilt in this repository, with the stage's own figures (M1 to M4
Metal-only stage trials). M4 is a run of ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of ``d780e0b``, before the
review of release 1.3, with sign-off's figures; it was stopped in the
project's scripts. E6 ran the metal-only stage and its checks on bad
inputs. R7 and R8 are runs of ``make signoff SIGNOFF_FLAGS=--record`` from
clean checkouts of ``e18275d`` and ``f33b48f``: R7 failed the mask compare
on release 1.2's missing GDS, and R8 signed off release 1.3. Their rows
give sign-off's slack of the metal-only stages' layouts.
M5 is a trial of the metal-only stage on release 1.2 with the touched
nets held to M2 and M3, with the stage's own figures (M5 Layers of a
metal-only fix). E7 ran the stage's five remaining stops on bad inputs
(E7 Stops of the metal-only stage).
R9 is the sign-off of release 2.0 from a clean checkout of ``0cd5155``
(R9 Sign-off of release 2.0), with sign-off's figures.
W1 to W3 are trials of release 2.0 with the closing fix of the request
path and power counted over the workload's measuring window (W1 to W3
Power window and the closing fix), with the flow's own figures after the
routed ECO; W1 stopped at global route on its overflow, its slack read
there before repair, and W3's partition is W2's. R10 is the run of ``make
signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``1dc0278`` that
signed off release 2.0 with the fix (R10 Sign-off of release 2.0, closing
fix), with sign-off's figures. The utilization of W1 to R10 was not
worked out.
``signoff.csv`` holds the figures of the last whole sign-off runs, written
by the sign-off command's ``--record``.

2 Records
=========

The records below tell what each run decided.

.. table:: Records

   ===========  ===========================================  ==================================
   Runs         Record                                       Decision
   ===========  ===========================================  ==================================
   P1           ``P1_partition_first_synthesis.rst``         cell count at 512 and 768 tags
   P2, P3       ``P3_partition_reset_budget.rst``            partition ``rst_n`` budget 200 ps
   P4           ``P4_partition_sram_rows.rst``               SRAM gaps to fit the FIFO below
   T1 to T3     ``T3_top_strip_height.rst``                  strip 54 um, lane column 18.9 um
   P5, T4, T5   ``T5_top_reset_tree.rst``                    768 tags; a reset register per unit
   P6 to P8     ``P8_partition_first_signoff.rst``           port buffers, SRAM clock buffers
   T6 to T9     ``T9_top_first_route.rst``                   views by corner, no top buffers
   T10 to T13   ``T13_top_port_buffers.rst``                 port buffers, release register
   T13 to T19   ``T19_top_power_grid.rst``                   bump rows, M8 and M9 straps
   R1           ``R1_signoff.rst``                           partition signed off, top open
   T21 to T22   ``T21_top_route_repair_order.rst``           hold before setup on global routes
   R2, T23      ``R2_signoff.rst``                           top port registers' clock leaf
   R3           ``R3_signoff.rst``                           both levels signed off
   T24 to T48   ``T45_top_outline.rst``                      1.82:1 outline, 20 x 24 um region
   T49 to T57   ``T50_top_clock_trunk.rst``                  trunk, taps, balance band 10 ps
   R4           ``R4_signoff.rst``                           release 1.0 signed off
   E1 to E4     ``E1_partition_functional_eco.rst``          hold every untouched net but NDR
                                                             nets
   R5           ``R5_signoff.rst``                           release 1.1 signed off
   S1 to S11    ``S1_spare_stage.rst``                       free sites clear of held wires,
                                                             pin access, clock roots held
   E5           ``E5_eco_stage_failures.rst``                both ECO stages fail on bad inputs
   R6           ``R6_signoff.rst``                           release 1.2 signed off
   M1 to M4     ``M1_metal_stage.rst``                       blockages keep the root spacing,
                                                             places relaxed, scan-link buffers
   E6           ``M1_metal_stage.rst``                       the metal-only stage fails on
                                                             bad inputs
   R7, R8       ``R8_signoff.rst``                           release 1.3 signed off
   M5           ``M5_metal_layers.rst``                      touched nets on M2 and M3 first,
                                                             masks read from the compare
   E7           ``E7_metal_stage_stops.rst``                 the stage's other five stops
                                                             fail on bad inputs
   B1           ``B1_power_breakdown.rst``                   release 1.3's power by group,
                                                             cells by stage, flat causes
   N1 to N9     ``N1_release20_trials.rst``                  release 2.0's levers L1 to L5 and
                                                             L7, L6 dropped
   R9           ``R9_signoff.rst``                           release 2.0 signed off, power
                                                             0.115 mW over
   W1 to W3     ``W1_power_window_trials.rst``               SRAM clock buffers on straps, top
                                                             SRAM grid margin
   R10          ``R10_signoff.rst``                          release 2.0 with the closing fix
                                                             signed off, power over the window
   ===========  ===========================================  ==================================
