# ============================================================================
# flat_timing.tcl  Setup and hold of one mode, flat
# ============================================================================

source scripts/flat_design.tcl

set mode $::env(MODE)

# Read after the wires, so that the port budgets take their reference
# register from the extracted clock tree
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set loaded [unannotated_loaded_drivers]
set lines [list \
    [format "%-18s %s" design $level] \
    [format "%-18s %s" mode $mode] \
    [format "%-18s %s" corner $corner] \
    [format "%-18s %s" time_unit [time_unit]] \
    [format "%-18s %d" endpoints [sta::endpoint_count]] \
    [format "%-18s %d" unannotated_loads [llength $loaded]]]
foreach name [lrange $loaded 0 9] {
    lappend lines [format "%-18s %s" unannotated_pin $name]
}

foreach check {setup hold} side {max min} {
    lappend lines \
        [format "%-18s %.2f" ${check}_wns [worst_slack -$side]] \
        [format "%-18s %.2f" ${check}_tns [total_negative_slack -$side]] \
        [format "%-18s %d" ${check}_failing [sta::endpoint_violation_count $side]]
    set paths($check) {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        lappend paths($check) [list [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach path [lrange [lsort -real -index 0 $paths($check)] 0 4] {
        lassign $path slack from to
        lappend lines [format "%-18s %.2f %s %s" ${check}_path $slack $from $to]
    }
}
lappend lines [format "%-18s %d" seconds [expr {[clock seconds] - $started}]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report $flat_dir/timing_${mode}_$corner.txt
set out [open $report w]
puts $out [join $lines \n]
puts $out "\n[string repeat - 76]\n"
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 >> $report
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 2 >> $report
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 2 >> $report
puts [join $lines \n]
