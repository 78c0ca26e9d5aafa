.. ============================================================================
.. R10_signoff.rst  Sign-off of release 2.0 with the closing fix
.. ============================================================================

============================================
R10 Sign-off of release 2.0, closing fix
============================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
``1dc0278`` beside the locked limits, with an empty build folder and eight
threads a step. It laid out both levels anew in ``build/2.0`` with the
request path's closing fix and the settings of trial W3
(``runs/W1_power_window_trials.rst``), signed off both levels with
``--record``, and ran the project's scripts. It took 100 minutes. Both
levels were then signed off again with ``--release`` on the same build
(``SIGNOFF PASS cidr_host: 29 passed`` and ``SIGNOFF PASS cidr: 30
passed``). Those runs left the IR maps older than their reports, so
``make ir-record-LEVEL`` drew them again, equal in their figures, and
``make handoff-2.0`` then listed each level's 18 files in its manifest.
``make figures-2.0`` drew the pictures in ``doc/figures``.
Power and IR drop are counted over the workload run's measuring window
(1,683.77 to 3,017.27 ns), as the locked limits now ask. ``make
signoff-releases`` passed on a second clean checkout of ``1dc0278`` in 30
minutes: release 1.0's four layout files matched their recorded digests,
and the kept files, both mask compares and both metal-patch path checks
passed, since releases 1.0 to 1.3 read their own copy of the request path.
CI passed on ``1dc0278`` in 31 minutes. Both levels' layouts equal trial
W3's file for file.

1 Partition
===========

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        54 of 54 items passed
   PASS  power        3 of 3 items passed
         note: activity is counted from 1683.77 to 3017.27 ns of the run's 3673.35
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: ... power_mw=26.181 period_ns=0.889 setup_slack_ns=0.035731 hold_slack_ns=0.012364 ...
   SIGNOFF PASS cidr_host: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +35.7 ps (R9 +40.8 ps) and hold +12.4 ps (R9 +12.0 ps). The
partition draws 26.181 mW over the window, 15.693 mW of it in its five
SRAMs. IR drop is 0.369% on VDD and 0.292% on VSS, within the partition's
0.5%.

2 Top
=====

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        60 of 60 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  levels       1 of 1 items passed
   figures: ... power_mw=176.71 period_ns=0.889 setup_slack_ns=0.038841 hold_slack_ns=0.011786 ...
   SIGNOFF PASS cidr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bench check counts the locked bench's twelve runs and the project's
bench of a host request held at the pins when BIST starts
(``tests/bench``). Setup is +38.8 ps (R9 +43.5 ps) and hold +11.8 ps (R9
+13.5 ps). The unit draws 176.715 mW over the window, 31.7 mW over the
145 mW target of specification section 21. IR drop is 1.672% on VDD and
1.705% on VSS, within the top's 1.9%, at row ends beside device 0's and
device 3's outer SRAMs.

.. table:: Power of the top by group (``make power-breakdown-cidr``)

   ==========================================  ======  =======
   Group                                       Cells   mW
   ==========================================  ======  =======
   SRAMs                                       8       26.737
   Clock network: buffers and delay cells      2,353   9.098
   Clock network: clock gates                  344     0.319
   Clock network: registers' clock pins        12,992  6.831
   Registers, beyond their clock pins          12,992  8.821
   Combinational logic                         25,229  9.106
   Port buffers                                1,761   1.785
   Repair buffers                              4,345   5.892
   Hold buffers                                11,559  3.400
   Spare cells                                 1,562   0.000
   Hardened partitions (their own run)         4       104.726
   Total                                       60,157  176.715
   ==========================================  ======  =======

3 Project scripts
=================

.. table:: Project scripts of R10

   ==============================  ========  ==================================================
   Script                          Result    Figures
   ==============================  ========  ==================================================
   Bump sources                    pass
   Top pins and outline            pass      equal to release 1.3's
   Scan shift, both levels         pass      every chain shifted
   Four-state reset, both levels   pass
   Flat timing                     pass      setup +23.7 ps, hold +9.0 ps, all modes
   Flat clock                      pass      412.8 to 479.4 ps, skew 66.6 ps
   SLVT share                      pass      4.53%, 4.49% and 4.52% over the unit
   Cells by stage, top             pass      60,157 cells after layout
   IR hot-spot record, both        pass      maps in ``doc/figures``
   Floorplan check, both levels    pass      5,880 and 17,351 items
   Spare report, partition         pass
   Spare report, top               fail      four lattice points and two cells beyond reach
   Power breakdown, both levels    pass      as above
   ==============================  ========  ==================================================

Flat setup passes its own check (no negative slack) but misses release
2.0's target of +25 ps by 1.3 ps. The worst path runs from
``u_regs.ahb_hrdata[28]`` to its output port through four hold buffers,
three from the repair on the global routes and one from the routed ECO,
which add about 160 ps; the top's own timing, whose port budgets count
from another reference register, reads that port at more than +38.8 ps.
The flat hold of +9.0 ps is at the ``ahb_hwdata`` inputs.

The top's spare report fails its lattice check at (1.35, 1.35), (1.35,
65.29), (53.22, 139.89) and (188.07, 171.86) um. The repair buffer
``rebuffer9705`` lies 20.3 um from the nearest group against the bar of
16.5 um, and it and ``rebuffer2236`` lie 18.0 to 21.3 um from the nearest
spare of each gate kind against the reach of 17.8 um, which the report
passes on its 95th percentile. The cells near those points came with the
repairs after the groups were placed.
