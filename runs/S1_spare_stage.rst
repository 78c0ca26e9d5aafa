.. ============================================================================
.. S1_spare_stage.rst  Spare stage trials of release 1.2
.. ============================================================================

===============================
S1 to S8 Spare stage trials
===============================

Release 1.2 adds spare groups to both levels as an ECO on release 1.1's
routed databases (Heimaey-CIDR specification, section 19). Every trial
ran the stage on release 1.1 rebuilt from the repository, at 6 or 8
threads, and moved, resized and removed no start cell. The partition's
start had setup +16.2 ps and hold +9.7 ps (the stage's own figures), the
top's +9.6 and +8.6 ps. Each trial's layout was measured with
``make spare-report-LEVEL``.

1 Free sites
============

S1 put each spare into the run of fill nearest its lattice point. The
router left 56 markers in the partition (37 shorts and 16 end-of-line
faults on M2, 2 shorts on M1, 1 corner spacing), each between a spare and
a held wire::

    violation type: Short
        srcs: net:net1207 inst:spare_g000_flop
        bbox = (4.0090, 6.0120) - (4.5770, 6.0300) on Layer M2

Fill has no pins, so the router of release 1.0 ran wires over it. From
S2 on, a site is free only where no signal wire or via lies over it on
the layers of the spare's own shapes. S2 kept M1 and M2 clear for every
spare. The partition then routed with no marker, but sign-off's deck
found ``V0.M1.AUX.3`` at four OAI21x1 spares in flipped rows, where the
router had widened an input pin with an M1 patch (7 nm, 0.243 um from
the cell's origin each time). No function cell had such a patch on an
OAI21x1. The OAI21x1 spares stand in unflipped rows from S3 on.

2 Groups and reach
==================

S2's lattice stopped half a pitch short of the core's far edges, and a
group whose point had no free sites nearby scattered its cells over the
nearest runs. In the partition the port buffers along the north edge
were 21.8 um from any group; at the top, cells of 31 groups lay more than
10 um from the rest of their group, up to 72 um. S3 laid rows on both
edges, took *P* = 22 um (*P* = 18 um cost 2.5% at both levels), and moved
a group's anchor to the nearest window of 8 um by seven rows that holds
the whole group. With anchors free to move *P*/2, the groups along the
partition's south edge moved 9.5 um off the request-input port buffers,
which were then 19.7 um from a spare. S4 limited the move to *P*/4, and
the partition met the reach.

At the top, the crossbars run on M2 over the middle of the strip, and
S4's flops found no site with M2 clear there: the nearest flop was up to
46 um away. S5 kept only M1 clear for the gates and judged M2 by the
spare's own shapes. The router then found no access point for 105 pins
under the held M2 wires (DRT-0073). S6 required each pin to have an M2
track free above it: 46 end-of-line markers with a reach of 2/3 of a site,
3 at one OAI21x1 with three sites. S7 moves a spare that the router
leaves a marker at to its next free place and routes its tie net again;
the top routed clean in three rounds. S8 judges the flop's M2 shapes
track by track, which leaves it sites between the crossbar's wires.

3 Wires kept
============

A review of S7 found that the router had changed 21 clock nets of the top
and one leaf net of the partition (``clknet_leaf_0_clk``), all with a
non-default rule, which release 1.1's routing round does not hold. S8
holds them and compares the wires of every net but the tie nets with the
start. Held, a clock root keeps only the default spacing from new wires:
44 tie-net wires at the top pass a root wire inside its rule's spacing.
Tie nets never switch, so these add capacitance that extraction counts,
and the stage lists them.

.. table:: Trials

   =====  ======================================  ==================  ==================  ===========================
   Trial  Change                                  Partition           Top                 Reach (largest, um)
   =====  ======================================  ==================  ==================  ===========================
   S1     fill sites only                         56 markers          not run             not measured
   S2     M1 and M2 clear, P = 18 and 22          0 markers, 42       114 groups,         21.8 / 45.9
                                                  groups, V0 faults   2 markers
   S3     edge rows, anchors within P/2           0 markers, 40       not run             19.7 / not run
   S4     anchors within P/4, region edges        0 markers           165 groups at       15.98 / 45.95 (flop)
                                                                      P = 20, 2.05%
   S5     gates keep M1 clear                     not run             105 pins without    not measured
                                                                      access
   S6     M2 track free over each pin             0 markers           46, then 3          not measured
                                                                      markers
   S7     marker rounds                           0 markers           0 after 3 rounds    15.98 / 45.95 (flop)
   S8     flop's M2 by track, root held           see the README      see the README      see the README
   =====  ======================================  ==================  ==================  ===========================

The partition's figures of S4 to S7 come from the same layout, whose
stage summary gave setup +15.9 ps and hold +9.8 ps. S8's figures are
those of the release run in the README.
