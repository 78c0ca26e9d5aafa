.. ============================================================================
.. R8_signoff.rst  Release sign-off of release 1.3, the metal-only ECO
.. ============================================================================

===================================
R7 and R8 Sign-off of release 1.3
===================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
``f33b48f`` beside the locked limits, with an empty build folder, eight
threads a step. It took 82 minutes on 15 cores and ended with exit
status 0: release 1.0 was rebuilt at both levels and matched its recorded
digests, releases 1.1 and 1.2 were made from it, release 1.3 was made from
release 1.2 by the metal-only stage of each level, both levels gave
SIGNOFF PASS and every project script passed. ``signoff run --release``
was then run on each level of the same build, and ``make handoff`` after
it.

1 Partition
===========

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... cell_area_um2=3260.8 power_mw=23.557 setup_slack_ns=0.022363 hold_slack_ns=0.010251 ...
   SIGNOFF PASS cidr_host: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The metal-only stage took 21 gates, 3 flops and 3 buffers from 5 of the
40 groups and routed the 55 nets whose pins changed, 6 of them tie nets,
with the other 20,416 held; the wires of every held net equal release
1.2's. The frozen check compared the final layout with release 1.2's
routed DEF and found the base layers, pins, pin order and outline
unchanged.

.. table:: Frozen figures of release 1.3

   =============  ===========  =============  =============  ===========  =============
   Level          cells_added  cells_removed  cells_resized  cells_moved  nets_rerouted
   =============  ===========  =============  =============  ===========  =============
   ``cidr_host``  0            0              0              0            55
   ``cidr``       0            0              0              0            14
   =============  ===========  =============  =============  ===========  =============

The equivalence check proved the final netlist equal to the netlist
synthesized from release 1.3's RTL. Setup is +22.4 ps (+22.9 ps in R6)
and hold +10.3 ps. IR drop is 0.33% on VDD and 0.40% on VSS at 23.6 mW,
on the same cells as before. The bench's twelve runs, the new
``ded_clear`` among them, passed on the RTL and on the final netlist from
three random starts and from all ones.

2 Top
=====

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=10031 power_mw=152.83 setup_slack_ns=0.023892 hold_slack_ns=0.008467 ...
   SIGNOFF PASS cidr: 30 passed; not applicable: antenna, rebuilt, faults, record

The top's stage took 5 gates from groups g080 and g096 and routed 14 nets,
2 of them tie nets, with the other 68,636 held and unchanged. Setup is
+23.9 ps and hold +8.5 ps, as in R6. IR drop is 1.39% on VDD and 1.44% on
VSS at 152.8 mW.

3 Project scripts
=================

.. table:: Project scripts in R8

   ==============================  ========  ==================================================
   Script                          Result    Figure
   ==============================  ========  ==================================================
   Release 1.0's digests           pass      4 of 4 DEF and netlist files as recorded
   Release 1.1 top's kept files    pass      6 of 6 files equal to release 1.0's
   Bump feed points                pass      630 points on VDD, 630 on VSS, as committed
   Scan shift, both levels         pass      4 and 21 chains; the partition's chains 1 and 2
                                             now hold 1,159 and 1,180 flops, chain 2 no longer
                                             inverted; 37 spare flops left off the chains in
                                             the partition
   Four-state reset, both levels   pass      no unknown control output
   Flat timing                     pass      setup +9.6 ps, hold +8.6 ps, every mode
   Flat clock                      pass      420.7 to 478.5 ps, skew 57.7 ps; 4,654 registers
                                             in each partition, the taken flops among them
   SLVT share                      pass      3.45%, 5.98% and 4.60% over the unit, spares apart
   IR hot-spot record, both        pass      maps in ``doc/figures``
   Floorplan check, both levels    pass      on the placed layouts
   Spare report, partition         pass      27 taken, 413 left; gates left within 23.3 um
                                             (95th percentile 13.9 um), flop within 21.4 um
   Spare report, top               pass      5 taken, 1,546 left; flop's 95th percentile
                                             19.9 um, 680 cells beyond 28 um
   Mask compare, partition         pass      M1 to M6 and V1 to V5 changed, no base layer
   Mask compare, top               pass      M1 to M7 and V1 to V6 changed, no base layer
   Metal paths, partition          pass      least setup +79.6 ps, least hold +20.9 ps
   Metal paths, top                pass      least setup +40.0 ps, least hold +65.2 ps
   ==============================  ========  ==================================================

4 Release bars
==============

``signoff run signoff/LEVEL.toml --release``, each level with its own
output folder, on R8's build:

.. code-block:: text

   SIGNOFF PASS cidr_host: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cidr: 31 passed; not applicable: antenna, rebuilt, faults

Both passed the release bars, the record check among them, which compares
each level's figures with ``runs/signoff.csv`` as R8 wrote it. After them,
``make handoff`` on the same build wrote both hand-off folders, 18 files
and a manifest each, in about two minutes, and rebuilt no layout. ``make
metal-fail`` on the same build ran the metal-only
stage and its checks on bad inputs (run E6), each of which failed for its
own reason:

.. code-block:: text

   metal patch: build/metal_fail_kind/cidr_host.patch:53: gate read30 needs a OAI21, which no spare gives (the mix has AO22, BUF, INV, NAND2, NOR2, SDFH, TIELO)
   Error: metal_eco.tcl, 82 metal: read30 needs a OAI21 (OAI21x1_ASAP7_75t_R), which no spare gives
   metal patch: build/metal_fail_pins/cidr_host.patch:58: gate logged1_next names pins A1 A2, where AO22 has A1 A2 B1 B2; tie an unused input to 0 by name
   Error: metal_eco.tcl, 636 metal: 66 switching wires inside a clock root's rule spacing, such as spare_g025_lo clknet_1_0__f__14209_ M6
   Error: metal_paths.tcl, 51 metal paths: under a margin: metal_logged1_scan hold 20.9 ps, metal_overrun0_n hold 27.3 ps, metal_overrun1_scan hold 25.7 ps

5 DRC draws
===========

The DRC check judges the windows that it draws. One more draw of the
partition was run with ``--only drc --seed 1`` on run M4's build, whose
final databases equal R8's.

.. table:: DRC draws of release 1.3

   ===========  ======  ==================  ===============================  ======
   Level        Seed    Windows judged      Markers set aside (stock rules)  Result
   ===========  ======  ==================  ===============================  ======
   cidr_host    R8      36 of 91            14,503 in 15 rules               pass
   cidr_host    1       36 of 91            14,852 in 15 rules               pass
   cidr         R8      130 of 646          146,617 in 18 rules              pass
   ===========  ======  ==================  ===============================  ======

No draw found a marker outside the rules that stock blocks break too. No
full-die run of the deck was made.

6 Run R7
========

R7, the same command on a clean checkout of ``e18275d``, gave SIGNOFF
PASS at both levels with the same figures, and every project script
passed but the mask compare of each level::

    FAIL cannot read build/cidr_host_spare/6_final.gds: no such file
    Result: FAIL, mask compare of cidr_host

``make signoff`` had made release 1.2's routed databases, which the
metal-only stage starts from, but not their GDS, which the compare reads.
Release 1.3 now makes release 1.2 whole (``5870c7c``). In R7's build, ``make
release-1.2`` then wrote both GDS files and both compares passed.
``signoff run --release`` passed at the partition on R7's build (30
checks); the top's was stopped when R8 began. R8 also added the check of
the mutants of release 1.3's new RTL lines, which runs in CI.
