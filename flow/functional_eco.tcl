# ============================================================================
# functional_eco.tcl  Functional patch on a released routed database
# ============================================================================

source flow/corners.tcl
source flow/eco_common.tcl

set ::clock_tree_built 1
load_stage_at_corners 6_start $CORNERS [eco_sdc]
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

set start_pins [net_pins]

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
eco_final [list "patch: [dict size $added] cells, [llength $registers] registers; $added_cells cells added with repair" \
    "nets routed again: [llength [lsort -unique $rerouted]]"]
