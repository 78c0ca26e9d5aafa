.. ============================================================================
.. R3_signoff.rst  Third make signoff run: both levels signed off
.. ============================================================================

=========================================
R3 Sign-off from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
``26ababb`` with an empty build folder, eight threads a step. It took
about 47 minutes on 15 cores and ended with exit status 0: both levels
gave SIGNOFF PASS and every project script passed. The lock check had no
locked limits beside that checkout and is not applicable there; run from
the working tree, where they are, it passes at both levels.

1 Partition
===========

.. code-block:: text

   SIGNOFF PASS cidr_host: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Setup +32.6 ps, hold +10.3 ps, IR drop 0.40%, as in R1 and R2.

2 Top
=====

The top's placement and tree are R1's and its routing R2's; the ECO stage
moved the late port registers' clock leaf from BUFx4 to BUFx8 and mended
the hold miss that followed with 53 cells, as in T23.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 392 s
   PASS  ir           2 of 2 items passed, 971 s
   PASS  clocks       24 of 24 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 1629 s
         note: the deck ran on 122 of the die's 608 windows; --seed draws others
         note: 139766 markers lie in 19 rules that stock blocks break too, and are not judged
   figures: ... power_mw=150.84 period_ns=0.889 setup_slack_ns=0.028 hold_slack_ns=0.009355 ...
   SIGNOFF PASS cidr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

IR drop is 1.56% on VDD (at a hold buffer in the east SRAM cluster's
lowest rows, 284.6, 5.7 um) and 1.73% on VSS (at an SRAM clock buffer of
the west cluster, 74.4, 40.0 um), at 150.8 mW. The DRC check judged the
windows that the command drew, as its note says.

3 Project scripts
=================

.. table:: Project scripts in R3

   ==============================  ========  ===========================================
   Script                          Result    Figure
   ==============================  ========  ===========================================
   Bump feed points                pass      540 points on VDD, 540 on VSS
   Scan shift, both levels         pass      4 and 21 chains, every flop on a chain
   Four-state reset, both levels   pass      no unknown control output
   Flat timing                     pass      setup +26.6 ps, hold +9.7 ps, every mode
   Flat clock                      pass      355.7 to 442.8 ps, skew 87.2 ps
   SLVT share                      pass      3.45%, 5.50% and 4.37% over the unit
   IR hot-spot record, both        pass      maps in ``doc/figures``
   ==============================  ========  ===========================================
