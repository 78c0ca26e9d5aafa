# ============================================================================
# cidr.mbist.sdc  Top constraints, at-speed memory BIST mode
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
# Mission clocking with the BIST engine on the SRAM ports
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST enable is a register output here and is left free, as in the
# func mode: both sides of each collar are timed at this period.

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
