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

# Paths through the patch keep the margins of the functional ECO's patch
# (specification, section 18.2), the hold margin for the 4 to 6 ps that
# flat timing reads worse. The failure target raises one.
set METAL_SETUP_MARGIN 25
set METAL_HOLD_MARGIN  6
foreach margin {METAL_SETUP_MARGIN METAL_HOLD_MARGIN} {
    if {[info exists ::env($margin)]} { set $margin $::env($margin) }
}

set out [open $build/reports/metal_paths.txt w]
puts $out [format "%-26s %9s %9s  %s" "Net" "setup ps" "hold ps" "Worst setup endpoint"]
set short {}
foreach net $nets {
    set setup [through_slack $net max slow]
    set hold  [through_slack $net min fast]
    if {$setup eq "unconstrained" || $hold eq "unconstrained"} { error "metal paths: no timed path through $net" }
    puts $out [format "%-26s %9s %9s  %s" $net [lindex $setup 0] [lindex $hold 0] [lindex $setup 1]]
    if {[lindex $setup 0] < $METAL_SETUP_MARGIN} { lappend short "$net setup [lindex $setup 0] ps" }
    if {[lindex $hold 0] < $METAL_HOLD_MARGIN}   { lappend short "$net hold [lindex $hold 0] ps" }
}
puts $out "\nMargins: setup $METAL_SETUP_MARGIN ps at the slow corner, hold $METAL_HOLD_MARGIN ps at the fast corner"
puts $out "Nets under a margin: [llength $short]"
close $out
puts "metal paths: [llength $nets] nets of the patch timed, [llength $short] under a margin\
    (setup $METAL_SETUP_MARGIN ps, hold $METAL_HOLD_MARGIN ps)"
if {[llength $short]} { error "metal paths: under a margin: [join $short {, }]" }
