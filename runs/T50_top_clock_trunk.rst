.. ============================================================================
.. T50_top_clock_trunk.rst  The top's clock trunk and its taps
.. ============================================================================

==========================
T49 to T56 Top clock trunk
==========================

1 Cause
=======

Up to R3 the top's clock was the tree builder's own tree from the clock
pin. It met the flat limits, but its insertion (355.7 to 442.8 ps in R3)
lay below the planned window, and its flat skew moved from run to run:
69 ps (T13), 124 ps (T19), 87.2 ps (R3). The latest sinks were gated
leaves of the response crossbar's queues, whose wires global routing had
led round the strip's congestion.

2 Trunk
=======

``flow/clock_trunk.tcl`` builds the trunk, the taps and the trees under
them, as the Heimaey-CIDR specification, section 14, describes. Trials
T49a to T49d were made on R3's outline and placement, four threads each;
T50 and later on the wide outline. The top's own sinks are given at the
slow corner, at the tree stage (estimated wires) and after extraction.

.. table:: Trunk trials on R3's outline

   ======  ============================================  ===================  ===================  =======
   Run     Trunk                                         Tree stage, ps       Extracted, ps        Router
                                                                                                   markers
   ======  ============================================  ===================  ===================  =======
   R3      builder's own tree                            355.3 to 389.3       355.6 to 443.1       0
   T49a    region taps at their pins' centroids          409.4 to 446.3       421.9 to 515.4       503
   T49b    strip taps on the trunk, clock on M6 and M7   410.2 to 453.6       416.6 to 473.6       461
   T49c    as T49b, clock on M4 to M7                    410.2 to 453.6       413.7 to 473.1       716
   T49d    as T49b, clock and signals in one route       410.2 to 453.6       not routed           n/a
   ======  ============================================  ===================  ===================  =======

In T49a the router joined the strip regions' taps, placed at their pins'
centroids, to the next trunk stage through the strip about 30 um below
the trunk, and partition 3's clock pin came 75 ps later than estimated.
Taps on the trunk itself (T49b) kept the routed spread at 57 ps. In one
global route the clock and signal nets together overflowed by 2,816
tracks (T49d), against 710 with the clock nets routed first. Every routed
trial on R3's outline left 461 to 716 router markers at the strip's
north-west corner, x 10 to 40 um and y 40 to 60 um, mostly end-of-line
rules on M2 and M4 of signal nets, and its ECO stage could not extract
the layout. Their cause on R3's outline was not found.

3 Wide outline
==============

On the wide outline the same trunk (T50) routed with no marker. Its tap
balance swung strip1 between 431.7 and 453.6 ps, since one delay cell is
about 19 ps and the band was +/- 8 ps. T54 has the band at 10 ps and the
partition taps at their registers' mean (226 ps after the pin), and keeps
the stitched scan ports' buffers from repair. Its routed top came out at
-28.9 ps, and the ECO stage, which then mended only real misses, left
+0.3 ps. With the ECO mending setup under 5 ps, for the 2 ps that flat
timing reads worse, the same routed database ended at +9.8 ps.

.. table:: Trunk on the wide outline

   ======================================  ==================  ==================
   Figure                                  T50                 T54
   ======================================  ==================  ==================
   Trunk stages, taps, delay cells         4, 15, 115          4, 15, 111
   Top, tree stage (ps)                    428.4 to 462.3      420.4 to 457.7
   Overflow, global route and after        201, 208            203, 298
   repair (tracks)
   Setup, routed before the ECO (ps)       +25.8               -28.9
   Setup and hold, final (ps)              +25.8, +9.4         +9.8, +8.6
   Router markers                          0                   0
   Flat clock, whole unit (ps)             416.7 to 475.8      420.7 to 478.4
   Flat skew (ps)                          59.1                57.7
   ======================================  ==================  ==================

The path left at +0.3 ps was a clock-gating check at the response
crossbar's device 3 port, from ``u_port_ctrl.ports_closed`` in the west:

.. code-block:: text

   g_plane[0].u_rsp_xbar.g_dev[3].u_port.u_skid_gate.u_icg/ENA   0.24 slack (MET)

The gate's clock pin sits right under its region's tap, about 180 ps
ahead of the registers that it clocks, so the check has that much less of
the period than a register would.

4 Spread
========

Two more builds of the wide outline, with only the placement's target
density changed from 0.65, show how far the flat figures move with small
changes of the inputs. Each was made from T54's flow in a folder of its own,
four threads.

.. table:: Flat clock over the wide outline's builds

   ======  =================  ==============  =========  ===============  =======
   Run     Placement density  Flat clock, ps  Skew, ps   Setup and hold   Overflow
                                                         (ps)             after
                                                                          repair
   ======  =================  ==============  =========  ===============  =======
   T50     0.65               416.7 to 475.8  59.1       +25.8, +9.4      208
   T54     0.65               420.7 to 478.4  57.7       +9.6, +8.6       298
   T56     0.64               421.2 to 469.5  48.3       +33.8, +1.7      222
   T57     0.66               420.9 to 491.0  70.1       +5.0, +7.4       4,338
   ======  =================  ==============  =========  ===============  =======

The builder's own tree on the same outline, in the three routed outline
trials without the trunk, gave these flat figures:

.. table:: Flat clock of the builder's tree on the wide outline

   ===  ============================  ==============  ========  ============
   Run  Region                        Flat clock, ps  Skew, ps  Overflow,
                                                                after repair
   ===  ============================  ==============  ========  ============
   T39  none                          374.2 to 411.4  37.1      584
   T44  46 x 40 um at the zone's top  389.5 to 589.7  200.3     4,570
   T45  20 x 24 um above the strip    353.3 to 419.7  66.3      1,895
   ===  ============================  ==============  ========  ============

T44 fails the skew limit, at a response crossbar queue register whose
wires crossed the strip's overflow. The earliest sink stays within 4.5 ps over the four builds with the trunk, since the
partitions' pins are held by the trunk and the tap balance. The latest
moves by 21.5 ps, and the skew between 48.3 and 70.1 ps, against 37.1 to
200.3 ps for the builder's own tree on the same outline (T39, T44, T45)
and 69 to 124 ps on R3's (T13, T19, R3). Where the strip is nearly free of
overflow (T39), the builder's tree is tighter than the trunk, whose taps
are balanced only to within 10 ps. The latest sink is in
every build a register of the response crossbar's queues, and the widest
skew came with the densest placement, which also left the most overflow.

5 Not done
==========

The trunk's wires keep the least width: the router keeps no wide rule on
M2 to M7 of the kit, so the rule doubles the spacing alone. The west
zone's bands need 11 to 14 delay cells each, as their trees are shallow
and the latest tap sets the target; about 20 ps of insertion is spent on
the latest tap's own first-round cells. The flat skew's spread over more
layouts is given in the specification, section 14.
