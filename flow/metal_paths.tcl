# ============================================================================
# metal_paths.tcl  Slack of the paths through a metal patch's nets
# ============================================================================

source flow/corners.tcl

set ::clock_tree_built 1
load_stage_at_corners 6_final $CORNERS constraints/$level.func.sdc
foreach corner $CORNERS {
    read_spef -corner $corner $build/6_final_$corner.spef
}

set nets [lsort [lmap net [[ord::get_db_block] getNets] {
    if {![string match metal_* [$net getName]]} continue
    $net getName
}]]
if {![llength $nets]} { error "metal paths: no net of the patch in $build/6_final.odb" }

proc through_slack {net delay corner} {
    set paths [find_timing_paths -through [get_nets $net] -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $paths]} { return "unconstrained" }
    set path [lindex $paths 0]
    list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path endpoint]]
}

set out [open $build/reports/metal_paths.txt w]
puts $out [format "%-26s %9s %9s  %s" "Net" "setup ps" "hold ps" "Worst setup endpoint"]
foreach net $nets {
    set setup [through_slack $net max slow]
    set hold  [through_slack $net min fast]
    if {$setup eq "unconstrained" || $hold eq "unconstrained"} { error "metal paths: no timed path through $net" }
    puts $out [format "%-26s %9s %9s  %s" $net [lindex $setup 0] [lindex $hold 0] [lindex $setup 1]]
}
close $out
puts "metal paths: [llength $nets] nets of the patch timed"
