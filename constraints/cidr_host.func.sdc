# ============================================================================
# cidr_host.func.sdc  Partition constraints, functional mode
# ============================================================================

set clk_period 889
set here       [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
source $here/clk.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Mission paths only: scan muxes, clock gate test enables and reset bypasses
# select their functional inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The SRAM ports take the mission logic; the mbist mode times the BIST side
set_case_analysis 0 [get_ports bist_en]

# ----------------------------------------------------------------------------
# Boundary and variation
# ----------------------------------------------------------------------------
source $here/boundary.sdc
source $here/derates.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source $here/budgets.sdc
source $here/cidr_host.ports.sdc
