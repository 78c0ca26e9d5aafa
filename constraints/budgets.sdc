# ============================================================================
# budgets.sdc  Port delay procedure for both levels
# ============================================================================

source /opt/signoff/sdc.tcl

# Budget of each input and output of a group, against the mean clock arrival
# at the registers. Hold is budgeted at 0 ps, as the neighbour may launch
# right at the edge.
proc port_budget {clock pattern max} {
    set words [at_mean_arrival $clock]
    set inputs  {}
    set outputs {}
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay {*}$words -max $max $inputs
        set_input_delay {*}$words -min 0    $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$words -max $max $outputs
        set_output_delay {*}$words -min 0    $outputs
    }
}
