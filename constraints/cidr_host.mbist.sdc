# ============================================================================
# cidr_host.mbist.sdc  Partition constraints, at-speed memory BIST mode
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
# Mission clocking with the BIST engine on the SRAM ports
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The collars select the BIST command path into every SRAM
set_case_analysis 1 [get_ports bist_en]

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
