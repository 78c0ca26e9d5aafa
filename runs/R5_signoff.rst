.. ============================================================================
.. R5_signoff.rst  Release sign-off of release 1.1, the functional ECO
.. ============================================================================

===================================
R5 Sign-off of release 1.1
===================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
``bb903cd`` beside the locked limits, with an empty build folder, eight
threads a step. It took 59 minutes on 15 cores and ended with exit status
0: release 1.0 was rebuilt at both levels and matched its recorded
digests, release 1.1 was made from it, both levels gave SIGNOFF PASS and
every project script passed. ``signoff run --release`` was then run on
each level of the same build, and ``make handoff`` after it.

1 Partition
===========

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  slack        54 of 54 items passed, 351 s
   PASS  ir           2 of 2 items passed, 453 s
   PASS  mutants      2 of 2 items passed, 545 s
           note: survivor 109 (control): rtl/host/cidr_host_rsp_queue.sv:96: u_rsp1.u_queue.eligible[7] inverted ...
   figures: ... power_mw=23.551 setup_slack_ns=0.022655 hold_slack_ns=0.010253 ...
   SIGNOFF PASS cidr_host: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the final layout with release 1.0's routed
database: 189 cells added, none removed, resized or moved, and 869 nets
routed again. The equivalence check proved the final netlist equal to the
netlist synthesized from the 1.1 RTL. Setup is +22.7 ps (+32.6 ps in R4),
on a path from ``rst_n`` into the patch's read multiplexer, and hold
+10.3 ps. IR drop is 0.33% on VDD and 0.40% on VSS at 23.6 mW, on the
same cells as in R4. The power virus annotated 100% of the partition's
86,792 pins and toggles the new log registers. Mutants: 30 of 30 and 19 of
20 caught; the survivor is the one that ``make mutant-equivalence``
proves equivalent.

2 Top
=====

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 122 s
   PASS  slack        60 of 60 items passed, 499 s
   PASS  ir           2 of 2 items passed, 1171 s
   PASS  clocks       24 of 24 items passed, 1456 s
   PASS  drc          3 of 3 items passed, 1889 s
   figures: ... die_area_um2=61530 power_mw=152.8 setup_slack_ns=0.023871 hold_slack_ns=0.008465 ...
   SIGNOFF PASS cidr: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's frozen check compared its netlist with release 1.0's: no cell
added, removed or resized. Its DEF, netlist and SPEF equal release 1.0's
(``make check-top-kept``). Timed on the patched partition's views, setup
is +23.9 ps and hold +8.5 ps, as in R4. IR drop is 1.39% on VDD, at
partition 3's supply pin, and 1.44% on VSS, at the east cluster's lowest
rows, at 152.8 mW (1.45% at 153.2 mW in R4). The levels check found the
partition's whole run passed on this GDS and RTL.

3 Project scripts
=================

.. table:: Project scripts in R5

   ==============================  ========  ==================================================
   Script                          Result    Figure
   ==============================  ========  ==================================================
   Release 1.0's digests           pass      4 of 4 DEF and netlist files as recorded
   Top's kept files                pass      6 of 6 files equal to release 1.0's
   Bump feed points                pass      630 points on VDD, 630 on VSS, as committed
   Scan shift, both levels         pass      4 and 21 chains; partition chain 2 holds 1,179
   Four-state reset, both levels   pass      no unknown control output
   Flat timing                     pass      setup +9.6 ps, hold +8.6 ps, every mode
   Flat clock                      pass      420.7 to 478.4 ps, skew 57.7 ps
   SLVT share                      pass      3.45%, 5.98% and 4.60% over the unit
   IR hot-spot record, both        pass      maps in ``doc/figures``
   Floorplan check, both levels    pass      5,855 items in the partition, 17,340 in the top
   ==============================  ========  ==================================================

4 Release bars
==============

``signoff run signoff/LEVEL.toml --release``, each level with its own
output folder, on R5's build:

.. code-block:: text

   SIGNOFF PASS cidr_host: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cidr: 31 passed; not applicable: antenna, rebuilt, faults

Both passed the release bars, the record check among them, which compares
each level's figures with ``runs/signoff.csv`` as R5 wrote it. After them, ``make handoff`` on the same build wrote both hand-off
folders, 18 files and a manifest each, in under two minutes, and rebuilt
nothing.

5 DRC draws
===========

The DRC check judges the windows that it draws. Two more draws of the
partition were run with ``--only drc --seed N`` on the ECO's GDS of a
build that equals R5's (E4, the same patch and stage). The top's GDS
differs from R4's only inside the partitions, and no more draws of it were
run.

.. table:: DRC draws of release 1.1

   ===========  ======  ==================  ===============================  ======
   Level        Seed    Windows judged      Markers set aside (stock rules)  Result
   ===========  ======  ==================  ===============================  ======
   cidr_host    R5      36 of 91            14,398 in 15 rules               pass
   cidr_host    1       36 of 91            14,689 in 15 rules               pass
   cidr_host    2       36 of 91            14,187 in 15 rules               pass
   cidr         R5      130 of 646          146,603 in 18 rules              pass
   ===========  ======  ==================  ===============================  ======

No draw found a marker outside the rules that stock blocks break too. No
full-die run of the deck was made.
