# ============================================================================
# functional_eco.tcl  Functional patch on a released routed database
# ============================================================================

source flow/corners.tcl

set ::clock_tree_built 1
load_stage_at_corners 6_start $CORNERS constraints/$level.func.sdc
free_test_ports
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE
file mkdir $build/reports
set db    [ord::get_db]
set block [ord::get_db_block]
source $build/patch.tcl

# ----------------------------------------------------------------------------
# Start snapshot
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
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

set start_pins [net_pins]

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
# Sources of the patch's nets
# ----------------------------------------------------------------------------
# An old net is found by the pin that drives it. An input port is taken
# after its port buffer, so that the port keeps one load.
proc patch_net {reference} {
    global block
    lassign $reference kind name pin
    set name [db_name $name]
    switch $kind {
        new {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "patch: cell $name is not in the layout" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "patch: $name/$pin has no net" }
            return $net
        }
        port {
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                return [[$buffer findITerm Y] getNet]
            }
            return $net
        }
        default { error "patch: no source of kind $kind" }
    }
}

# ----------------------------------------------------------------------------
# New cells and registers
# ----------------------------------------------------------------------------
# Each register becomes the scan twin of its flop, as in the floorplan
# stage. Outputs are joined first, so that every new net exists before a
# cell reads it.
set added {}
set registers {}
foreach entry [concat $patch_cells $patch_registers] {
    lassign $entry name master connections
    set name [db_name $name]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
        # A falling-edge flop in a chain of rising-edge ones would pass a bit
        # on in the same shift cycle
        if {$edge ne "H"} { error "patch: new register $name is clocked on the falling edge" }
        set master SDF${edge}x${size}_ASAP7_75t_$vt
        lappend registers $name
    }
    if {[$block findInst $name] ne "NULL"} { error "patch: cell $name is already in the layout" }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} { error "patch: no cell $name of $master" }
    dict set added $name $connections
}
foreach pass {outputs inputs} {
    dict for {name connections} $added {
        set inst [$block findInst $name]
        foreach connection $connections {
            lassign $connection pin reference
            set output [expr {$pin in {Y QN CON SN}}]
            if {($pass eq "outputs") != $output || [lindex $reference 0] eq "clock"} continue
            [$inst findITerm $pin] connect [patch_net $reference]
        }
    }
}

# Changed register inputs take the new logic; the old cone is left in place
set reconnected {}
foreach entry $patch_reconnect {
    lassign $entry name pin reference
    set name [db_name $name]
    set inst [$block findInst $name]
    if {$name eq "" || $inst eq "NULL"} { error "patch: keypoint $name/$pin is not a register of the layout" }
    set iterm [$inst findITerm $pin]
    lappend reconnected [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [patch_net $reference]
}
puts "ECO: [dict size $added] cells added, [llength $registers] of them registers, [llength $patch_reconnect] inputs reconnected"

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# A new cell starts at the mean of the placed cells on its nets, cells of
# the patch included once they have a place, and is legalized from there.
proc mean_place {inst placed} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [dict get $placed [$neighbour getName]] px py
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}
set placed {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list $x $y]
}
set pending [dict keys $added]
while {[llength $pending]} {
    set left {}
    foreach name $pending {
        set where [mean_place [$block findInst $name] $placed]
        if {$where eq ""} { lappend left $name; continue }
        dict set placed $name $where
    }
    if {[llength $left] == [llength $pending]} { error "patch: cells [lrange $left 0 4] join no placed cell" }
    set pending $left
}
dict for {name connections} $added {
    set inst [$block findInst $name]
    $inst setLocation {*}[dict get $placed $name]
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock from the tree
# ----------------------------------------------------------------------------
# A new register is clocked by the leaf of its source's tree whose own
# sinks lie nearest to it. A leaf net is one that reaches register clock
# pins directly.
proc tree_leaves {source} {
    set leaves {}
    set queue [list $source]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks $inst
            } elseif {[regexp {^(BUF|CKINV|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        if {[llength $sinks]} { dict set leaves [$net getName] $sinks }
    }
    return $leaves
}
set clocked 0
foreach entry $patch_registers {
    lassign $entry name master connections
    set name [db_name $name]
    set inst [$block findInst $name]
    foreach connection $connections {
        lassign $connection pin reference
        if {[lindex $reference 0] ne "clock"} continue
        lassign $reference kind driver driver_pin
        if {$driver eq ""} {
            set source [[$block findBTerm $driver_pin] getNet]
        } else {
            set source [[[$block findInst [db_name $driver]] findITerm $driver_pin] getNet]
        }
        if {![info exists leaves([$source getName])]} {
            set leaves([$source getName]) [tree_leaves $source]
        }
        lassign [$inst getLocation] x y
        set best ""
        dict for {leaf sinks} $leaves([$source getName]) {
            foreach sink $sinks {
                lassign [$sink getLocation] sx sy
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} { error "patch: no clock leaf for $name" }
        [$inst findITerm $pin] connect [$block findNet $best]
        lappend reconnected $best
        incr clocked
    }
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------
# The new registers go into the chain in front of the scan flop nearest to
# them, in an order that walks from one to the next nearest. Each takes the
# scan enable net of that flop.
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} continue
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {[llength $registers]} {
    set x 0
    set y 0
    foreach name $registers {
        lassign [[$block findInst $name] getLocation] rx ry
        set x [expr {$x + $rx / double([llength $registers])}]
        set y [expr {$y + $ry / double([llength $registers])}]
    }
    set next ""
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$next eq "" || $distance < $next_distance} {
            set next $flop
            set next_distance $distance
        }
    }
    set order {}
    set left $registers
    lassign [$next getLocation] cx cy
    while {[llength $left]} {
        set nearest ""
        foreach name $left {
            lassign [[$block findInst $name] getLocation] rx ry
            set distance [expr {abs($rx - $cx) + abs($ry - $cy)}]
            if {$nearest eq "" || $distance < $nearest_distance} {
                set nearest $name
                set nearest_distance $distance
            }
        }
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
        lassign [[$block findInst $nearest] getLocation] cx cy
    }
    set order [lreverse $order]
    set scan_in [[$next findITerm SI] getNet]
    set scan_enable [[$next findITerm SE] getNet]
    lappend reconnected [$scan_in getName]
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $scan_in
        [$inst findITerm SE] connect $scan_enable
        set scan_in [[$inst findITerm QN] getNet]
    }
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect $scan_in
    puts "ECO: [llength $order] registers put into the chain ahead of [$next getName]"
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
# keeps only the default spacing beside a held wire.
proc hold_nets {touched} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
        if {[$net getNonDefaultRule] ne "NULL"} continue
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

proc eco_round {round previous} {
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
        set held [hold_nets $touched]
        detailed_route -bottom_routing_layer $DETAILED_ROUTE_BOTTOM_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
            -output_drc $build/reports/eco_${round}_drc_$pass.rpt {*}[step_options DETAILED_ROUTE_OPTIONS]
        release_nets $held
        set in [open $build/reports/eco_${round}_drc_$pass.rpt]
        set report [read $in]
        close $in
        set markers [regexp -all -line {^\s*violation type:} $report]
        set routing {}
        if {$markers} {
            foreach net [nets_near_markers $report $held 1.0] {
                dict set routing [$net getName] $net
                dict set touched [$net getName] $net
                puts $freed "pass $pass [$net getName]"
            }
        }
        puts "ECO: $round: pass $pass, [llength $held] routed nets held, $markers router DRC markers,\
            [dict size $routing] held nets in the way"
        if {!$markers || ![dict size $routing]} break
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
# Patch round
# ----------------------------------------------------------------------------
set rerouted [eco_round patch $start_pins]
extract_for_corners
stage_summary 6_eco_patch

# ----------------------------------------------------------------------------
# Timing repair of the patch's paths
# ----------------------------------------------------------------------------
# Start cells are held, so repair sizes and buffers the new logic alone.
# The setup margin is near that of release 1.0's worst path in this flow
# (27 ps), so that the patch does not set the partition's worst path.
set setup_margin 25
set hold_worst  [tcl::mathfunc::min {*}[lmap corner $CORNERS { worst_slack -corner $corner -min }]]
set setup_worst [tcl::mathfunc::min {*}[lmap corner $CORNERS { worst_slack -corner $corner -max }]]
puts [format "ECO: worst hold %.1f ps, worst setup %.1f ps before repair" $hold_worst $setup_worst]
if {$hold_worst < $ECO_HOLD_MARGIN || $setup_worst < $setup_margin} {
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    set previous [net_pins]
    if {$setup_worst < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin {*}[step_options REPAIR_TIMING_OPTIONS]
    }
    if {$hold_worst < $ECO_HOLD_MARGIN} {
        repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -max_buffer_percent $ECO_HOLD_BUFFER_PERCENT \
            {*}[step_options REPAIR_TIMING_OPTIONS]
    }
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    lappend rerouted {*}[eco_round repair $previous]
    extract_for_corners
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} { incr moved }
}
if {$moved} { error "patch: $moved start cells moved" }
set added_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && ![is_fill $inst]} { incr added_cells }
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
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
stage_summary 6_final [list "router DRC markers on the final layout: $final_markers" \
    "patch: [dict size $added] cells, [llength $registers] registers; $added_cells cells added with repair" \
    "nets routed again: [llength [lsort -unique $rerouted]]"]
if {[llength $failures]} { error "ECO: the final layout fails: [join $failures {, }]" }
