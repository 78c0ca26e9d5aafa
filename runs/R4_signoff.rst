.. ============================================================================
.. R4_signoff.rst  Release sign-off of the wide outline with the clock trunk
.. ============================================================================

===================================
R4 Sign-off of release 1.0
===================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
``6a3859f`` beside the locked limits, with an empty build folder, eight
threads a step. It took 59 minutes on 15 cores and ended with exit status
0: both levels gave SIGNOFF PASS and every project script passed. The
top's final database is the same file as T54's. ``signoff run --release``
was then run on each level of the same build.

1 Partition
===========

.. code-block:: text

   SIGNOFF PASS cidr_host: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +32.6 ps, hold +10.3 ps, IR drop 0.33% on VDD and 0.40% on VSS at
23.6 mW, as in R3: the partition's layout did not change.

2 Top
=====

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 483 s
   PASS  slack        60 of 60 items passed, 489 s
   PASS  power        3 of 3 items passed, 922 s
   PASS  ir           2 of 2 items passed, 1302 s
   PASS  clocks       24 of 24 items passed, 1693 s
   figures: ... die_area_um2=61530 power_mw=153.24 setup_slack_ns=0.023871 hold_slack_ns=0.008465 ...
   SIGNOFF PASS cidr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +23.9 ps, on ``u_port_ctrl.ports_closed`` to a response crossbar
port's output register, and hold +8.5 ps. IR drop is 1.39% on VDD, at
partition 3's supply pin (301.6, 117.0 um), and 1.45% on VSS, at the east
cluster's lowest rows (325.3, 3.5 um), at 153.2 mW. The workload annotated
100% of the top's 238,547 pins. The lock check compared both levels'
limits with the locked ones and passed.

3 Project scripts
=================

.. table:: Project scripts in R4

   ==============================  ========  ==================================================
   Script                          Result    Figure
   ==============================  ========  ==================================================
   Bump feed points                pass      630 points on VDD, 630 on VSS, as committed
   Scan shift, both levels         pass      4 and 21 chains, every flop on a chain
   Four-state reset, both levels   pass      no unknown control output
   Flat timing                     pass      setup +9.6 ps, hold +8.6 ps, every mode
   Flat clock                      pass      420.7 to 478.4 ps, skew 57.7 ps
   SLVT share                      pass      3.45%, 5.98% and 4.61% over the unit
   IR hot-spot record, both        pass      maps in ``doc/figures``
   ==============================  ========  ==================================================

The floorplan check is not among the scripts of ``make signoff``. Run on
R4's build afterwards (``make check-floorplan-cidr
check-floorplan-cidr_host``), it passes with 5,855 items in the partition
and 17,340 in the top, among them the top's aspect (1.82) and the 269
instances of the west zone's units inside the zone and its region.

4 Release bars
==============

``signoff run signoff/LEVEL.toml --release``, each level with its own
output folder, on R4's build:

.. code-block:: text

   SIGNOFF PASS cidr_host: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cidr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both passed the release bars, the record check among them, which compares
each level's figures with ``runs/signoff.csv`` as R4 wrote it.

After it, ``make handoff`` on the same build wrote both hand-off folders,
18 files and a manifest each, in about four minutes, and rebuilt nothing.

5 DRC draws
===========

The DRC check judges the windows that it draws. Four more draws were run
at each level with ``--only drc --seed N``, each with its own output
folder. The partition's were run on R4's GDS. The top's were run on T54's
GDS, whose database is R4's (the same final DEF, byte for byte) and whose
stream differs from R4's only in the date stamps of its cells (1,056
bytes of the same 130 MB).

.. table:: DRC draws

   ===========  ======  ==================  ===============================  ======
   Level        Seed    Windows judged      Markers set aside (stock rules)  Result
   ===========  ======  ==================  ===============================  ======
   cidr_host    R4      36 of 91            14,201 in 15 rules               pass
   cidr_host    1       36 of 91            14,587 in 15 rules               pass
   cidr_host    2       36 of 91            14,142 in 15 rules               pass
   cidr_host    3       36 of 91            14,414 in 14 rules               pass
   cidr_host    4       36 of 91            14,288 in 14 rules               pass
   cidr         R4      130 of 646          146,587 in 18 rules              pass
   cidr         1       130 of 646          150,723 in 20 rules              pass
   cidr         2       130 of 646          148,792 in 20 rules              pass
   cidr         3       130 of 646          148,735 in 20 rules              pass
   cidr         4       130 of 646          151,947 in 20 rules              pass
   ===========  ======  ==================  ===============================  ======

No draw found a marker outside the rules that stock blocks break too. The
check does not report which windows it drew, so how many different windows
the five draws of a level covered together is not known. No full-die run
of the deck was made.
