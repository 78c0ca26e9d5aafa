# ============================================================================
# eco_common.tcl  Rounds and checks shared by the ECO stages
# ============================================================================

# The stages read the functional constraints; ECO_SDC names others for a
# run that must fail
proc eco_sdc {} {
    global level
    if {[info exists ::env(ECO_SDC)]} { return $::env(ECO_SDC) }
    return constraints/$level.func.sdc
}

# Each net's pins, with their cells' masters and places
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc is_fill {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match FILLER* $master] || [string match DECAP* $master]}
}

# The patch names cells and nets as a netlist does. The database escapes
# the brackets of a flat name, and an unescaped one would read as a bus bit
# in the DEF and in parasitics.
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# ----------------------------------------------------------------------------
# Legalization and routing of a round
# ----------------------------------------------------------------------------
# Every start cell is locked while the placer legalizes, so only the
# round's new cells move. Nets whose pins, or the masters or places of their
# cells, changed since the previous round lose their wires and are routed again, global then detailed; every other
# wire stays.
# The router rips up and routes again the nets around a change, so every
# other routed net is held for the round: made special, it is never routed,
# and its wire stays in place for the router to keep clear of. Nets with a
# non-default rule (the clock tree's root) are not held, since the router
# keeps only the default spacing beside a held wire. A round that must
# leave them as they are holds them too, and checks their spacing after.
proc hold_nets {touched {hold_ndr 0}} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
        if {[$net getNonDefaultRule] ne "NULL" && !$hold_ndr} continue
        if {[$net getWire] eq "NULL"} continue
        $net setSpecial
        lappend held $net
    }
    return $held
}

# Held nets with a wire shape within reach of a router marker, in um.
# Clock nets stay held: routed again beside held wires, a net loses the
# spacing of its non-default rule.
proc nets_near_markers {report held reach} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set boxes {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report] {
        lappend boxes [lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
            expr {round($value * $units)}
        }]
    }
    set near {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net $held {
        if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
        $shapes begin [$net getWire]
        set found 0
        while {!$found && [$shapes next $shape]} {
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {[$shape xMin] < $bx1 && $bx0 < [$shape xMax] && [$shape yMin] < $by1 && $by0 < [$shape yMax]} {
                    set found 1
                    break
                }
            }
        }
        if {$found} { lappend near $net }
    }
    return $near
}

proc release_nets {held} {
    foreach net $held {
        $net clearSpecial
    }
}

proc eco_round {round previous {release 1} {hold_ndr 0}} {
    global block build before db FILL_CELLS DETAILED_ROUTE_BOTTOM_LAYER MAX_ROUTING_LAYER
    set fill {}
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} continue
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Fill that no new cell overlaps goes back as it was, ahead of routing,
    # and the gaps left are filled again
    set taken {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} continue
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set dropped 0
    foreach entry $fill {
        lassign $entry name master location orient
        set master [$db findMaster $master]
        lassign $location x y
        set x1 [expr {$x + [$master getWidth]}]
        set y1 [expr {$y + [$master getHeight]}]
        set clear 1
        foreach box $taken {
            lassign $box bx0 by0 bx1 by1
            if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} { set clear 0; break }
        }
        if {!$clear} { incr dropped; continue }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set before $name [list [$master getName] $location]
    }
    filler_placement -prefix ECO_FILL_${round}_ $FILL_CELLS
    global_connect
    check_placement -verbose
    puts "ECO: $round: [llength $fill] fill cells, $dropped left out under new cells"

    set touched {}
    dict for {name pins} [net_pins] {
        if {![dict exists $previous $name] || [dict get $previous $name] ne $pins} {
            dict set touched $name [$block findNet $name]
        }
    }
    # Held wires near a marker that the router leaves are routed again too,
    # in a further pass
    set routing $touched
    set freed [open $build/reports/eco_${round}_freed_nets.txt w]
    for {set pass 1} {$pass <= 4} {incr pass} {
        global_route -start_incremental
        dict for {name net} $routing {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental -congestion_report_file $build/reports/eco_${round}_congestion.rpt
        set held [hold_nets $touched $hold_ndr]
        detailed_route -bottom_routing_layer $DETAILED_ROUTE_BOTTOM_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
            -output_drc $build/reports/eco_${round}_drc_$pass.rpt {*}[step_options DETAILED_ROUTE_OPTIONS]
        release_nets $held
        set in [open $build/reports/eco_${round}_drc_$pass.rpt]
        set report [read $in]
        close $in
        set markers [regexp -all -line {^\s*violation type:} $report]
        set routing {}
        if {$markers && $release} {
            foreach net [nets_near_markers $report $held 1.0] {
                dict set routing [$net getName] $net
                dict set touched [$net getName] $net
                puts $freed "pass $pass [$net getName]"
            }
        }
        puts "ECO: $round: pass $pass, [llength $held] routed nets held, $markers router DRC markers,\
            [dict size $routing] held nets in the way"
        if {!$markers || ![dict size $routing] || !$release} break
    }
    close $freed
    puts "ECO: $round: [dict size $touched] nets routed again, $markers router DRC markers"
    return [dict keys $touched]
}

proc extract_for_corners {} {
    global build platform CORNERS
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/6_eco_extracted.spef
    foreach corner $CORNERS {
        read_spef -corner $corner $build/6_eco_extracted.spef
    }
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The stage fails on a router marker or a negative slack at any corner,
# after its database, netlist and reports are written
proc eco_final {notes} {
    global build platform CORNERS VIEW_CORNERS
    save_stage 6_final
    write_verilog $build/6_final.v

    drt::check_drc -output_file $build/reports/final_drc.rpt
    set in [open $build/reports/final_drc.rpt]
    set final_markers [regexp -all -line {^\s*violation type:} [read $in]]
    close $in

    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner $VIEW_CORNERS {
        write_spef $build/6_final_$corner.spef
    }
    foreach corner $CORNERS {
        read_spef -corner $corner $build/6_final_$corner.spef
    }
    foreach corner $CORNERS {
        report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/final_hold_$corner.txt
        report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/final_setup_$corner.txt
    }
    file delete $build/6_eco_extracted.spef
    set failures {}
    if {$final_markers} { lappend failures "$final_markers router DRC markers" }
    foreach corner $CORNERS {
        foreach {kind flag} {setup -max hold -min} {
            set slack [worst_slack -corner $corner $flag]
            if {$slack < 0} { lappend failures [format "%s slack %.1f ps at %s" $kind $slack $corner] }
        }
    }
    stage_summary 6_final [concat [list "router DRC markers on the final layout: $final_markers"] $notes]
    if {[llength $failures]} { error "ECO: the final layout fails: [join $failures {, }]" }
}
