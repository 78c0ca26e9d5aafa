# ============================================================================
# pins.tcl  Spreading a row of port groups along one die edge
# ============================================================================

# Ports that match the patterns, in pattern order and by name within each
proc ports_of {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names && $name ni $group} {
                lappend group $name
            }
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Places the ports evenly from start to end (um) along one edge, onto
# free tracks of the layer
proc spread_pins {names edge start end layer} {
    if {![llength $names]} { error "no ports to place on the $edge edge" }
    set die   [[ord::get_db_block] getDieArea]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set left  [expr {double([$die xMin]) / $dbu}]
    set right [expr {double([$die xMax]) / $dbu}]
    set lower [expr {double([$die yMin]) / $dbu}]
    set upper [expr {double([$die yMax]) / $dbu}]
    set step  [expr {($end - $start) / [llength $names]}]
    set at    [expr {$start + $step / 2}]
    foreach name $names {
        switch $edge {
            north { set location [list $at $upper] }
            south { set location [list $at $lower] }
            west  { set location [list $left $at] }
            east  { set location [list $right $at] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

# Groups share the span in proportion to their number of ports
proc spread_groups {groups edge start end layer} {
    set counts [lmap group $groups { llength [ports_of $group] }]
    set total  [tcl::mathop::+ {*}$counts]
    foreach group $groups count $counts {
        set stop [expr {$start + ($end - $start) * $count / double($total)}]
        spread_pins [ports_of $group] $edge $start $stop $layer
        set start $stop
    }
}
