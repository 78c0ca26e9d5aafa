.. ============================================================================
.. S1_spare_stage.rst  Spare stage trials of release 1.2
.. ============================================================================

===============================
S1 to S11 Spare stage trials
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
were 21.8 um from any group; at the top, cells of 42 groups lay more than
6 um from their group's place, up to 72 um. S3 laid rows on both edges,
took *P* = 22 um in the partition (*P* = 18 um cost 2.5% at both levels),
and moved a group's anchor to the nearest window of 8 um by seven rows
that holds the whole group. With anchors free to move *P*/2, the groups
along the partition's south edge moved 9.5 um off the request-input port
buffers, which were then 19.7 um from a spare. S4 limited the move to
*P*/4, and the partition met the reach. At the top, S4 took *P* = 20 um
(165 groups, 2.05%) and ended on 2 markers: the legalizer had moved a
spare flop that straddled the west zone's region onto a held M2 wire. S5
splits free runs at a region's edges, stops if the legalizer moves a
spare, and takes *P* = 22 um at the top too (141 groups, 1.75%).

At the top, the crossbars run on M2 over the middle of the strip, and
S5's flops found no site with M2 clear there: the nearest flop was up to
46 um away. S6 kept only M1 clear for the gates, whose cells have no M2
shapes. The router then found no access point for 105 pins under the held
M2 wires (DRT-0073). S7 required each pin to have an M2 track free above
it: 46 end-of-line markers with a reach of 2/3 of a site, 3 at one
OAI21x1 with three sites. S8 moves a spare that the router leaves a marker
at to its next free place and routes its tie net again, and the top
routed clean in three rounds. S10 judges the flop's M2 shapes track by
track, which brought the farthest cell from 46 to 37.3 um; no flop site
is left over the crossbars' upper middle.

3 Wires kept
============

A review of S8 found that the router had changed 21 clock nets of the top
and one leaf net of the partition (``clknet_leaf_0_clk``), all with a
non-default rule, which release 1.1's routing round does not hold. S9 held
them behind routing obstructions of the rule's extra spacing: the router
then reported 849 markers in the partition between held wires and the
obstructions and moved 16 spares for nothing, and the trial was stopped.
S10 holds the clock roots plainly and compares the wires of every net but
the tie nets with the start. Held, a root keeps only the default spacing
from new wires: 42 tie-net wires at the top pass a root wire inside its
rule's spacing. Tie nets never switch, so these add capacitance that
extraction counts, and the stage lists them.

.. table:: Trials

   =====  ======================================  ==================  ==================  ===========================
   Trial  Change                                  Partition           Top                 Farthest cell from a spare
                                                                                          flop, partition / top (um)
   =====  ======================================  ==================  ==================  ===========================
   S1     fill sites only                         56 markers          not run             not measured
   S2     M1 and M2 clear, P = 18 and 22          42 groups, 0        114 groups, 0       22.5 / 45.9
                                                  markers, V0 faults  markers
   S3     edge rows, anchors within P/2           40 groups, 0        not run             19.7 / not run
                                                  markers
   S4     anchors within P/4                      0 markers           165 groups at       15.98 / not measured
                                                                      P = 20, 2 markers
   S5     region edges, P = 22 at the top         as S4               141 groups, 0       14.1 / 45.95
                                                                      markers
   S6     gates keep M1 clear                     not run             105 pins without    not measured
                                                                      access
   S7     M2 track free over each pin             0 markers           46, then 3          not measured
                                                                      markers
   S8     marker rounds                           0 markers           0 after 3 rounds    14.1 / 45.95
   S9     clock roots behind keep-outs            849 markers         not run             stopped
   S10    flop's M2 by track, roots held          0 markers, V0       0 after 3 rounds    14.3 / 37.3
                                                  faults
   S11    second AO22x1 for the OAI21x1           see the README      see the README      see the README
   =====  ======================================  ==================  ==================  ===========================

4 The and-or cell
=================

S10's sign-off run of the partition found ``V0.M1.AUX.3`` again, at four
OAI21x1 spares that now stood in unflipped rows, each at 0.24 um by
0.136 um from the cell's origin: the short horizontal stub of its A2 pin,
which the router reached with an M1 patch. No OAI21x1 of the function was
flagged in the windows that the runs drew. S11 gives each group a second AO22x1 in its place (an and-or
term with both inputs of one AND on one net), and the row-orientation
rule is dropped. The AO22x1 had stood in every trial's groups with no
marker.

The partition's stage summaries of S2 to S11 gave setup +15.9 to +16.1 ps
and hold +9.7 to +9.8 ps, and the top's +9.3 to +9.6 ps and +8.6 ps. The
release run's figures are in the README.
