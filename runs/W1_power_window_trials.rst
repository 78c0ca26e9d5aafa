.. ============================================================================
.. W1_power_window_trials.rst  Layout trials for the windowed power virus
.. ============================================================================

===========================================
W1 to W3 Power window and the closing fix
===========================================

Release 2.0 was laid out again for two changes made together: the request
path now clears its host output and skid registers while the ports are
closed after BIST, and sign-off counts power and IR drop over the
workload run's 1,500-cycle measuring window (1,683.77 to 3,017.27 ns of
3,673.35 ns) instead of over the whole run, whose reset, map load, drain
window and quiescing left data nets at about 56% of their full-rate
activity. Each trial ran ``make release-2.0`` at eight threads in a build
folder of its own, and power and IR were read by ``signoff run ...
--only power,ir``. The trials' sign-off configurations were copies of the
level's own with the build folder changed, and were not kept.

1 Trials
========

.. table:: Trials W1 to W3

   =====  ======================================  ==================  ==================  ====================
   Run    Change                                  Partition drop      Top drop            Top global route
                                                  VDD / VSS           VDD / VSS           overflow, tracks
   =====  ======================================  ==================  ==================  ====================
   W1     closing fix, power window               0.505% / 0.674%     not reached         6,837 (stopped)
   W2     W1 and the SRAM clock buffers on the    0.369% (worst       1.66% / 2.39%       609, 1,209 after
          nearest M5 strap pair                   rail)               (partitions left    repair
                                                                      out)
   W3     W2 and the top's SRAM grid with a       as W2               1.67% / 1.71%       469, 988 after
          0.2 um bottom margin                                                            repair
   =====  ======================================  ==================  ==================  ====================

Over the window the partition draws 26.18 mW (22.35 mW over the whole
run) and the top's own cells and SRAMs 72.0 mW, so the unit draws 176.7
mW, of which the 28 SRAMs take 88.7 mW as before.

2 Partition
===========

In W1 both of the partition's peaks were the BUFx6f buffers that drive
the SRAMs' clock pins: 4.72 mV on VSS at the free-tag FIFO's pair
(26.0, 43.5 um) and 3.54 mV on VDD at remap bank 1's pair (11.2, 84.2 um).
Each buffer was placed at its pin, at the end of a row beside the SRAM,
and drew its current through about 3 um of M1 and M2 rail to the nearest
M5 strap, where the drop was already 1.6 mV. From W2 the clock tree step
puts each SRAM clock buffer on the nearest VDD and VSS pair of M5 straps
clear of the macros, 2.9 to 4.1 um from its pin. The worst node fell to
2.58 mV (0.369%), and the partition's timing after the routed ECO was
setup +28.8 ps and hold +12.5 ps in the flow.

3 Top
=====

W1's top stopped at global routing with 6,837 tracks of overflow, where a
rebuild of release 2.0 (commit ``a778a42``) on the same day gave 1,766.
Both had their overflow in the strip over and beside device 0's lane 1
and device 1's lane 0 SRAMs (x = 75 to 100 um), whose layers up to M4 are
blocked, so crossing wires share M6. W1's partition views differ from
release 2.0's in the closing fix alone, and the top's synthesis and
placement came out different from them. W2's partition views gave 609
tracks. The top's routability there rests on a thin margin, and how
far the overflow moves with the partition's views was not measured
beyond these three builds.

In W2 the routed ECO's hold repair reached its cap of 1% more cells (635
buffers for 22 ends below its 11 ps margin) and the stage stopped on
RSZ-0060. The ECO now keeps what the repair placed and goes on, and W2
routed with no router marker.

W2's top, read without the partitions' current (the sign-off run counted
each partition at 0 mW, as the partition's own run beside it had not
passed), peaked at
2.39% on VSS at the VSS rail at y = 3.51 um under the gap between device
0's lane 1 and device 1's lane 0 SRAMs (86.2 um), among input, hold and
clock buffers. The core grid's M5 straps below each SRAM stopped at the
SRAM grid's margin, the instance's 1.08 um halo, so they reached the rails
up to y = 2.97 um and not the rail at 3.51 um, which was fed only from the
straps at x = 71.85 and 98.85 um. W3 gives the SRAM grid a bottom margin
of 0.2 um, and the VSS straps below the SRAMs now reach that rail. The
VDD straps below them still end at the rail at 3.24 um.

W3's worst nodes, read with each partition counted at 26.181 mW
(``power.macro_mw`` in the trial's configuration), are a row end beside
device 3's lane 1 SRAM (323.0, 4.05 um) at 1.71% on VSS and a row end
beside device 0's lane 1 SRAM (75.2, 4.32 um) at 1.67% on VDD. Without
the partitions' current they read 1.64% and 1.62%, so the partitions add
0.07 points to the strip's drop. W3's settings are the release run's.
