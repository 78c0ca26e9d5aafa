.. ============================================================================
.. T5_top_reset_tree.rst  Reset fan-out of the top at 768 tags
.. ============================================================================

==================================
T5 Reset tree of the top
==================================

After the first synthesis the tag count was set to 768 a host, the size
nearer the planned partition (15,436 cells at 512 tags, 16,940 at 768).
Both levels were synthesized and placed again from the same settings.

1 Runs
======

P5 placed the partition at 768 tags: 16,707 cells from synthesis, an
outline of 63.3 by 123.9 um at 53.6% starting utilization, setup slack
+1.0 ps and no overflow. T4 placed the top on P5's view and missed setup by
54.7 ps. All three failing paths start at the one register that fed the
reset of every top unit:

.. code-block:: text

   Startpoint: rst_top_n$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_cfg[2].write_data[27]$_SDFF_PP0_
    127.63  492.80 ^ load_slew6481/Y (BUFx2_ASAP7_75t_R)
    129.81  622.61 ^ rebuffer2872/Y (BUFx2_ASAP7_75t_R)
    116.78  739.39 ^ max_length6582/Y (BUFx2_ASAP7_75t_R)
           -54.71   slack (VIOLATED)

That register drives about 12,500 flops from the west zone to the far end
of the strip, and the repair buffers of a 200 um net use most of the
period. The top now has a root register and one reset register for each
unit (port control, each ingress lane, each crossbar plane, each release
merge, the register block, the BIST engine, each partition's register-bus
stage), so each is placed among its own loads. Units and partitions leave
reset in the same cycle. T5 is the top with that change.

2 Results
=========

The two top runs compare as follows.

.. table:: Top placement before and after the reset registers

   ===========================  ===========  ===========
   Figure                       T4           T5
   ===========================  ===========  ===========
   Setup WNS (ps)               -54.7        28.9
   Setup TNS (ps)               -140.8       0.0
   Hold WNS (ps)                20.9         17.8
   Overflow (tracks)            1,436        205
   Congested routing cells      1,108        166
   Die (um)                     313.1x183.3  313.1x183.3
   Placed cells                 47,484       48,519
   ===========================  ===========  ===========

Timing is at the slow corner with ideal clocks and before hold repair.
The partition's view is a placement estimate, and the SRAM's view is
typical only, so both figures are estimates. The remaining overflow lies at
the lane columns of the buffer clusters and is judged again at the first
detailed route.
