.. ============================================================================
.. T13_top_port_buffers.rst  Top port buffers, release path, ECO stage
.. ============================================================================

=========================================================
T13 Port buffers, release path and ECO stage of the top
=========================================================

Run T9's sign-off left the top with an unreadable final netlist, untapped
wells, 1,271 unbuffered ports, a hold miss at a port and a stock clock
tree whose SRAM beside the clock's entry came 75 ps early. Runs T10 to T13
took these on in turn.

1 Runs
======

T10 rebuilt T9 with the scan multiplexers' output nets renamed apart from
their cells, the bumps given to sign-off as feed points, and the hold
strips filled. Its sign-off run without the bench, mutants and DRC
(``--only`` the logic, layout and timing checks) read the netlist,
passed ``grid``, ``equiv``, ``structure`` and ``parasitics``, and named the
crossings of the TAP, which were then listed. It still failed as below.

.. code-block:: text

   fail wells: 248 n-wells reach no tap (fill every row): 254.637,22.95 um, ...
   fail port_buffers: 1271 ports meet logic with no buffer or pad between
   fail hold/func/FF: -0.001612 ns (at least 0), host3_rsp0_data[23] to u_host3/host_rsp0_data[23]
   fail final/test=workload: ... BENCH ERROR cycle 11: scan outputs not tied low

The wells were the row segments between two SRAMs: their middle lay
between two hold-buffer strips, which are partial blockages that fill
left empty, so it reached neither end cap. The strips are now removed
before fill. The bench required ``scan_out`` low, which holds for the RTL
only; it now requires known values. An ECO on T10's route resized two
clock leaves with 98 and 107 ps of sink slew and routed clean, but drew
2,786 hold buffers for the port path.

T11 buffered every top port, with the partitions moved down by a 3.24 um
north band whose rows take the host ports' buffers. Added after global
placement, the device ports' buffers were legalized into the rows under
the SRAMs, and global routing overflowed by 2,435 tracks around the west
cluster, so the run stopped at global route.

T12 put the buffers in ahead of global placement. Overflow fell to 573
tracks, but the placer pulled one release queue to the west zone, 230 um
from its partition, and the pop path to the release register missed by
240.7 ps. Fences were tried for the release queues: an inclusive one is
ignored by the placer, and exclusive ones overflowed global routing by
15,705 and 17,112 tracks, as the placer crowded the strip around them.

T13 registers the queue's head beside the queue and again at the
partition (RTL commit ``ecdebd0``), which adds one cycle to a tag's
release. Placement then missed by 6.1 ps on an SRAM read path, with 304
tracks of overflow, and the tree and repair met setup.

2 Results
=========

The figures below are the flow's own reports after extraction.

.. table:: Top runs T9 and T13

   ================================  ======================  =============================
   Figure                            T9                      T13
   ================================  ======================  =============================
   Setup WNS, slow                   +29.9 ps                +15.3 ps
   Hold WNS, fast                    -0.2 ps                 +2.7 ps
   Global-route overflow             606 after repair        1,885 after repair
   Router DRC markers                1                       0
   Clock insertion, top, slow        295 to 444 ps           344 to 408 ps
   Cells without fill, SLVT share    59,649, 4.6%            62,158, 4.3%
   Utilization without fill          77.8% of 54,748 um2     76.8% of 55,745 um2
   ================================  ======================  =============================

The ECO stage on T13's route was first run with a hold margin of 6 ps and
then 3 ps. It drew 1,243 and 310 hold buffers for 6 ends and for one end
at 2.6 ps, and both times the router left over 3,000 violations around
pins walled in by the unchanged wires, and extraction stopped
on shorts. The stage now repairs only a corner under a 1 ps margin, and
T13's route, at +2.6 ps, passed through it unchanged. Incremental routing
of many new cells among fixed wires is not solved.

Flat over the routed unit, setup is +13.3 ps and hold +2.7 ps in every
mode, and every register and SRAM clock pin of ``clk`` arrives within
338.8 to 408.2 ps, a skew of 69.4 ps against the limit of 100 ps.
