.. ============================================================================
.. P4_partition_sram_rows.rst  Partition SRAM rows and the floorplan check
.. ============================================================================

=======================================
P4 SRAM rows of the partition
=======================================

The partition was first laid out with the remap banks 8.1 um below the
north edge and the free-tag FIFO 12.15 um above the south edge, gaps chosen
on a synthetic trial netlist whose core was 146 um tall. The real partition, sized
at 54% from its synthesis, is only 118.5 um tall, and the floorplan check
failed on it:

.. code-block:: text

   FAIL free-tag FIFO not below the banks

The FIFO's top edge stood at 47.1 um and the lower banks' bottom edges at
41.9 um. The two did not overlap, since the FIFO stands in the middle and
the banks against the side edges, but the FIFO was no longer below them.

The bank gap to the north edge was cut to 2.7 um, since the host-side
registers fit between the two bank columns, and the FIFO gap to the south
edge to 8.1 um, which still leaves the request input registers a band of
their own. The run was repeated (P4), and the check passed.

The figures before and after follow.

.. table:: SRAM gaps before and after

   =============================  ==========  ==========
   Figure                         P3          P4
   =============================  ==========  ==========
   Bank gap to north edge (um)    8.1         2.7
   FIFO gap to south edge (um)    12.15       8.1
   Lower banks' bottom (um)       41.9        47.5
   FIFO top (um)                  47.1        43.1
   Setup WNS (ps)                 -16.0       5.8
   Setup TNS (ps)                 -25.3       0.0
   Hold WNS (ps)                  -3.9        -6.2
   Floorplan check                failed      passed
   =============================  ==========  ==========

The check was also run once on a damaged copy of P4's layout, with bank 0
turned to R0 and the routing limit raised to M7 in a copy of the settings.
It failed as it should:

.. code-block:: text

   FAIL routing up to M7, the limit is M6
   FAIL u_remap.u_bank0.u_sram.u_macro: room for hold buffers 0.0 um2, needs 52.5
   FAIL bank 0 pins face away from the centre
   5563 passed, 3 failed

A missing input makes it fail too (``cannot run``). The constraint check
was tried likewise on a copy of the constraints with a false path from a
port that does not exist: synthesis warned twice and the check failed.

Hold is read with ideal clocks before any hold repair, so the -6.2 ps is
left to the clock tree stage.
