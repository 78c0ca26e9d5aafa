.. ============================================================================
.. P3_partition_reset_budget.rst  Partition reset input budget
.. ============================================================================

==================================
P3 Budget of the partition's reset
==================================

The first placement of the partition (P2) missed setup by 44.1 ps, with
9,843 ps of total negative slack. All ten worst endpoints started at the
``rst_n`` input, which then had the 500 ps budget of the crossbar side:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_rsp1.u_queue.xrsp_data[19]$_SDFF_PP0_
    500.00  500.00 ^ input external delay
   ...
           864.01   data arrival time
           819.91   data required time
           -44.10   slack (VIOLATED)

The 500 ps budget assumed a register right behind each pin. The reset is
different: inside the partition ``rst_n`` reaches every register of the
``clk`` domain, through a tree of buffers and the reset terms of about 4,300
flops, so the partition needs most of the period. The reset tree's boundary
stage is a register of the top placed beside the partition's reset pin, so
the top's side of the path is only its clock-to-output and a short wire.

The partition's ``rst_n`` budget was therefore cut to 200 ps, with that
reason beside it in ``constraints/cidr_host.ports.sdc``, and the run
repeated (P3). The worst paths then started at registers inside the
partition.

The figures before and after follow.

.. table:: Reset budget before and after

   ==================  ===========  ===========
   Figure              P2 (500 ps)  P3 (200 ps)
   ==================  ===========  ===========
   Setup WNS (ps)      -44.1        -16.0
   Setup TNS (ps)      -9,843.0     -25.3
   Hold WNS (ps)       -5.6         -3.9
   Utilization         60.5%        60.4%
   ==================  ===========  ===========

The top must keep its side of this budget: its register that drives each
partition's ``rst_n`` has to stand beside the partition's south edge, next to
its clock pin. That is not yet checked at the top.
