# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

source flow/corners.tcl

set ::clock_tree_built 1
set sdc constraints/$level.func.sdc
load_stage_at_corners 5_route $CORNERS $sdc
free_test_ports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE
file mkdir $build/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics, each corner read on its own
# ----------------------------------------------------------------------------
proc extract_for_corners {} {
    global build platform CORNERS FLOW_RELEASE sdc
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/5_eco_extracted.spef
    foreach corner $CORNERS {
        read_spef -corner $corner $build/5_eco_extracted.spef
    }
    # Release 2.0 reads the constraints again on the extracted tree, so that
    # the port budgets count from the register that sign-off takes for the
    # mean arrival. Read before the wires, the top's ECO timed ahb_hready's
    # path at +41.1 ps in trial N5, where sign-off read +23.9 ps.
    if {$FLOW_RELEASE eq "2.0"} {
        read_sdc $sdc
        free_test_ports
    }
}
extract_for_corners
stage_summary 5_2_eco_before

# ----------------------------------------------------------------------------
# Cells before the ECO
# ----------------------------------------------------------------------------
proc cell_snapshot {} {
    set before {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $before
}
set before [cell_snapshot]

# ----------------------------------------------------------------------------
# Clock leaves over the slew limit
# ----------------------------------------------------------------------------
# A leaf buffer whose slowest sink sees a slew above the ECO's limit at the
# slow corner takes the next drive strength up. Resizing keeps the pins in
# place, so only the leaf's own wires are routed again.
proc worst_sink_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            foreach property {slew_max_rise slew_max_fall} {
                set worst [expr {max($worst, [get_property $pin $property])}]
            }
        }
    }
    return $worst
}
set resized_clock {}
foreach inst [$block getInsts] {
    if {![string match $ECO_CLOCK_LEAF [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $ECO_CLOCK_UPSIZE $master]} continue
    set slew [worst_sink_slew $inst]
    if {$slew > $ECO_CLOCK_SLEW} {
        replace_cell [get_cells [$inst getName]] [dict get $ECO_CLOCK_UPSIZE $master]
        lappend resized_clock [$inst getName]
        puts [format "ECO: %s %s to %s, sink slew %.1f ps" [$inst getName] $master [dict get $ECO_CLOCK_UPSIZE $master] $slew]
    }
}

# ----------------------------------------------------------------------------
# Clock arrival at the port registers
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which the
# SDC's helper measures midway between early and late at each corner
# (::clock_arrival::sinks, in ps), and
# a register on a port path must stay near that mean. Where a level sets
# ECO_PORT_SKEW, for the ports of ECO_PORT_PATTERNS, a leaf buffer that clocks such a register later than the
# mean by more than that takes the next drive strength up; one that clocks
# it too early is reported.
proc port_registers {patterns} {
    set inputs  {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set names {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    return $names
}
if {[info exists ECO_PORT_SKEW]} {
    set ports [port_registers $ECO_PORT_PATTERNS]
    set late_leaves {}
    set early 0
    dict for {corner pins} [::clock_arrival::sinks $CLOCK_NAME] {
        set mean [::clock_arrival::mean $pins]
        dict for {pin time} $pins {
            set cell [get_full_name [$pin instance]]
            if {![dict exists $ports $cell]} continue
            set off [expr {$time - $mean}]
            if {$off < -$ECO_PORT_SKEW} {
                incr early
                puts [format "ECO: port register %s clocked %.1f ps before the mean at %s" $cell [expr {-$off}] $corner]
            }
            if {$off <= $ECO_PORT_SKEW} continue
            set leaf [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set driver [$block findInst [get_full_name [get_cells -of_objects $leaf]]]
            if {$driver eq "NULL" || ![string match $ECO_CLOCK_LEAF [$driver getName]]} {
                puts [format "ECO: port register %s clocked %.1f ps after the mean at %s, by no leaf buffer" $cell $off $corner]
                continue
            }
            dict set late_leaves [$driver getName] [format "%s %.1f ps after the mean at %s" $cell $off $corner]
        }
    }
    dict for {name why} $late_leaves {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {$name in $resized_clock || ![dict exists $ECO_CLOCK_UPSIZE $master]} {
            puts "ECO: $name ($master) not resized, for $why"
            continue
        }
        replace_cell [get_cells $name] [dict get $ECO_CLOCK_UPSIZE $master]
        lappend resized_clock $name
        puts "ECO: $name $master to [dict get $ECO_CLOCK_UPSIZE $master], for $why"
    }
    puts "ECO: [dict size $late_leaves] leaves clock port registers late, $early arrivals early"
}
puts "ECO: [llength $resized_clock] clock leaf buffers resized"

# ----------------------------------------------------------------------------
# Legalization and routing of a round's cells
# ----------------------------------------------------------------------------
# Every cell that the round left alone is locked while the placer legalizes,
# so that only new and resized cells move and the rest keep their wires.
# Nets on a new, resized or moved cell lose their wires and are routed
# again, global then detailed; every other wire stays as it was. Returns
# the number of cells changed; 0 leaves the database as it was.
proc eco_round {before round} {
    global build DETAILED_ROUTE_BOTTOM_LAYER MAX_ROUTING_LAYER drc_line
    set block [ord::get_db_block]
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {![llength $changed]} {
        foreach inst $locked { $inst setPlacementStatus PLACED }
        puts "ECO: $round: no cell changed"
        return 0
    }
    adopt_into_fences
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            if {$inst ni $changed} { lappend changed $inst }
            incr moved
        }
    }
    puts "ECO: $round: [llength $changed] cells new, resized or moved ($moved moved)"

    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    global_route -start_incremental
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
    puts "ECO: $round: [dict size $touched] nets routed again"

    detailed_route -bottom_routing_layer $DETAILED_ROUTE_BOTTOM_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -output_drc $build/reports/eco_drc.rpt {*}[step_options DETAILED_ROUTE_OPTIONS]
    set in [open $build/reports/eco_drc.rpt]
    set drc_line "router DRC markers after the ECO: [regexp -all -line {^\s*violation type:} [read $in]]"
    close $in
    return [llength $changed]
}

# The clock leaves go first, routed and extracted on their own, so that
# the hold and setup repair below sees the clock they give: in run T23 a
# leaf resized in the same round as the repair left a launch 3.9 ps short
# of hold at the fast corner.
set drc_line "router DRC markers after the ECO: unchanged"
set rounds 0
if {[eco_round $before "clock leaves"]} {
    incr rounds
    extract_for_corners
    set before [cell_snapshot]
}

# ----------------------------------------------------------------------------
# Hold and setup repair on the extracted wires
# ----------------------------------------------------------------------------
# Only a corner that misses the ECO's margin is repaired. Asked to keep a
# 6 ps margin everywhere, the repair padded every end near it with 1,243
# buffers for 6 ends that missed, and the router then left shorts among
# them. Hold buffers are capped.
set hold_worst [tcl::mathfunc::min {*}[lmap corner $CORNERS { worst_slack -corner $corner -min }]]
set setup_worst [tcl::mathfunc::min {*}[lmap corner $CORNERS { worst_slack -corner $corner -max }]]
puts [format "ECO: worst hold %.1f ps, worst setup %.1f ps before repair" $hold_worst $setup_worst]
# The repair stops with RSZ-0060 when it reaches the cap, with the buffers
# it has placed kept, as the top's first run of the closing fix showed; the
# ECO then goes on with them.
if {$hold_worst < $ECO_HOLD_MARGIN} {
    if {[catch {repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -max_buffer_percent $ECO_HOLD_BUFFER_PERCENT \
                    {*}[step_options REPAIR_TIMING_OPTIONS]} message]} {
        if {![string match *RSZ-0060* $message]} { error $message }
        puts "ECO: hold repair stopped at its cap of $ECO_HOLD_BUFFER_PERCENT% more cells"
    }
}
if {$setup_worst < $ECO_SETUP_MARGIN} {
    repair_timing -setup -setup_margin $ECO_SETUP_MARGIN {*}[step_options REPAIR_TIMING_OPTIONS]
    if {$FLOW_RELEASE eq "2.0" && $BUFFER_PORTS} { restore_port_buffers }
}
if {[eco_round $before "timing repair"]} {
    incr rounds
    extract_for_corners
}

# A routed database that needs nothing is kept as it is
save_stage 5_eco
if {$rounds} {
    foreach corner $CORNERS {
        report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/eco_hold_$corner.txt
        report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/eco_setup_$corner.txt
    }
}
stage_summary 5_2_eco [list $drc_line "clock leaves resized: [llength $resized_clock]"]
file delete $build/5_eco_extracted.spef
