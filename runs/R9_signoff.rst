.. ============================================================================
.. R9_signoff.rst  Release sign-off of release 2.0, both levels laid out anew
.. ============================================================================

=============================
R9 Sign-off of release 2.0
=============================

``make signoff`` was run on a clean checkout of ``0cd5155`` beside the
locked limits, with an empty build folder and eight threads a step. It
laid out both levels in ``build/2.0`` and then started the sign-off
command with ``SIGNOFF_FLAGS="--record --release"``, which the command
refuses ("CI and releases compare figures with the record; write it in a
run of your own"). Both sign-off runs were therefore made by hand on the
same build with the recipe's own commands and ``--record``, then the
project's scripts with ``make signoff``'s list, and then ``signoff run
--release`` on each level. ``make figures-2.0``, run from a second checkout of the
same commit on that build, found the build's finishing stages older than
that checkout's scripts and ran them again at both levels while the top's
run went on; the databases, DEFs, netlists, SPEF and views came out equal
byte for byte to those judged (the GDS were not written again). The
hand-off then refused the sign-off reports as older than the databases,
so both levels were signed off once more with ``--release`` into the
sign-off folders (29 and 30 checks passed). The hand-off's GDS step then
streamed the partition's GDS again from its newer DEF, with new time
stamps, and the manifest refused it as not the file that sign-off had
read. The top's GDS was streamed again too, both levels were signed off a
third time with ``--release``, and ``make handoff-2.0`` followed and
listed each level's files in its manifest, checked against the reports.
Each of the three release runs gave the same verdicts and figures. ``make
signoff-releases`` ran on a second clean checkout of ``0cd5155`` and
passed in 20 minutes: release 1.0's four layout files matched their
recorded digests, and the kept-file checks, both mask compares and both
metal-patch path checks of releases 1.1 to 1.3 passed. CI passed on
``0cd5155`` in 27 minutes. The partition's layout equalled trial N8's
file for file, and so did its figures.

1 Partition
===========

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... cell_area_um2=3304.4 power_mw=22.347 setup_slack_ns=0.040824 hold_slack_ns=0.011962 ...
   SIGNOFF PASS cidr_host: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``--release`` the same build gave ``SIGNOFF PASS cidr_host: 29
passed``, the record check among them, in both release runs. Setup is +40.8 ps (R8 +22.4 ps)
and hold +12.0 ps (R8 +10.3 ps). The partition draws 22.347 mW (R8 23.557
mW), 15.672 mW of it in its five SRAMs at 3 mW a macro with leakage. IR
drop is 0.38% at its worst rail. The partition places 20,800 cells.

2 Top
=====

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   figures: ... power_mw=145.12 period_ns=0.889 setup_slack_ns=0.043527 hold_slack_ns=0.013536 ...
   SIGNOFF PASS cidr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--release`` the same build gave ``SIGNOFF PASS cidr: 30 passed``.

The unit draws 145.115 mW under the power-virus workload (R8 152.831
mW): four partitions at 22.347 mW, eight SRAMs at 26.045 mW and 29.7 mW
of the top's other cells. That misses the 145 mW target by 0.115 mW. Setup
is +43.5 ps (R8 +23.9 ps) and hold +13.5 ps (R8 +8.5 ps). IR drop is
1.47% on VDD and 1.82% on VSS (R8 1.39% and 1.44%), within the top's
1.9% share. The VSS hot spot is a row of hold buffers along the strip's
south edge between x = 80 and 95 um, by the device 0 and 1 request pins.

.. table:: Power of the top by group (``make power-breakdown-cidr``)

   ==========================================  ======  =======
   Group                                       Cells   mW
   ==========================================  ======  =======
   SRAMs                                       8       26.045
   Clock network: buffers and delay cells      2,366   7.337
   Clock network: clock gates                  344     0.253
   Clock network: registers' clock pins        12,992  5.504
   Registers, beyond their clock pins          12,992  5.158
   Combinational logic                         25,100  4.998
   Port buffers                                1,757   1.079
   Repair buffers                              4,951   3.143
   Hold buffers                                11,971  2.213
   Hardened partitions (their own run)         4       89.387
   Total                                       61,055  145.115
   ==========================================  ======  =======

3 Project scripts
=================

The scripts ran on R9's build from the checkout of ``0cd5155``.

.. table:: Project scripts of R9

   ==============================  ========  ==================================================
   Script                          Result    Figures
   ==============================  ========  ==================================================
   Bump sources                    pass
   Top pins and outline            pass      1,811 pins equal release 1.3's
   Scan shift, both levels         pass      every chain shifted
   Four-state reset, both levels   pass
   Flat timing                     pass      setup +35.6 ps, hold +12.2 ps, all modes
   Flat clock                      pass      424.5 to 476.3 ps, skew 51.8 ps
   SLVT share                      pass      3.48%, 5.33% and 4.26% over the unit
   Cells by stage, top             pass
   IR hot-spot record, both        pass      maps in ``doc/figures``
   Floorplan check, both levels    fail      spare flops on no chain (below)
   Spare report, partition         pass
   Spare report, top               fail      four lattice points without a group (below)
   Power breakdown, both levels    pass      as above
   ==============================  ========  ==================================================

The floorplan check failed on the 40 spare flops of the partition's
placed layout and the 142 of the top's, which stand on no scan chain
until a fix takes one: release 2.0 places its spare groups with the
function cells, and the check had not been told. Commit ``bbed75a`` gives
it their name pattern, and on R9's layouts it then passes at both levels
(5,880 and 17,351 items); without the pattern it still fails.

The top's spare report fails its lattice check at (1.35, 1.35),
(11.72, 12.01), (312.54, 43.98) and (1.35, 65.29) um, and one cell, the
restored port buffer of ``test_mode``, lies 20.8 um from the nearest
group against the bar of 16.5 um. The cells near the first three points
came with the repairs after the groups were placed, at the test pins in
the south-west corner and by the east edge; at the fourth the group was
legalized 12.0 um from its point. A group on every lattice point with
rows near would take about 2.05% of the top's cell area, over the 2%
budget. Every top cell lies within 28 um of a spare flop.
