# ============================================================================
# tck.sdc  TAP clock and its crossings with clk
# ============================================================================

create_clock -name tck -period 40000 [get_ports tck]

set_clock_uncertainty -setup 27 [get_clocks tck]
set_clock_uncertainty -hold  8  [get_clocks tck]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# tck and clk are asynchronous. Single bits cross through two-flop
# synchronizers and the BIST status is held data qualified by a synchronized
# bist_done, so each crossing is bounded to one clk period, whatever the
# clock latencies, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
