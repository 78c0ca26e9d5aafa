.. ============================================================================
.. E1_partition_functional_eco.rst  Functional ECO trials on the partition
.. ============================================================================

======================================
E1 to E4 Functional ECO of release 1.1
======================================

Release 1.1 adds the double-bit error logs to the partition as a
functional ECO on the routed database of release 1.0 (Heimaey-CIDR
specification, section 18). Every trial applied the same patch: 189 cells,
of them 22 scan flops, on the read-data inputs of twelve configuration
bits. No start cell was moved, resized or removed in any trial. The
trials differ in which routed nets the router may touch. E1 ran on a copy
of R4's databases with an earlier version of the stage, and E2 to E4 on
release 1.0 rebuilt from the repository, whose flow figures equal R4's
(partition setup +27.3 ps and hold +10.1 ps, top +9.6 and +8.6 ps, 298
tracks of overflow).

1 Routing the touched nets
==========================

E1 destroyed the wires of the touched nets and let the router run on the
whole block. It left no marker, but the router ripped up and routed again
the nets around each change, 5,131 in all, against the plan that only the
touched nets are routed again. From E2 on, every other routed net is held
while the router runs, made special so that the router keeps clear of its
wire. The first detailed pass of E2 then left 28 markers (9 shorts, 10
end-of-line keep-outs, 5 end-of-line spacings and 4 metal spacings)
between new wires and held ones. The held nets within 1 um of a marker
were released and routed again in a second pass, which left none.

E2 released clock nets too, and the router reported new metal inside the
non-default spacing of the clock root (``clknet_0_clk``) at 9 places. E3
never released clock nets, and the intrusions rose to 18, since a held
wire keeps only the default spacing. E4 does not hold nets with a
non-default rule at all, and the router reports no intrusion.

2 Timing
========

Before repair the patch's paths missed setup by about 84 ps, from
``rst_n`` through the start cell that feeds the new read multiplexer and
five levels of new logic into ``cfg_rdata``. Repair sizes and buffers the
new logic alone, with every start cell marked do-not-touch, and adds no
cell beyond the patch's.

.. table:: Trials

   =====  ==============  =============  ==================  ============  ============  ===============
   Trial  Held nets       Nets routed    NDR intrusions      Setup ps      Hold ps       Markers
                          again
   =====  ==============  =============  ==================  ============  ============  ===============
   E1     none            5,131          not read            +23.9         +10.3         0
   E2     all             893            9                   +16.0         +10.3         0
   E3     all, clock      955 (flow)     18                  +15.7 (flow)  +9.7 (flow)   0
          never released
   E4     all but NDR     869            0                   +22.7         +10.3         0
          nets
   =====  ==============  =============  ==================  ============  ============  ===============

Setup and hold are sign-off's, at the slow and fast corner, except where
marked as the flow's own figures; E3 had no sign-off run. Nets routed again
are sign-off's ``nets_rerouted``. Release 1.0's partition gave setup
+32.6 ps and hold +10.3 ps in R4. The patch sets the partition's worst
setup path now, because it rebuilds the read multiplexer of the twelve
bits instead of adding the new words to it (Heimaey-CIDR design review,
finding C3).

3 Sign-off of E4
================

E4 is the stage as committed. Its sign-off run passed every check but the
record, whose wire length (132,985 um) lies 2.9% above release 1.0's
recorded figure, as the patch's wires add up.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  slack        54 of 54 items passed, 158 s
   PASS  ir           2 of 2 items passed, 437 s
   PASS  mutants      2 of 2 items passed, 459 s
   FAIL  record       15 of 16 items passed, 0 s
           fail wire_length_um: 1.3299e+05, recorded as 1.2923e+05 (within 2.58e+03)
   figures: ... power_mw=23.551 setup_slack_ns=0.022655 hold_slack_ns=0.010253 ...

Its frozen figures were 189 cells added, none removed, resized or moved,
and 869 nets routed again. The released nets of each round are listed in
``reports/eco_patch_freed_nets.txt`` of the stage's folder (448 in E4).
The release run renews the record (R5).
