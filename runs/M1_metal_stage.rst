.. ============================================================================
.. M1_metal_stage.rst  Metal-only stage trials of release 1.3
.. ============================================================================

===================================
M1 to M4 Metal-only stage trials
===================================

Release 1.3 makes the change of section 17 of the Heimaey-CIDR
specification on release 1.2's spares, in the metal layers alone
(section 20). Every trial ran the stage on release 1.2 rebuilt from the
repository, whose DEF files equal those of run R6, with the patch that
``scripts/metal_patch.py`` wrote from ``eco/1.3``. The patch script
proved the next states of the partition's changed registers on all
patterns of their support (8 to 1,048,576 patterns) and found no other
register input or output changed. No trial added, removed, moved or
resized a cell, and no held wire changed. Timing below is the stage's
own, after extraction.

1 Places and the clock root
===========================

M1 placed each patch cell at the mean place of the start cells that it
joins, and took the nearest free spare of its kind. The partition routed
with no marker, setup +15.8 ps and hold +7.1 ps, on 24 spares of 8 groups.
Cells that join only other patch cells landed far from their paths: the
AO22 that drives read data bit 30 sat 60 um from the inverters that feed
it. At the top, the router passed one of the patch's nets inside a clock
root's rule spacing, and the stage stopped on it::

    metal: 12 switching nets and 2 tie nets routed again; 1 switching wires inside a clock root's rule spacing
    Error: metal_eco.tcl, 495 metal: 1 switching wires inside a clock root's rule spacing, such as metal_params_high clknet_leaf_0_tck M3

The router keeps only the default spacing beside a held wire. From M2 on,
each wire of a net with a non-default rule gets a routing blockage on its
layer, wider than the wire by the rule's spacing less the default, while
the touched nets are routed (482 in the partition, 22,186 at the top),
and the blockages are removed after. The top then routed with no breach,
setup +9.6 ps and hold +8.6 ps, release 1.2's own figures.

M2 also relaxed the places in turns: each patch cell moves to the mean of
everything it joins, start cells and patch neighbours alike. The
partition's cells gathered in 5 groups beside the logs, and the longest
leg that no two fixed ends force fell below 30 um. But the taken flops now
stood 0.9 to 1.8 um from the scan flop they were put ahead of, on
another clock leaf, and the shortest new scan link left 2.7 ps of hold at
the fast corner::

    Endpoint: spare_g015_flop (rising edge-triggered flip-flop clocked by clk)
       0.07  154.04 v spare_g015_flop/SI (SDFHx1_ASAP7_75t_R)
               2.74   slack (MET)

Flat timing reads a block's hold 4 to 6 ps worse than the block alone, so
M3 puts the nearest free spare buffer into each new scan link. The worst
hold is then the partition's own (+9.8 ps, at a ``cfg_wdata`` input), and
the new scan links have +20.9 ps or more.

.. table:: Trials

   =====  ==========  =========  ========  =======  ======  ==========================
   Trial  Level       Setup ps   Hold ps   Groups   Nets    Result
   =====  ==========  =========  ========  =======  ======  ==========================
   M1     cidr_host   +15.8      +7.1      8        54      pass, legs up to 60 um
   M1     cidr        n/a        n/a       2        14      1 breach of root spacing
   M2     cidr_host   +15.4      +2.7      5        52      pass, thin scan-link hold
   M2     cidr        +9.6       +8.6      2        14      pass
   M3     cidr_host   +15.4      +9.8      5        55      pass
   M3     cidr        +9.6       +8.6      2        14      pass
   =====  ==========  =========  ========  =======  ======  ==========================

M3 is the stage as committed. Its partition takes 27 spares (21 gates, 3
flops and 3 scan buffers) and its top 5. ``make metal-paths-LEVEL`` timed
every net of the patch on M3: the least setup slack through a partition
net is +79.6 ps (read data bit 30) and at the top +40.0 ps (``ahb_hrdata``
bit 20); the least hold slack +20.9 ps (a scan link). Some legs exceed the
17.8 um reach of section 19.2, since the logs and the read data registers
lie about 50 um apart; the slack of those paths covers them.

On M3's layouts, the sign-off command passed the partition in full
(SIGNOFF PASS, 30 checks) before the release run; ``make mask-diff-LEVEL``
found M1 to M6 and V1 to V5 changed in the partition and M1 to M7 and V1 to
V6 at the top, and no base layer. The scan shift of every chain and the
four-state reset passed at both levels.

2 Full run before the review (M4)
=================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
``d780e0b``, the change with its bench, in an empty build folder. Release
1.0 was rebuilt and matched its digests, and releases 1.1 to 1.3 were made
from it in 20 minutes. Both levels gave SIGNOFF PASS (29 and 30 checks).
The run was stopped in the project's scripts, after ``check-top-kept``,
since the review of release 1.3 (design review, section 7) led to changes
of the RTL, the bench and the stage's checks, and the release run R8 was
made on them.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 289 s
   figures: ... cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 55 ...
   SIGNOFF PASS cidr_host: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cidr: 30 passed; not applicable: antenna, rebuilt, faults, record

The review's changes to the stage were run on M4's release 1.2 layouts
before the release run. The final databases of both levels equal M4's
byte for byte. The stage now finds 400 free spares and 40 that drive a
net in the partition (the tie cells) and 1,410 and 141 at the top, and
counts the routing pass's markers apart: all 863 in the partition and
all 53,501 at the top lie against the temporary blockages beside clock
root wires, and none other. Started on release 1.3's own partition
layout, the stage finds 373 free spares and 67 that drive a net, the tie
cells and the 27 spares taken, and then stops at the patch's first
rewired input, which that layout has already moved::

    metal: 373 free spares, 67 spares that drive a net (tie cells and spares taken before)
    Error: metal_eco.tcl, 403 metal: eco__28856_/A2 is not on eco__04633_

3 Failures on bad inputs (E6)
=============================

``make metal-fail`` runs the stage, the patch script and the path check
where each must fail, and passes only when each fails for its own reason.
The lines below are from its run on the build of run R7 (``e18275d``),
whose layouts equal release 1.3's, where it passed; on the release run
R8's build it passed again with the same lines.

- ``metal-fail-kind`` gives the partition's patch an OAI21 for
  ``read30``, a kind that the mix lacks. The patch script stops::

      metal patch: build/metal_fail_kind/cidr_host.patch:53: gate read30 needs a OAI21, which no spare gives (the mix has AO22, BUF, INV, NAND2, NOR2, SDFH, TIELO)

  and so does the stage, on a copy of the committed patch edited the same
  way::

      Error: metal_eco.tcl, 82 metal: read30 needs a OAI21 (OAI21x1_ASAP7_75t_R), which no spare gives

- ``metal-fail-pins`` leaves the second pair of ``logged1_next`` out of
  the partition's patch. The stage would leave that pair on the tie net,
  while the script would evaluate the gate without it, so the script
  stops::

      metal patch: build/metal_fail_pins/cidr_host.patch:58: gate logged1_next names pins A1 A2, where AO22 has A1 A2 B1 B2; tie an unused input to 0 by name

- ``metal-fail-spacing`` runs the top's stage with the spares' tie nets
  counted as switching. Release 1.2 left 66 tie-net wires inside a clock
  root's rule spacing, and the stage stops on them::

      metal: 153 switching nets and 2 tie nets routed again; 66 switching wires inside a clock root's rule spacing
      Error: metal_eco.tcl, 636 metal: 66 switching wires inside a clock root's rule spacing, such as spare_g025_lo clknet_1_0__f__14209_ M6

- ``metal-paths-fail`` times the partition's patch with a hold margin of
  30 ps in place of 6, and the check stops on the three nets under it::

      Error: metal_paths.tcl, 51 metal paths: under a margin: metal_logged1_scan hold 20.9 ps, metal_overrun0_n hold 27.3 ps, metal_overrun1_scan hold 25.7 ps

The first try of ``metal-fail-spacing`` ran in a folder one level deeper
than the level builds, where the top's stage found no partition view and
stopped at its start; the target's check of the reason line caught it,
and the runs now stand beside the level builds.

The stage's stops on a router marker, a negative slack, a changed held
wire and a changed cell were not fed a bad input of their own in these
runs. The marker and slack stops share ``eco_final`` with the earlier
stages, whose failures run E5 shows.
