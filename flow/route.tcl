# ============================================================================
# route.tcl  Global route, repair on its wires, detailed route
# ============================================================================

source flow/corners.tcl

set ::clock_tree_built 1
set sdc constraints/$level.func.sdc
load_stage_at_corners 4_cts $CORNERS $sdc
free_test_ports
if {![info exists CLOCK_TRUNK]} { set CLOCK_TRUNK 0 }
set clock_layers [expr {$CLOCK_TRUNK ? $CLOCK_TRUNK_LAYERS : "$MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER"}]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $clock_layers
set_dont_use $DONT_USE
file mkdir $build/reports

# ----------------------------------------------------------------------------
# SRAM pin access
# ----------------------------------------------------------------------------
# Where an M5 track crosses the SRAMs' M4 pins, the router drops a via into
# each pin and breaks M4 spacing and end-of-line rules against the SRAM's
# own supply stripes, 1,343 markers at the four remap banks. An M5
# obstruction over the pin column makes it leave each pin on M4, as it does
# at the FIFO's SRAM, whose pins lie between two M5 tracks.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set over_layer [$tech findLayer $SRAM_PIN_COVER_LAYER]
set reach [expr {round($SRAM_PIN_COVER_REACH * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match $SRAM_MASTER [[$inst getMaster] getName]]} continue
    set box {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set shape [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
        if {$box eq ""} {
            set box $shape
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [lindex $shape 0])}] [expr {min($y0, [lindex $shape 1])}] \
                          [expr {max($x1, [lindex $shape 2])}] [expr {max($y1, [lindex $shape 3])}]]
        }
    }
    if {$box eq ""} continue
    # The whole height of the SRAM: the top pin, rclk, otherwise left on M5
    # just past the end of its column.
    set outline [$inst getBBox]
    lassign $box x0
    lassign $box - - x1
    set y0 [$outline yMin]
    set y1 [$outline yMax]
    odb::dbObstruction_create $block $over_layer [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1
    puts [format "%s: %s obstruction over its pins, x %.3f to %.3f um" [$inst getName] $SRAM_PIN_COVER_LAYER \
              [expr {double($x0 - $reach) / $dbu}] [expr {double($x1 + $reach) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow in tracks, summed over the congestion report
proc overflow {report} {
    set cells 0
    set tracks 0
    if {[file exists $report]} {
        set in [open $report]
        foreach line [split [read $in] \n] {
            if {[regexp {congestion:(\d+)} $line -> count]} {
                incr cells
                incr tracks $count
            }
        }
        close $in
    }
    list $cells $tracks
}

# A level may have its clock nets routed first (GRT_CLOCK_FIRST), alone on
# the grid, and the signal nets then routed round them in an incremental
# pass, which keeps the clock routes. In one pass the clock nets compete
# with the strip's signal nets and can be led round its congestion.
if {![info exists GRT_CLOCK_FIRST]} { set GRT_CLOCK_FIRST 0 }
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
file delete -force $build/reports/route_congestion.rpt
if {$GRT_CLOCK_FIRST} {
    set clock_nets  {}
    set signal_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets [$net getName]
        } else {
            lappend signal_nets [$net getName]
        }
    }
    puts "global route: [llength $clock_nets] clock nets first, then [llength $signal_nets] signal nets"
    set_nets_to_route $clock_nets
    global_route -allow_congestion -verbose
    global_route -start_incremental
    set_nets_to_route $signal_nets
    global_route -end_incremental -congestion_report_file $build/reports/route_congestion.rpt
} else {
    global_route -allow_congestion -verbose \
        -congestion_report_file $build/reports/route_congestion.rpt
}
lassign [overflow $build/reports/route_congestion.rpt] congested tracks
set overflow_line [format "global route: %d congested routing cells, overflow %d tracks" $congested $tracks]
puts $overflow_line

estimate_parasitics -global_routing
stage_summary 5_1_global_route_before_repair [list $overflow_line]
if {$tracks > $MAX_OVERFLOW} {
    save_stage 5_1_global_route
    error "global route overflows by $tracks tracks, over the limit of $MAX_OVERFLOW"
}

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# A level may have hold repaired ahead of setup (GRT_HOLD_FIRST). At the
# top, the global routes left scan shift paths 49 ps short of hold once the
# electrical repair had run; setup repair, which may not cost hold slack,
# then undid its own work and left -444 ps on run R1's placement. With hold
# repaired first, the same placement kept +24 ps of setup on global routes.
if {![info exists GRT_HOLD_FIRST]} { set GRT_HOLD_FIRST 0 }
global_route -start_incremental
repair_design {*}[step_options REPAIR_DESIGN_OPTIONS]
if {$GRT_HOLD_FIRST} {
    repair_timing -hold -hold_margin $HOLD_MARGIN {*}[step_options REPAIR_TIMING_OPTIONS]
}
repair_timing -setup -setup_margin $SETUP_MARGIN {*}[step_options REPAIR_TIMING_OPTIONS]
repair_timing -hold -hold_margin $HOLD_MARGIN {*}[step_options REPAIR_TIMING_OPTIONS]
# In release 2.0's run N5 this setup repair took the port buffers off three
# of the top's address inputs, which sign-off's port buffer check fails
if {$FLOW_RELEASE eq "2.0" && $BUFFER_PORTS} { restore_port_buffers }
adopt_into_fences
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt

lassign [overflow $build/reports/route_congestion_repaired.rpt] congested tracks
set overflow_line [format "global route after repair: %d congested routing cells, overflow %d tracks" $congested $tracks]
estimate_parasitics -global_routing
foreach corner $CORNERS {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/grt_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/grt_hold_$corner.txt
}
stage_summary 5_1_global_route [list $overflow_line]
save_stage 5_1_global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Power pins are on M6, the partition's top layer, so nothing routes above
detailed_route -bottom_routing_layer $DETAILED_ROUTE_BOTTOM_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $build/reports/route_drc.rpt {*}[step_options DETAILED_ROUTE_OPTIONS]

# Markers left by the router, one line each after the rule's name
proc drc_count {report} {
    if {![file exists $report]} { error "no router report $report" }
    set in [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    return $count
}
set drc_line "router DRC markers: [drc_count $build/reports/route_drc.rpt]"

# The kit has no antenna rules, so this finds nothing unless that changes
set antenna_line "antenna violations: [check_antennas -report_file $build/reports/route_antenna.txt]"

save_stage 5_route
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
stage_summary 5_route [list $drc_line $antenna_line]
