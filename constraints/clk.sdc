# ============================================================================
# clk.sdc  Core and fabric clock
# ============================================================================

# The mode file sets clk_period: 889 ps at speed, 10,000 ps in scan shift
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
