.. ============================================================================
.. R2_signoff.rst  Second make signoff run, on the new global-route repair order
.. ============================================================================

=========================================
R2 Sign-off from a clean checkout
=========================================

``make signoff SIGNOFF_FLAGS=--record`` was run on a clean checkout of
``6bd10e4`` with an empty build folder, eight threads a step. It took
about 85 minutes on 15 cores. The partition and the top's placement and
tree came out as in R1, and the top's routed stages as in T21.

1 Partition
===========

SIGNOFF PASS, with R1's figures: setup +32.6 ps, hold +10.3 ps, 0.40% of
IR drop.

2 Top
=====

The top passed 27 checks, slack and IR among them, and failed one.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 384 s
   PASS  ir           2 of 2 items passed, 802 s
   FAIL  clocks       22 of 24 items passed, 1114 s
         fail port_skew/func/SS/clk: 0.045181 ns (at most 0.04445), g_plane[0].u_rsp_xbar.g_dev[3].u_port.out_entry[16]$_SDFF_PP0_/CLK at 0.3936, mean 0.3484; 10 of 999 port registers over
   SIGNOFF FAIL cidr (not signed off): 27 passed; failed: clocks

Setup is +27.6 ps and hold +6.9 ps. IR drop is 1.56% on VDD and 1.73% on
VSS at 150.8 mW. The ten registers that the clock check names are the
output stage of the response crossbar's device 3 port in plane 0, all on
one gated leaf buffer (a BUFx4) that clocks them 45.2 ps after the mean,
0.7 ps over the limit of 5% of the period. R1 passed this check; its
routing of that leaf differed.

3 Project scripts
=================

.. table:: Project scripts in R2

   ==============================  ========  ===========================================
   Script                          Result    Figure
   ==============================  ========  ===========================================
   Scan shift, both levels         pass      4 and 21 chains, every flop on a chain
   Four-state reset, both levels   pass      no unknown control output
   Bump feed points                pass      540 points on VDD, 540 on VSS
   Flat timing                     pass      setup +26.9 ps, hold +6.2 ps
   Flat clock                      pass      355.7 to 443.2 ps, skew 87.5 ps
   SLVT share                      pass      3.45%, 5.50% and 4.37% over the unit
   IR hot-spot record, both        pass      maps in ``doc/figures``
   ==============================  ========  ===========================================

4 Fix
=====

The ECO stage now moves a clock leaf one size up where it clocks a
register on a port path more than 38 ps after the mean (``ECO_PORT_SKEW``),
and routes and extracts that round before its hold and setup repair. On
R2's routed top (run T23) it moved that leaf from BUFx4 to BUFx8; the
launch from the earlier clock then missed hold by 3.9 ps at the fast
corner, and the repair round mended it with 53 cells. Routed, it has no
router marker, setup +30.7 ps and hold +9.7 ps in the flow's report.
