.. ============================================================================
.. R6_signoff.rst  Release sign-off of release 1.2, the spare cells
.. ============================================================================

===================================
R6 Sign-off of release 1.2
===================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
``d8d51d3`` beside the locked limits, with an empty build folder, eight
threads a step. It took 73 minutes on 15 cores and ended with exit status
0: release 1.0 was rebuilt at both levels and matched its recorded
digests, release 1.1 was made from it, release 1.2 was made from release
1.1 by the spare stage of each level, both levels gave SIGNOFF PASS and
every project script passed. ``signoff run --release`` was then run on
each level of the same build, and ``make handoff`` after it.

1 Partition
===========

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 61 s
           note: clock_tree: frozen.except allows 40 changes
           note: logic: frozen.except allows 40 changes
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  slack        54 of 54 items passed, 151 s
   PASS  drc          3 of 3 items passed, 454 s
   PASS  ir           2 of 2 items passed, 517 s
   figures: ... cell_area_um2=3260.8 power_mw=23.552 setup_slack_ns=0.022887 hold_slack_ns=0.010251 ...
   SIGNOFF PASS cidr_host: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The spare stage placed 40 groups, 440 cells, and routed their 40 tie nets
with every other net held; the wires of the other 20,478 nets equal
release 1.1's. The frozen check compared the final layout with release
1.1's routed database: 440 cells added, none removed, resized or moved,
and 40 nets routed again. The 40 spare flops are the changes that its
``clock_tree`` and ``logic`` items allow, as listed. The equivalence check
proved the final netlist equal to the netlist synthesized from the
unchanged release 1.1 RTL. Setup is +22.9 ps (+22.7 ps in R5) and hold
+10.3 ps. IR drop is 0.33% on VDD and 0.40% on VSS at 23.6 mW, on the same
cells as in R3 to R5. The sign-off command's cell area, 3,260.8 um2,
holds the spares' 49.6 um2.

2 Top
=====

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 126 s
   PASS  frozen       7 of 7 items passed, 203 s
   PASS  slack        60 of 60 items passed, 433 s
   PASS  ir           2 of 2 items passed, 850 s
   PASS  clocks       24 of 24 items passed, 1306 s
   PASS  drc          3 of 3 items passed, 1865 s
   figures: ... cell_area_um2=10031 power_mw=152.81 setup_slack_ns=0.023892 hold_slack_ns=0.008467 ...
   SIGNOFF PASS cidr: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's stage placed 141 groups, 1,551 cells, 26 of them inside the
west zone's region and joined to it. The router left one marker in the
first round, and the stage moved two spares of group 82 to their next
free places and routed the group's tie net again, which left none. The
frozen check, now on release 1.1's routed top, found 1,551 cells added,
none removed, resized or moved, and 141 nets routed again, the 141 spare
flops allowed. Equivalence with the RTL passed at the top too. Setup is
+23.9 ps and hold +8.5 ps, as in R5. IR drop is 1.39% on VDD and 1.44% on
VSS at 152.8 mW, at the same places as in R4 and R5. 66 tie-net wires pass
a clock root's wire inside its wider rule spacing, listed by the stage.

3 Project scripts
=================

.. table:: Project scripts in R6

   ==============================  ========  ==================================================
   Script                          Result    Figure
   ==============================  ========  ==================================================
   Release 1.0's digests           pass      4 of 4 DEF and netlist files as recorded
   Release 1.1 top's kept files    pass      6 of 6 files equal to release 1.0's
   Bump feed points                pass      630 points on VDD, 630 on VSS, as committed
   Scan shift, both levels         pass      4 and 21 chains; spare flops named off the chains:
                                             the partition's 40, and at the top its own 141
                                             and the partition's 40 (301 flops in all with the
                                             four copies); the top's run took 590 s
   Four-state reset, both levels   pass      no unknown control output
   Flat timing                     pass      setup +9.6 ps, hold +8.6 ps, every mode
   Flat clock                      pass      420.7 to 478.5 ps, skew 57.7 ps; 301 spare flops
                                             on no clock, named
   SLVT share                      pass      3.45%, 5.98% and 4.60% over the unit, spares apart
   IR hot-spot record, both        pass      maps in ``doc/figures``
   Floorplan check, both levels    pass      on the placed layouts, as in R5
   Spare report, partition         pass      40 groups, 1.54%; gates within 13.7 um, flop
                                             within 14.3 um of every cell
   Spare report, top               pass      141 groups, 1.77%; gates within 15.4 um; flop's
                                             95th percentile 19.9 um, 680 cells beyond 28 um
   ==============================  ========  ==================================================

4 Release bars
==============

``signoff run signoff/LEVEL.toml --release``, each level with its own
output folder, on R6's build:

.. code-block:: text

   SIGNOFF PASS cidr_host: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cidr: 31 passed; not applicable: antenna, rebuilt, faults

Both passed the release bars, the record check among them, which compares
each level's figures with ``runs/signoff.csv`` as R6 wrote it. After
them, ``make handoff`` on the same build wrote both hand-off folders, 18
files and a manifest each, in about two minutes, and rebuilt no layout.

5 DRC draws
===========

The DRC check judges the windows that it draws. Two more draws of the
partition were run with ``--only drc --seed N`` on a build whose final
DEFs equal R6's byte for byte, the same commit's stage on release 1.1 made
at 6 threads.

.. table:: DRC draws of release 1.2

   ===========  ======  ==================  ===============================  ======
   Level        Seed    Windows judged      Markers set aside (stock rules)  Result
   ===========  ======  ==================  ===============================  ======
   cidr_host    R6      36 of 91            14,510 in 15 rules               pass
   cidr_host    1       36 of 91            14,843 in 15 rules               pass
   cidr_host    2       36 of 91            14,332 in 15 rules               pass
   cidr         R6      130 of 646          146,615 in 18 rules              pass
   ===========  ======  ==================  ===============================  ======

No draw found a marker outside the rules that stock blocks break too. The
draw of trial S10, with an OAI21x1 in each group, had found
``V0.M1.AUX.3`` at four of them, which led to the second AO22x1 (S11). No
full-die run of the deck was made.
