.. ============================================================================
.. E7_metal_stage_stops.rst  Metal-only stage stopping on bad inputs
.. ============================================================================

=====================================
E7 Stops of the metal-only stage
=====================================

The metal-only stage of release 1.3 (Heimaey-CIDR specification, section
20.6) stops on five checks that had never fired on a bad input: a router
marker in the final check, a negative setup or hold slack at either
corner, a held net whose wires changed, a changed cell, and a marker of
the routing pass that does not lie against the temporary blockages beside
the clock root wires. ``make metal-stops-fail`` (``scripts/stage_fail.mk``)
runs the partition's stage once for each, on its own copy of release 1.3's
start and patch in ``$(BUILD)/metal_fail_NAME``, and passes only when the
stage ends with an error and its log holds the stage's own error line for
that check.

1 Inputs
========

Four of the five stops are reached by a real bad input: constraints that
the layout misses, or a start database spoiled by
``tests/cases/metal/bad_start.tcl`` before the stage runs. The stage never
moves or resizes a cell, whatever its patch or start, so the cell stop is
fed by the stage itself: ``METAL_FAIL_INJECT=cell`` moves the first
function cell by one site just ahead of the check. The variable is unset
in every other run. The inputs are listed below.

.. table:: Bad inputs of the metal-only stage

   =======================  =======================  ===========================================
   Target                   Folder                   Input
   =======================  =======================  ===========================================
   ``metal-fail-slack``     ``metal_fail_slack``     ``tests/cases/metal/cidr_host.tight.sdc``,
                                                     with 60 ps more setup and 20 ps more hold
                                                     uncertainty
   ``metal-fail-marker``    ``metal_fail_marker``    start with a 0.5 um routing blockage across
                                                     a VDD strap on M5
   ``metal-fail-blockage``  ``metal_fail_blockage``  start with a routing blockage over an M3
                                                     wire of a held net, 1 um clear of every
                                                     clock root wire on M3
   ``metal-fail-wire``      ``metal_fail_wire``      start with one held net left without wires
   ``metal-fail-cell``      ``metal_fail_cell``      ``METAL_FAIL_INJECT=cell``
   =======================  =======================  ===========================================

The router does not count a fault among supplies, cells and blockages
in its routing pass, so a blockage across a strap passes that pass and
only the final check can see it. A net without wires in the start is
not held, since only routed nets are, and the router then wires it.

2 Runs
======

The target was run on a clean checkout of ``ff8c73b`` with this change,
at 4 threads, on a copy of run R8's build. Each run took about 8 s and
the five 40 s in all. Every stage stopped on its own check:

.. code-block:: text

   Error: metal_eco.tcl, 673 ECO: the final layout fails: setup slack -44.4 ps at slow, hold slack -10.5 ps at fast
   bad start: blockage across the M5 strap of VDD at 60.780 67.200 um
   Error: metal_eco.tcl, 673 ECO: the final layout fails: 1 router DRC markers
   bad start: blockage over the M3 wire of _00001_ at 32.796 44.766 um
   metal: routing pass left 868 router markers, 863 of them against the blockages beside clock root wires, which are removed, and 5 others
   Error: metal_eco.tcl, 664 metal: 5 router markers not against the blockages, such as Lef58EolKeepOut on M3 at 32.796 44.761 (net:_00001_ obstruction:)
   bad start: net _00001_ left without wires
   Error: metal_eco.tcl, 532 metal: 1 held nets changed their wires, such as _00001_
   metal: injected a move of _16789_ by a site
   Error: metal_eco.tcl, 525 metal: cells changed: {_16789_ moved}

The slack run missed setup only at the slow corner and hold only at the
fast one (slow hold +7.9 ps, fast setup +116.4 ps), so the check was seen
to read both corners. The final check of the marker run listed the one
short of VDD against the blockage. In the blockage run the count apart
held: the 863 markers of the normal run still counted against the stage's
blockages, and the five beside the stray blockage, a short and four line
end rules, counted among the others.

.. table:: Stops before and after

   ================  ============================  =============================================
   Stop              Normal run                    Bad input
   ================  ============================  =============================================
   Slack             setup +15.4 ps, hold +9.8 ps  setup -44.4 ps (slow), hold -10.5 ps (fast)
   Final markers     0                             1
   Pass markers      863 against the blockages,    863 against the blockages, 5 others
                     0 others
   Held wires        20,463 held nets unchanged    1 changed
   Cells             43,569 kept                   1 moved
   ================  ============================  =============================================

3 Normal run
============

The stage with neither variable set was run again at both levels, each in
a folder of its own, from release 1.3's starts and patches. Its final
database, DEF, netlist and parasitics equal those of run R8 byte for
byte. The partition routed 55 nets again, 6 of them tie nets, and left
863 markers of the routing pass, all against the blockages, and none in
the final check. The top routed 14 nets again and left 53,501, all against
the blockages. ``make release-1.3`` therefore rebuilds the same layouts.

The tighter constraints changed the routing pass a little: it left 862
markers against the blockages instead of 863, on the same 55 nets. The
stop and the final layout's markers were not affected.

4 Unchecked
===========

- The cell check ran its "moved" branch alone; a cell added, removed or
  resized was not fed.
- A stray blockage that lies inside one of the stage's own would be
  counted with them, and was not tried.
- Only the partition's stage was fed bad inputs; the top shares the
  script.
- The patch-kind, spacing and path-margin stops are run E6's
  (``runs/M1_metal_stage.rst``), and were not run again.
