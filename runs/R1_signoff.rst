.. ============================================================================
.. R1_signoff.rst  First make signoff run from a clean checkout
.. ============================================================================

=========================================
R1 Sign-off from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
``5a82d34`` with an empty build folder. It rebuilt both levels to GDS,
the ECO stage included, ran the sign-off command in full on each, and
then the project's own scripts. The run took about 90 minutes on 15 cores.
The lock check had nothing to compare in that checkout's folder and is
left out below.

1 Partition
===========

The partition gave SIGNOFF PASS, with the figures of P8: setup +32.6 ps,
hold +10.3 ps, 0.40% of IR drop, no DRC or router marker. Its ECO stage
found nothing under its margins and kept the routed database.

.. code-block:: text

   SIGNOFF PASS cidr_host: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

2 Top
=====

The top passed 26 checks, DRC, LVS, gate-level simulation, equivalence,
crossings, clocks, electrical and mutants among them, and failed two.

.. code-block:: text

   FAIL  slack        56 of 60 items passed, 485 s
         fail setup/func/SS: -0.1001 ns (at least 0), ahb_hready to u_regs.capture_word[0]$_DFFE_PP_/D; 166 of 27852 endpoints miss
         fail output_setup/func/SS: -0.067876 ns (at least 0), u_regs.ahb_hrdata[31]$_DFFE_PP_/QN to ahb_hrdata[31]; 29 of 901 endpoints miss
   FAIL  ir           0 of 2 items passed, 867 s
         error drop/VDD: power.sources: ['M9', 33.146, 20.285] lies on no wire of VDD
   SIGNOFF FAIL cidr (not signed off): 26 passed; failed: ir, slack

The setup misses are the AHB-Lite slave's paths to and from its west
pins: R1's placement put the slave's registers far from them, and a chain
of seven slew buffers carries ``ahb_hrdata[31]`` to its pin. The same flow
met setup at +4.2 ps in T19, built from the same top settings on T13's
partition, which carries its first ECO's hold buffers. The top's global
routing in the strip is about 2,000 tracks over after repair, and its
placement moves between runs whose inputs differ slightly. A trial that moved the AHB-Lite output
registers to their pins (T20) overflowed global routing by 3,073 tracks
and was not kept.

The IR check read the feed points committed before the grid of T19, so
the first VDD point lay on no strap. With the points regenerated from R1's
layout (``751854a``), sign-off's ``power`` and ``ir`` checks alone pass on
R1's layout at 150.9 mW: 1.55% on VDD and 1.71% on VSS.

3 Project scripts
=================

The table lists the project's own scripts in R1.

.. table:: Project scripts in R1

   ==============================  ========  ===========================================
   Script                          Result    Figure
   ==============================  ========  ===========================================
   Scan shift, both levels         pass      4 and 21 chains, every flop on a chain
   Four-state reset, both levels   pass      no unknown control output
   Flat timing                     fail      setup -113.0 ps (AHB-Lite), hold +9.2 ps
   Flat clock                      pass      354.8 to 454.0 ps, skew 99.2 ps
   SLVT share                      pass      3.5%, 4.2% and 3.8% over the unit
   Bump feed points                fail      the committed file was stale (mended)
   IR hot-spot record, top         fail      no VDD voltage file from the failed check
   ==============================  ========  ===========================================

Flat clock and IR record were run again by hand on R1's products after
the run: the flat clock step had not run, since make stops a target at its
first failing part, and the IR record was made from the ``power,ir`` run
with the regenerated feed points.
