# ============================================================================
# cidr_host.tight.sdc  Constraints the metal-only stage must refuse
# ============================================================================

# Release 1.3's partition has 15.4 ps of setup at the slow corner and 9.8
# ps of hold at the fast one. 60 ps more setup and 20 ps more hold
# uncertainty turn both negative, while slow hold and fast setup stay met.
source constraints/cidr_host.func.sdc
set_clock_uncertainty -setup 87 [get_clocks clk]
set_clock_uncertainty -hold  28 [get_clocks clk]
