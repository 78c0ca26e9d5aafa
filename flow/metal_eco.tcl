# ============================================================================
# metal_eco.tcl  Metal-only patch on the spares of a released layout
# ============================================================================

source flow/corners.tcl
source flow/eco_common.tcl
source flow/spares.tcl

set ::clock_tree_built 1
load_stage_at_corners 6_start $CORNERS [eco_sdc]

# METAL_ROUTE_TOP_LAYER holds the touched nets below the level's top layer,
# for a trial of the masks that a fix changes. Clock leaves then take the
# signal layers wherever the clock layers would start at or above that top.
set route_top    $MAX_ROUTING_LAYER
set clock_layers $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
if {[info exists ::env(METAL_ROUTE_TOP_LAYER)]} {
    set route_top $::env(METAL_ROUTE_TOP_LAYER)
    set tech [[ord::get_db] getTech]
    if {[$tech findLayer $route_top] eq "NULL"} { error "metal: no layer $route_top" }
    set clock_layers $MIN_CLOCK_LAYER-$route_top
    if {[[$tech findLayer $route_top] getRoutingLevel] <= [[$tech findLayer $MIN_CLOCK_LAYER] getRoutingLevel]} {
        set clock_layers $MIN_ROUTING_LAYER-$route_top
    }
    puts "metal: touched nets routed on $MIN_ROUTING_LAYER-$route_top, clock leaves on $clock_layers"
}
set_routing_layers -signal $MIN_ROUTING_LAYER-$route_top -clock $clock_layers
file mkdir $build/reports
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $build/patch.tcl

# ----------------------------------------------------------------------------
# Start snapshot
# ----------------------------------------------------------------------------
# Every cell, fill included, with its master, place and orientation, and
# every net's wires
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_pins [net_pins]

proc net_wires {} {
    set wires {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set text {}
        if {[$net getWire] ne "NULL"} {
            $shapes begin [$net getWire]
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    append text "[$via getName] "
                } else {
                    append text "[[$shape getTechLayer] getName] "
                }
                append text "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax];"
            }
        }
        dict set wires [$net getName] $text
    }
    return $wires
}
set start_wires [net_wires]

# ----------------------------------------------------------------------------
# Free spares by kind
# ----------------------------------------------------------------------------
# A gate of the patch takes a spare whose master is the one it names. A
# spare whose output already drives a net was taken by an earlier fix, and
# keeps its name, so it is not free.
proc drives_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 1 }
    }
    return 0
}
set free {}
set free_count 0
set in_use 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_g\d+_} [$inst getName]]} continue
    if {[drives_net $inst]} {
        incr in_use
        continue
    }
    dict lappend free [[$inst getMaster] getName] $inst
    incr free_count
}
puts "metal: $free_count free spares, $in_use spares that drive a net (tie cells and spares taken before)"
foreach entry [concat $metal_gates [lmap register $metal_registers { list [lindex $register 0] SDFH SDFHx1_ASAP7_75t_R }]] {
    lassign $entry name kind master
    if {![dict exists $free $master]} { error "metal: $name needs a $kind ($master), which no spare gives" }
}

# ----------------------------------------------------------------------------
# Where each new cell belongs
# ----------------------------------------------------------------------------
# A cell of the patch belongs at the mean place of the start cells that it
# joins: the drivers of its inputs and the cells whose inputs it takes
# over. A signal that many nets compute (a reset tree) places nothing. A
# cell that joins no start cell takes the mean of its neighbours in the
# patch.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_driver_place {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

set nodes {}
set links {}
foreach entry $metal_gates {
    lassign $entry name kind master output pins
    dict set nodes $name [list $output]
    foreach pin $pins {
        lassign $pin pin_name nets
        if {[llength $nets] == 1} { dict lappend nodes $name [lindex $nets 0] }
    }
}
foreach entry $metal_registers {
    lassign $entry name data output
    dict set nodes $name [list $output $data]
}
# Start cells that a new net reaches: the rewired inputs
array set anchors {}
foreach entry $metal_rewires {
    lassign $entry cell pin old_net new_net
    set inst [$block findInst [db_name $cell]]
    if {$inst eq "NULL"} { error "metal: no cell $cell to rewire" }
    lappend anchors($new_net) [centre $inst]
}
array set target {}
dict for {name nets} $nodes {
    set places {}
    foreach net $nets {
        if {[string match metal_* $net]} {
            if {[info exists anchors($net)]} { lappend places {*}$anchors($net) }
            continue
        }
        set place [net_driver_place $net]
        if {$place ne ""} { lappend places $place }
    }
    if {[llength $places]} {
        set x 0.0
        set y 0.0
        foreach place $places {
            set x [expr {$x + [lindex $place 0] / double([llength $places])}]
            set y [expr {$y + [lindex $place 1] / double([llength $places])}]
        }
        set target($name) [list [expr {round($x)}] [expr {round($y)}]]
    }
}
# Neighbours share a new net
for {set pass 0} {$pass < 8} {incr pass} {
    dict for {name nets} $nodes {
        if {[info exists target($name)]} continue
        set places {}
        dict for {other other_nets} $nodes {
            if {$other eq $name || ![info exists target($other)]} continue
            foreach net $nets {
                if {[string match metal_* $net] && $net in $other_nets} { lappend places $target($other); break }
            }
        }
        if {[llength $places]} {
            set x 0.0
            set y 0.0
            foreach place $places {
                set x [expr {$x + [lindex $place 0] / double([llength $places])}]
                set y [expr {$y + [lindex $place 1] / double([llength $places])}]
            }
            set target($name) [list [expr {round($x)}] [expr {round($y)}]]
        }
    }
}
dict for {name nets} $nodes {
    if {![info exists target($name)]} { error "metal: $name joins no placed cell" }
}

# The places then relax: each cell moves to the mean of everything it
# joins, the start cells and its neighbours in the patch alike, so that a
# chain of new cells spreads along its path instead of piling at one end
array set fixed {}
dict for {name nets} $nodes {
    foreach net $nets {
        if {[string match metal_* $net]} {
            if {[info exists anchors($net)]} { set fixed($name,$net) $anchors($net) }
        } else {
            set place [net_driver_place $net]
            if {$place ne ""} { set fixed($name,$net) [list $place] }
        }
    }
}
for {set pass 0} {$pass < 20} {incr pass} {
    dict for {name nets} $nodes {
        set places {}
        foreach net $nets {
            if {[info exists fixed($name,$net)]} { lappend places {*}$fixed($name,$net) }
            if {![string match metal_* $net]} continue
            dict for {other other_nets} $nodes {
                if {$other ne $name && $net in $other_nets} { lappend places $target($other) }
            }
        }
        set x 0.0
        set y 0.0
        foreach place $places {
            set x [expr {$x + [lindex $place 0] / double([llength $places])}]
            set y [expr {$y + [lindex $place 1] / double([llength $places])}]
        }
        set target($name) [list [expr {round($x)}] [expr {round($y)}]]
    }
}

# ----------------------------------------------------------------------------
# Spares taken
# ----------------------------------------------------------------------------
# Each new cell takes the free spare of its master nearest to where it
# belongs, in the patch's order
proc take_spare {name master} {
    global free target
    lassign $target($name) x y
    set best ""
    foreach inst [dict get $free $master] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "metal: no free $master left for $name" }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    return [list $best $best_distance]
}

# An input leaves its group's tie net for the signal's net nearest the spare
proc nearest_net {inst nets} {
    global block
    lassign [centre $inst] x y
    set best ""
    foreach name $nets {
        set net [$block findNet [db_name $name]]
        if {$net eq "NULL"} { error "metal: no net $name" }
        set place [net_driver_place $name]
        if {$place eq ""} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "metal: no driver for any of [lrange $nets 0 3]" }
    return $best
}

set taken {}
set tie_nets {}
set report [open $build/reports/metal_spares.txt w]
puts $report [format "%-16s %-22s %-24s %9s" cell spare master "distance"]
proc take {name master} {
    global taken report dbu tie_nets target
    lassign [take_spare $name $master] inst distance
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_g*_lo [$net getName]]} { dict set tie_nets [$net getName] 1 }
    }
    dict set taken $name $inst
    puts $report [format "%-16s %-22s %-24s %7.2f um" $name [$inst getName] $master [expr {$distance / double($dbu)}]]
    return $inst
}

proc new_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Gates: unused inputs stay on the tie net, so an AO22 with one pair
# tied low serves as an AND2
foreach entry $metal_gates {
    lassign $entry name kind master output pins
    set inst [take $name $master]
    foreach pin $pins {
        lassign $pin pin_name nets
        if {[lindex $nets 0] eq "1'b0"} continue
        set iterm [$inst findITerm $pin_name]
        $iterm disconnect
        if {[string match metal_* [lindex $nets 0]]} {
            $iterm connect [new_net [lindex $nets 0]]
        } else {
            $iterm connect [nearest_net $inst $nets]
        }
    }
    [$inst findITerm Y] connect [new_net $output]
}

# ----------------------------------------------------------------------------
# Registers: data, clock leaf and scan chain
# ----------------------------------------------------------------------------
# A leaf net of the clk tree reaches register clock pins directly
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
set clock_source [[$block findBTerm clk] getNet]
set leaves [tree_leaves $clock_source]

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_g* [$inst getName]]} {
        lappend scan_flops $inst
    }
}

set chain_report [open $build/reports/metal_registers.txt w]
foreach entry $metal_registers {
    lassign $entry name data output
    set inst [take $name SDFHx1_ASAP7_75t_R]
    lassign [centre $inst] x y
    foreach pin {D CLK SE SI} {
        [$inst findITerm $pin] disconnect
    }
    [$inst findITerm D] connect [new_net $data]
    [$inst findITerm QN] connect [new_net $output]

    set best ""
    dict for {leaf sinks} $leaves {
        foreach sink $sinks {
            lassign [centre $sink] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "metal: no clk leaf for $name" }
    [$inst findITerm CLK] connect [$block findNet $best]

    # Ahead of the nearest scan flop, on its scan enable
    set next ""
    foreach flop $scan_flops {
        lassign [centre $flop] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$next eq "" || $distance < $next_distance} {
            set next $flop
            set next_distance $distance
        }
    }
    # The new scan link is short and its flop sits on another leaf than the
    # one before it, so it leaves little hold: the nearest free spare
    # buffer goes into it
    set scan_in [[$next findITerm SI] getNet]
    set target(${name}_scan) [centre $inst]
    set buffer [take ${name}_scan BUFx4_ASAP7_75t_R]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $scan_in
    [$buffer findITerm Y] connect [new_net metal_${name}_scan]
    [$inst findITerm SI] connect [new_net metal_${name}_scan]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [new_net $output]
    puts $chain_report [format "%-12s %-22s clock %-24s %6.2f um  chain ahead of %s, %.2f um" $name [$inst getName] $best \
        [expr {$best_distance / double($dbu)}] [$next getName] [expr {$next_distance / double($dbu)}]]
}
close $chain_report

# ----------------------------------------------------------------------------
# Rewired inputs of start cells
# ----------------------------------------------------------------------------
foreach entry $metal_rewires {
    lassign $entry cell pin old_net new_net
    set inst [$block findInst [db_name $cell]]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne [db_name $old_net]} {
        error "metal: $cell/$pin is not on $old_net"
    }
    $iterm disconnect
    $iterm connect [new_net $new_net]
}
close $report

# Every new net has one driver and a load
foreach name [lsort -unique [concat [lmap entry $metal_gates { lindex $entry 3 }] [lmap entry $metal_registers { lindex $entry 2 }]]] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || !$loads} { error "metal: net $name has $drivers drivers and $loads loads" }
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# Only the nets whose pins changed lose their wires and are routed again,
# globally and in detail. Every other net is held while the router runs,
# the clock tree's root too.
set touched {}
dict for {name pins} [net_pins] {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
# The router keeps only the default spacing beside a held wire, so each
# wire of a clock root gets a blockage on its layer, wider than the wire by
# the rule's spacing less the default, while the touched nets are routed
set guards {}
set extra {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    foreach layer_rule [$rule getLayerRules] {
        set layer [$layer_rule getLayer]
        dict set extra [$layer getName] [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {![dict exists $extra [$layer getName]]} continue
        set grow [dict get $extra [$layer getName]]
        if {!$grow} continue
        lappend guards [odb::dbObstruction_create $block $layer \
            [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}]]
    }
}
puts "metal: [llength $guards] blockages beside clock root wires"

global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/metal_congestion.rpt
set held [hold_nets $touched 1]
detailed_route -bottom_routing_layer $DETAILED_ROUTE_BOTTOM_LAYER -top_routing_layer $route_top \
    -output_drc $build/reports/metal_drc.rpt {*}[step_options DETAILED_ROUTE_OPTIONS]
release_nets $held

# The router reports markers against the blockages, which go with them.
# Their boxes are binned by layer on a 2 um grid for the marker count.
set guard_bins {}
set guard_bin [expr {2 * $dbu}]
foreach guard $guards {
    set box [$guard getBBox]
    set layer [[$box getTechLayer] getName]
    for {set x [expr {[$box xMin] / $guard_bin}]} {$x <= [$box xMax] / $guard_bin} {incr x} {
        for {set y [expr {[$box yMin] / $guard_bin}]} {$y <= [$box yMax] / $guard_bin} {incr y} {
            dict lappend guard_bins "$layer $x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach guard $guards {
    odb::dbObstruction_destroy $guard
}
puts "metal: [dict size $touched] nets routed again, [llength $held] held"

# ----------------------------------------------------------------------------
# Checks against the start
# ----------------------------------------------------------------------------
# METAL_FAIL_INJECT=cell exists for the failure runs only, as no input moves a cell
if {[info exists ::env(METAL_FAIL_INJECT)] && $::env(METAL_FAIL_INJECT) eq "cell"} {
    set site [[lindex [$block getRows] 0] getSite]
    foreach inst [$block getInsts] {
        if {[is_fill $inst] || [$inst isBlock]} continue
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [$site getWidth]}] $y
        puts "metal: injected a move of [$inst getName] by a site"
        break
    }
}

set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { lappend changed_cells "$name added"; continue }
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] ne $master} { lappend changed_cells "$name resized" }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend changed_cells "$name moved" }
}
if {[llength [$block getInsts]] != [dict size $before]} { lappend changed_cells "[expr {[dict size $before] - [llength [$block getInsts]]}] cells removed" }
if {[llength $changed_cells]} { error "metal: cells changed: [lrange $changed_cells 0 4]" }

set changed {}
dict for {name text} [net_wires] {
    if {[dict exists $touched $name]} continue
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $text} { lappend changed $name }
}
if {[llength $changed]} { error "metal: [llength $changed] held nets changed their wires, such as [lrange $changed 0 4]" }
puts "metal: [dict size $before] cells kept, fill included; the wires of [expr {[dict size $start_wires] - [dict size $touched]}] held nets are unchanged"

# A switching net of the fix must keep the clock root's rule spacing,
# which the router keeps only by default beside a held wire. Tie nets
# that lost a pin never switch, and are listed apart.
proc segments {net} {
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    if {[$net getWire] eq "NULL"} { return {} }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $found
}
array set ndr_bins {}
set bin [expr {5 * $dbu}]
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
    set spacing {}
    foreach layer_rule [$rule getLayerRules] {
        dict set spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
    }
    foreach segment [segments $net] {
        lassign $segment layer x0 y0 x1 y1
        if {![dict exists $spacing $layer]} continue
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                lappend ndr_bins($layer,$bx,$by) [list [$net getName] [dict get $spacing $layer] $x0 $y0 $x1 $y1]
            }
        }
    }
}
proc near_roots {names} {
    global block bin ndr_bins dbu
    set found {}
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getNonDefaultRule] ne "NULL"} continue
        foreach segment [segments $net] {
            lassign $segment layer x0 y0 x1 y1
            for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin + 1} {incr bx} {
                for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin + 1} {incr by} {
                    if {![info exists ndr_bins($layer,$bx,$by)]} continue
                    foreach entry $ndr_bins($layer,$bx,$by) {
                        lassign $entry clock spacing cx0 cy0 cx1 cy1
                        set dx [expr {max(0, max($cx0 - $x1, $x0 - $cx1))}]
                        set dy [expr {max(0, max($cy0 - $y1, $y0 - $cy1))}]
                        if {hypot($dx, $dy) < $spacing} {
                            dict set found "$name $clock $layer" [expr {hypot($dx, $dy) / $dbu}]
                        }
                    }
                }
            }
        }
    }
    return $found
}
proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set switching {}
set quiet {}
dict for {name net} $touched {
    if {[is_tie_net $net]} { lappend quiet $name } else { lappend switching $name }
}
# The failure target counts the tie nets as switching too
if {[info exists ::env(METAL_CHECK_TIES)] && $::env(METAL_CHECK_TIES)} {
    foreach net [$block getNets] {
        if {[string match spare_g*_lo [$net getName]]} { lappend switching [$net getName] }
    }
    set switching [lsort -unique $switching]
}
set breaches [near_roots $switching]
set listing [open $build/reports/metal_near_clock.txt w]
dict for {key distance} $breaches { puts $listing [format "switching %s %.3f um" $key $distance] }
dict for {key distance} [near_roots $quiet] { puts $listing [format "tie %s %.3f um" $key $distance] }
close $listing
puts "metal: [llength $switching] switching nets and [llength $quiet] tie nets routed again;\
    [dict size $breaches] switching wires inside a clock root's rule spacing"

# A marker of the routing pass counts against the blockages when one of
# its sources is an obstruction and its box meets a blockage on its layer.
# Any other marker fails the stage, as the final check's do.
proc meets_guard {layer x0 y0 x1 y1} {
    global guard_bins guard_bin
    for {set x [expr {$x0 / $guard_bin - 1}]} {$x <= $x1 / $guard_bin + 1} {incr x} {
        for {set y [expr {$y0 / $guard_bin - 1}]} {$y <= $y1 / $guard_bin + 1} {incr y} {
            if {![dict exists $guard_bins "$layer $x $y"]} continue
            foreach rect [dict get $guard_bins "$layer $x $y"] {
                lassign $rect gx0 gy0 gx1 gy1
                if {$x0 <= $gx1 && $x1 >= $gx0 && $y0 <= $gy1 && $y1 >= $gy0} { return 1 }
            }
        }
    }
    return 0
}
set in [open $build/reports/metal_drc.rpt]
set report [read $in]
close $in
set markers 0
set against_guards 0
set other_markers {}
set sources ""
foreach line [split $report "\n"] {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> kind]} {
        incr markers
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
        lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
        if {[string match *obstruction* $sources] && [meets_guard $layer $x0 $y0 $x1 $y1]} {
            incr against_guards
        } else {
            lappend other_markers "$kind on $layer at [format %.3f [expr {double($x0) / $dbu}]] [format %.3f [expr {double($y0) / $dbu}]] ($sources)"
        }
    }
}
if {$markers != $against_guards + [llength $other_markers]} {
    error "metal: read $markers markers in metal_drc.rpt but [expr {$against_guards + [llength $other_markers]}] marker boxes"
}
puts "metal: routing pass left $markers router markers, $against_guards of them against the blockages beside clock\
    root wires, which are removed, and [llength $other_markers] others"
set failures {}
if {[dict size $breaches]} { lappend failures "[dict size $breaches] switching wires inside a clock root's rule spacing, such as [lindex [dict keys $breaches] 0]" }
if {[llength $other_markers]} { lappend failures "[llength $other_markers] router markers not against the blockages, such as [lindex $other_markers 0]" }
if {[llength $failures]} { error "metal: [join $failures {, }]" }

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
set groups [lsort -unique [lmap inst [dict values $taken] { lindex [regexp -inline {^spare_g\d+} [$inst getName]] 0 }]]
eco_final [list "metal: [llength $metal_gates] gates and [llength $metal_registers] registers on spares of [llength $groups] groups, [llength $metal_rewires] inputs rewired" \
    "cells added 0, removed 0, resized 0, moved 0" \
    "nets routed again: [dict size $touched], [llength $quiet] of them tie nets" \
    "router markers of the routing pass: $markers, all against the temporary blockages"]
