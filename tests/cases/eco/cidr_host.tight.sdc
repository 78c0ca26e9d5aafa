# ============================================================================
# cidr_host.tight.sdc  Functional constraints that no layout can meet
# ============================================================================

# A bad input for the ECO stages: 300 ps more setup uncertainty than the
# functional mode, so that every stage must end on a negative setup slack
source constraints/cidr_host.func.sdc
set_clock_uncertainty -setup 327 [get_clocks clk]
