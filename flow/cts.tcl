# ============================================================================
# cts.tcl  Clock tree, timing repair at both corners, legalization
# ============================================================================

source flow/corners.tcl

set sdc constraints/$level.func.sdc
load_stage_at_corners 3_place $CORNERS $sdc
free_test_ports
if {![info exists CLOCK_TRUNK]} { set CLOCK_TRUNK 0 }
set clock_layers [expr {$CLOCK_TRUNK ? $CLOCK_TRUNK_LAYERS : "$MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER"}]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $clock_layers
set_dont_use $DONT_USE
file mkdir $build/reports
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers, so their clock pins are taken off while it runs.
set sram_pins  {}
set sram_roots {}
foreach inst [$block getInsts] {
    if {![string match $SRAM_MASTER [[$inst getMaster] getName]]} continue
    foreach name $SRAM_CLOCK_PINS {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        dict lappend sram_pins $inst $iterm
        dict set sram_roots $inst [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "SRAMs taken off the tree: [dict size $sram_pins]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree buffers below each clock gate and balances the gated branches
# against the free ones. The gates may move but stay single ICGx1 cells, as
# the repairs' cell list bars every ICG. Held in place, they cost 10 ps of
# insertion and 5 ps of skew.
proc clock_gates {} {
    global CLOCK_GATE_CELL
    lsort [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        if {![string match $CLOCK_GATE_CELL [get_property $cell ref_name]]} {
            error "clock gate [get_full_name $cell] is a [get_property $cell ref_name]"
        }
        get_full_name $cell
    }]
}
set gates [clock_gates]
puts "Clock gates: [llength $gates]"

# A level with CLOCK_TRUNK set builds its own trunk and taps, and the tree
# builder only the trees below them (clock_trunk.tcl)
estimate_parasitics -placement
if {$CLOCK_TRUNK} {
    source flow/clock_trunk.tcl
} else {
    clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS {*}[step_options CTS_OPTIONS]
}
report_cts -out_file $build/reports/cts.txt

# Routed and extracted, the tree came out 8 ps faster than estimated here,
# and below the window: a delay cell ahead of its root lifts every sink.
foreach cell $CLOCK_ROOT_DELAY {
    insert_buffer -net [get_nets -of_objects [get_ports clk]] -buffer_cell $cell \
        -buffer_name clock_root_delay -net_name clock_root_delay
}

# ----------------------------------------------------------------------------
# SRAM clock pins joined to the register tree
# ----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own beside it, fed from a net of
# the register tree under its own clock net. A pin takes 25 fF: on a leaf
# net the SRAM was clocked 40 to 80 ps after the registers, and with both
# pins on one net the router joined them along the SRAM's edge, against its
# supply stripes. Leaves behind a clock gate are never taken.
proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

proc buffered_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}

# Leaf nets under a root net, nearest first by their closest register
proc nearest_leaf_nets {x y root count} {
    set distances {}
    foreach net [buffered_nets $root] {
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {![$master isSequential] || [$master isBlock] || ![$pin isClocked]} continue
            lassign [location $pin] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {![dict exists $distances $net] || $distance < [dict get $distances $net]} {
                dict set distances $net $distance
            }
        }
    }
    if {![dict size $distances]} { error "no register clock pin under [$root getName]" }
    set sorted [lsort -integer -index 1 [lmap {net distance} $distances { list $net $distance }]]
    lmap entry [lrange $sorted 0 [expr {$count - 1}]] { lindex $entry 0 }
}

# Net feeding a leaf net's driver
proc feeding_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [$input getNet] }
        }
    }
    error "leaf net [$net getName] has no buffer driving it"
}

# Latest slow-corner arrival at a list of pins, in ps
proc latest_arrival {pins} {
    set latest {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
        if {[regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late] && ($latest eq "" || $late > $latest)} {
            set latest $late
        }
    }
    return $latest
}

# Centres of the M5 strap pairs that cross a row at height y, away from
# the macros' halos and end caps, in DBU
proc strap_pairs {y} {
    global block
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {2 * $dbu}]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
    set columns {}
    foreach name {VDD VSS} {
        set xs {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] >= [$box getDY]} continue
                if {$y < [$box yMin] || $y > [$box yMax]} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set clear 1
                foreach macro $macros {
                    if {$x >= [$macro xMin] - $margin && $x <= [$macro xMax] + $margin
                        && $y >= [$macro yMin] - $margin && $y <= [$macro yMax] + $margin} {
                        set clear 0
                        break
                    }
                }
                if {$clear} { lappend xs $x }
            }
        }
        dict set columns $name [lsort -integer -unique $xs]
    }
    set pairs {}
    foreach x [dict get $columns VDD] {
        foreach other [dict get $columns VSS] {
            if {abs($other - $x) < $dbu} { lappend pairs [expr {($x + $other) / 2}] }
        }
    }
    return $pairs
}

# Release 2.0 puts each SRAM clock buffer on the nearest pair of M5 straps.
# Left at the pin, it stood at the end of a row beside the macro, where
# its rails reach a strap only through about 3 um of M1 and M2, and was the
# partition's worst drop.
if {![info exists SRAM_BUFFER_AT_STRAPS]} { set SRAM_BUFFER_AT_STRAPS 0 }

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_buffers {}
foreach {inst root} $sram_roots {
    foreach iterm [dict get $sram_pins $inst] {
        lassign [location $iterm] x y
        set pairs [expr {$SRAM_BUFFER_AT_STRAPS ? [strap_pairs $y] : {}}]
        if {[llength $pairs]} {
            set nearest [lindex $pairs 0]
            foreach pair $pairs {
                if {abs($pair - $x) < abs($nearest - $x)} { set nearest $pair }
            }
            puts [format "%s/%s buffer moved %.2f um to the straps" [$inst getName] [[$iterm getMTerm] getName] \
                      [expr {double($nearest - $x) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
            set x $nearest
        }
        set leaves [nearest_leaf_nets $x $y [$block findNet $root] $SRAM_FEED_CANDIDATES]
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set stem [$inst getName]_[[$iterm getMTerm] getName]
        $iterm connect [lindex $leaves 0]
        set buffer [insert_buffer -buffer_cell $SRAM_CLOCK_BUFFER -load_pins [list $name] \
                        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                        -buffer_name ${stem}_buffer -net_name $stem]
        # Every net above the nearest leaves is a candidate feed
        set candidates {}
        foreach leaf $leaves {
            set net $leaf
            while {![catch {feeding_net $net} net] && [$net getName] ne $root} {
                if {$net ni $candidates} { lappend candidates $net }
            }
        }
        dict set sram_buffers $name [list [$block findInst [get_full_name $buffer]] $candidates]
    }
}

# Each buffer then takes the candidate whose arrival comes nearest the
# registers' mean, as the depth of the tree varies from place to place.
set ::clock_tree_built 1
read_sdc $sdc
free_test_ports
estimate_parasitics -placement
set register_mean [lindex [clock_insertion slow] 1]
dict for {name entry} $sram_buffers {
    lassign $entry buffer candidates
    set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set best {}
    set best_error {}
    foreach net $candidates {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set arrival [latest_arrival [list $name]]
        puts [format "  %s from %s: %.1f ps" $name [$net getName] $arrival]
        set error [expr {abs($arrival - $register_mean)}]
        # Delay buffers can lift an early feed but nothing can hasten a
        # late one, so where a late limit is set a feed past it ranks last
        if {[llength $SRAM_LATE_LIMIT] && $arrival > $register_mean + $SRAM_LATE_LIMIT} {
            set error [expr {$error + 1000.0}]
        }
        if {$best_error eq "" || $error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    $input disconnect
    $input connect $best
    puts [format "%s clocked from %s through %s, %.1f ps from the registers' mean" \
              $name [$best getName] $SRAM_CLOCK_BUFFER [expr {fmod($best_error, 1000.0)}]]
}

# An SRAM beside the clock's entry can find no feed late enough, as every
# net above its nearest leaves is shallow there (one came 75 ps early).
# Such a pin gets delay buffers ahead of its own buffer until it reaches
# the band around the registers' mean.
set delay_buffers 0
dict for {name entry} $sram_buffers {
    lassign $entry buffer candidates
    set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set stem [string map {/ _} $name]
    for {set step 0} {$step < $SRAM_DELAY_LIMIT} {incr step} {
        set arrival [latest_arrival [list $name]]
        if {$register_mean - $arrival <= $SRAM_CLOCK_BAND} break
        lassign [location $input] x y
        insert_buffer -buffer_cell $SRAM_DELAY_BUFFER -load_pins [list [$buffer getName]/[[$input getMTerm] getName]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${stem}_delay$step -net_name ${stem}_delay$step
        estimate_parasitics -placement
        incr delay_buffers
    }
    puts [format "%s at %.1f ps after %d delay buffers, registers' mean %.1f ps" \
              $name [latest_arrival [list $name]] $step $register_mean]
}
puts "SRAM clock delay buffers: $delay_buffers"

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# The port budgets now count from the registers' mean clock arrival
read_sdc $sdc
free_test_ports
estimate_parasitics -placement

proc clock_report {file} {
    global CORNERS
    set out [open $file w]
    foreach corner $CORNERS {
        set line [clock_summary $corner]
        puts $out $line
        puts $line
    }
    foreach corner $CORNERS {
        puts $out [with_output_to_variable text [list report_clock_skew -corner $corner -digits 1]]
    }
    close $out
}
clock_report $build/reports/cts_clock_before_repair.txt
report_checks -corner fast -path_delay min -group_path_count 5 > $build/reports/cts_hold_before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair at both corners
# ----------------------------------------------------------------------------
repair_design {*}[step_options REPAIR_DESIGN_OPTIONS]
repair_timing -setup -setup_margin $SETUP_MARGIN {*}[step_options REPAIR_TIMING_OPTIONS]
# A level may give the setup slack above a margin back for power, by
# smaller cells on the paths that have it (RECOVER_POWER_MARGIN, in ps)
if {[info exists RECOVER_POWER_MARGIN] && [llength $RECOVER_POWER_MARGIN]} {
    repair_timing -recover_power 100 -setup_margin $RECOVER_POWER_MARGIN
}
if {![info exists CTS_HOLD_REPAIR] || $CTS_HOLD_REPAIR} {
    repair_timing -hold -hold_margin $HOLD_MARGIN {*}[step_options REPAIR_TIMING_OPTIONS]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
adopt_into_fences
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

if {[clock_gates] ne $gates} {
    error "clock gates changed during the tree or repair"
}

foreach corner $CORNERS {
    report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/cts_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/cts_hold_$corner.txt
}
stage_summary 4_cts

# The window is judged on the extracted tree at the finishing stage, since
# the estimate here runs ahead of the routed tree. Here the figures are
# recorded, and a tree far outside the window stops the flow.
lassign [clock_insertion slow] least mean most
set insertion_line [format "clock insertion at the slow corner %.1f to %.1f ps, window %s +/- %s ps" \
                        $least $most $CLOCK_INSERTION $CLOCK_INSERTION_BAND]
puts $insertion_line
if {$CLOCK_WINDOW_ENFORCED && (abs($least - $CLOCK_INSERTION) > 2 * $CLOCK_INSERTION_BAND || abs($most - $CLOCK_INSERTION) > 2 * $CLOCK_INSERTION_BAND)} {
    error "$insertion_line: more than twice the band away"
}
save_stage 4_cts
