# ============================================================================
# report.tcl  Timing, supplies and congestion of the placed design
# ============================================================================

source flow/common.tcl

load_stage 3_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
file mkdir $build/reports
set faults {}

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 10                             > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators            > $build/reports/place_electrical.txt

# Every endpoint constrained, every input and output budgeted
check_setup -verbose > $build/reports/place_check_setup.txt
if {[file size $build/reports/place_check_setup.txt] > 0} {
    lappend faults "constraints leave gaps: $build/reports/place_check_setup.txt"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unpowered
        }
    }
}
if {$unpowered} { lappend faults "$unpowered supply pins unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$POWER_GRID_CHECK} message]} {
        lappend faults "supply $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
proc ps {seconds} { sta::time_sta_ui $seconds }

set core [$block getCoreArea]
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} { incr cells }
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

set summary [list \
    [format "%-28s %10.1f" "setup WNS (ps)"        [ps [sta::worst_slack_cmd max]]] \
    [format "%-28s %10.1f" "setup TNS (ps)"        [ps [sta::total_negative_slack_cmd max]]] \
    [format "%-28s %10.1f" "hold WNS (ps)"         [ps [sta::worst_slack_cmd min]]] \
    [format "%-28s %10.1f" "hold TNS (ps)"         [ps [sta::total_negative_slack_cmd min]]] \
    [format "%-28s %10d"   "placed cells"          $cells] \
    [format "%-28s %10.1f" "SLVT share (%)"        [expr {100.0 * $slvt / $cells}]] \
    [format "%-28s %10.1f" "core area (um2)"       $core_area] \
    [format "%-28s %10.1f" "cells and macros (um2)" $used] \
    [format "%-28s %10.1f" "utilization (%)"       [expr {100.0 * $used / $core_area}]]]

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
file delete -force $build/reports/congestion.rpt
global_route -allow_congestion -verbose \
    -guide_file $build/3_place.guide \
    -congestion_report_file $build/reports/congestion.rpt
# Each congested routing cell of the report, with its overflow in tracks
set congested 0
set overflow  0
if {[file exists $build/reports/congestion.rpt]} {
    set in [open $build/reports/congestion.rpt]
    foreach line [split [read $in] \n] {
        if {[regexp {congestion:(\d+)} $line -> tracks]} {
            incr congested
            incr overflow $tracks
        }
    }
    close $in
}
lappend summary [format "%-28s %10d" "congested routing cells" $congested]
lappend summary [format "%-28s %10d" "overflow (tracks)"       $overflow]

set out [open $build/reports/place_summary.txt w]
puts $out [join $summary \n]
close $out
puts [join $summary \n]

if {[llength $faults]} {
    error "placed design fails: [join $faults {; }]"
}
