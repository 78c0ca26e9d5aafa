.. ============================================================================
.. B1_power_breakdown.rst  Power, cells and flat paths of release 1.3
.. ============================================================================

===============================================
B1 Power, cells and flat paths of release 1.3
===============================================

Release 1.3 draws 152.8 mW under the power-virus workload (run R8), above
the specification's estimate of 150 mW. Before any change for release 2.0
its layouts were measured from R8's own sign-off folders. The power of
every cell was read by ``flow/power_groups.tcl`` from the sign-off run's
database, typical parasitics, Liberty views and workload activity, and
grouped by ``scripts/power_breakdown.py`` (``make power-breakdown-LEVEL``).
A register's clock-pin share is its power with every other pin held still.
The cells add up to the sign-off's own ``power_mw`` at both levels (23.557
and 152.830 mW).

1 Power by group
================

The partition's groups are listed below. The SRAMs count at the 3 mW a
macro of the specification.

.. table:: Partition, R8

   ========================================  =======  ========  ======
   Group                                     Cells    mW        Share
   ========================================  =======  ========  ======
   SRAMs                                     5        15.670    66.5%
   Clock network: buffers and delay cells    315      1.940     8.2%
   Clock network: clock gates                46       0.050     0.2%
   Clock network: registers' clock pins      4,651    2.737     11.6%
   Registers, beyond their clock pins        4,651    1.163     4.9%
   Combinational logic                       12,128   1.239     5.3%
   Port buffers                              554      0.213     0.9%
   Repair buffers                            1,086    0.385     1.6%
   Hold buffers                              967      0.158     0.7%
   Spare cells                               440      0.004     0.0%
   Total                                     20,192   23.557
   ========================================  =======  ========  ======

The top's groups follow, the partitions at their own run's power.

.. table:: Top, R8

   ========================================  =======  ========  ======
   Group                                     Cells    mW        Share
   ========================================  =======  ========  ======
   SRAMs                                     8        26.149    17.1%
   Clock network: buffers and delay cells    1,760    7.301     4.8%
   Clock network: clock gates                184      0.165     0.1%
   Clock network: registers' clock pins      12,981   7.199     4.7%
   Registers, beyond their clock pins        12,981   4.073     2.7%
   Combinational logic                       26,680   4.461     2.9%
   Port buffers                              1,683    0.802     0.5%
   Repair buffers                            11,101   6.342     4.1%
   Hold buffers                              11,601   2.110     1.4%
   Spare cells                               1,551    0.000     0.0%
   Partitions, four                          4        94.228    61.7%
   Total                                     67,553   152.830
   ========================================  =======  ========  ======

Leakage is small at the typical corner: 0.013 mW in the partition's
standard cells (LVT 0.003, RVT 0.003, SLVT 0.007) and 0.147 mW at the top
(LVT 0.006, RVT 0.009, SLVT 0.132), beside 0.644 and 1.031 mW in the SRAM
views. No threshold-voltage lever pays.

2 Registers on the free-running clock
======================================

The clock pins were traced back through buffers to a clock gate or the
``clk`` port. At the top, 4,369 registers on the free clock drew 6.39 mW
and 8,564 gated ones 4.88 mW. The largest ungated banks were:

.. table:: Ungated banks, R8

   ===============================================  ==========  =======
   Bank                                             Registers   mW
   ===============================================  ==========  =======
   ``g_plane[*].u_release_merge.g_host[*].u_queue``  2,112      2.928
   ``u_host*/u_outstanding.g_half[*].outstanding``   768 each   1.009 each
   ``g_plane[*].u_req_xbar.u_alloc``                  568        0.90
   ``g_plane[*].u_rsp_xbar.g_dev[*].g_source[*]``     256        0.37
   ===============================================  ==========  =======

The queue's storage is written only on a push to its entry, and each
outstanding bit only on an issue or final response of its tag.

3 Cells after synthesis, by stage
=================================

``scripts/cell_stages.py`` counted the cells that each stage's DEF adds to
the one before it (``make cell-stages-cidr``). The top's synthesis holds
39,233 instances, partitions and SRAMs included.

.. table:: Top cells by the stage that added them, R8

   ======================  ======  ========  ===================================================
   Stage                   Added   Removed   Kinds
   ======================  ======  ========  ===================================================
   floorplan               47      0         scan 47
   global placement        5,584   21        repair buffers 3,856, port buffers 1,718, scan 10
   placement               2,259   0         repair buffers 1,734, other 525
   clock tree and repair   8,384   2,424     hold buffers 6,259, clock tree 1,778, repair 124
   global route repair     13,315  375       repair buffers 7,901, hold buffers 5,349
   spares (release 1.2)    1,551   0         spare cells
   ======================  ======  ========  ===================================================

On the global routes, ``repair_design`` reported 6,674 nets "into or over
blocks that need sharper edges" and put 8,164 buffers into 6,955 nets: the
router's repairs against switching neighbours, which no limit of the
specification asks for. They are most of the 7,940 ``load_slew`` buffers
that draw 4.4 mW. The trunk's delay chains are small: 108 delay cells draw
0.18 mW.

4 Flat worst paths by cause
===========================

The flat timing of R8 (``make flat-checks``) gave +9.6 ps of setup and
+8.6 ps of hold. Its worst paths, by cause:

.. table:: Flat worst paths, R8

   ========  ==========  ==================================================================  ==========================================
   Check     Slack ps    Path                                                                Cause
   ========  ==========  ==================================================================  ==========================================
   setup     9.58        ``u_port_ctrl.ports_closed`` to ``g_plane[1]...u_port.out_entry[13]``  one register drives every ingress and port
   setup     11.66       the same register to ``out_entry[5]``                               the same
   setup     14.13       the same register to ``g_plane[0]...u_port.out_entry[5]``          the same
   setup     17.21       ``u_host2/u_regs.wrong_lane_count`` carry                          a 16-bit counter inside the partition
   hold      8.61        ``...g_entry[3].stored[36]`` to ``g_entry[1].stored[36]/SI``       a short scan link between queue entries
   ========  ==========  ==================================================================  ==========================================
