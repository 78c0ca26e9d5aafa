# ============================================================================
# cidr_host.shift.sdc  Partition constraints, scan shift mode
# ============================================================================

set clk_period 10000
set here       [file dirname [info script]]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
source $here/clk.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Chains shift through the scan muxes, and scan_en holds every clock gate open
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
