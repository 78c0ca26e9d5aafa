.. ============================================================================
.. P1_partition_first_synthesis.rst  First count of the partition's cells
.. ============================================================================

=====================================
P1 First synthesis of the partition
=====================================

The partition ``cidr_host`` was synthesized from its first complete RTL at
the slow corner, with the functional constraints, every register kept under
its RTL name, and LVT, RVT and SLVT cells offered. The SRAM macros count as
five cells. The same RTL was also built once with ``TAGS_PER_HOST`` = 768 in
a scratch copy, since the parameter is chosen between 512 and 768 at the
first synthesis, by which count is nearer the planned 22,000 cells.

The counts of both builds follow.

.. table:: Partition cell counts at the first synthesis

   ======================================  =========  =========
   Figure                                  512 tags   768 tags
   ======================================  =========  =========
   Cells, SRAMs included                   15,436     16,940
   Standard cells                          15,431     16,935
   Registers                               4,349      4,629
   Logic cells, buffers and ties left out  15,425     16,929
   SLVT share of standard cells            7.0%       8.3%
   Area of cells and SRAMs (um2)           3,748      3,951
   Slack by the layout estimate (ps)       4          1
   ======================================  =========  =========

Both builds stay well under the planned 22,000 cells, and 768 tags is the
nearer. The floorplan is sized from whichever is chosen, at 54% starting
utilization: at 512 tags the core comes out at 59.2 by 118.5 um, against
the specification's 67 by 134 um.

The top ``cidr`` was synthesized likewise, with each partition as a black box
that takes its timing from the placed partition's view. It has 37,956 cells
(37,944 standard cells, 12,551 of them registers), more than twice the
planned 18,000 and above the top's locked ceiling of 36,000. Most of its
registers are the response crossbar's virtual output queues and the release
queues, which are built of flip-flops.

Not checked here: the 768-tag build was not placed, and its RTL is a scratch
copy outside the repository.
