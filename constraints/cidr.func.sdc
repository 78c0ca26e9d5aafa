# ============================================================================
# cidr.func.sdc  Top constraints, functional mode
# ============================================================================

set clk_period 889
set here       [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
source $here/clk.sdc
source $here/tck.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Mission paths only: scan muxes, clock gate test enables and reset bypasses
# select their functional inputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST enable is a register output here and is left free: the BIST
# paths run at the same period as the mission paths, so timing both in this
# mode costs nothing and the name of that register stays out of the SDC.

# ----------------------------------------------------------------------------
# Boundary and variation
# ----------------------------------------------------------------------------
source $here/boundary.sdc
source $here/derates.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source $here/budgets.sdc
source $here/cidr.ports.sdc
