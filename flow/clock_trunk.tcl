# ============================================================================
# clock_trunk.tcl  Top clock trunk, taps and the trees below them
# ============================================================================

set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm [get_full_name [get_ports $CLOCK_NAME]]]
set clock_net  [$clock_port getNet]

proc microns {value} { expr {double($value) / $::dbu} }

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc buffer_pins {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]}  { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    list $input $output
}

# A new buffer centred on x y (dbu) that takes the loads off their net
proc buffer_loads {name cell x y loads} {
    global block
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    set net  [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    lassign [buffer_pins $inst] input output
    $input connect [[lindex $loads 0] getNet]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $output connect $net
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Strip and partition clock pins
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set partitions {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $BLOCKS} { lappend partitions $iterm }
}
set partitions [lsort -command {apply {{a b} {
    expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
}}} $partitions]
set strip_top [tcl::mathfunc::min {*}[lmap iterm $partitions { [[$iterm getInst] getBBox] yMin }]]
set halo [tcl::mathfunc::max {*}[lmap iterm $partitions {
    set box [[$iterm getInst] getHalo]
    expr {$box eq "NULL" ? 0 : [$box yMin]}
}]]
set trunk_y [expr {$strip_top - $halo - round($CLOCK_TRUNK_DEPTH * $dbu)}]
puts [format "Clock trunk at y %.3f um, strip top %.3f um, %d partition clock pins" \
          [microns $trunk_y] [microns $strip_top] [llength $partitions]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Register and clock gate clock pins under the strip's top split into
# columns by x, those above it (the west zone) into bands by y, each with
# an equal share of the pins
set strip_sinks {}
set west_sinks  {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} continue
    lassign [center $inst] x y
    if {$y < $strip_top} {
        lappend strip_sinks [list $iterm $x $y]
    } else {
        lappend west_sinks [list $iterm $x $y]
    }
}

proc split_sinks {sinks index count} {
    set sorted [lsort -integer -index $index $sinks]
    set groups {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $sorted] / $count}]
        set last  [expr {($part + 1) * [llength $sorted] / $count - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
}

set regions {}
foreach kind {strip west} sinks [list $strip_sinks $west_sinks] index {1 2} count [list $CLOCK_STRIP_REGIONS $CLOCK_WEST_REGIONS] {
    if {![llength $sinks]} continue
    set part 0
    foreach group [split_sinks $sinks $index $count] {
        dict set regions $kind$part $group
        incr part
    }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# A strip region's tap stands on the trunk above its centroid, a west band's
# at its centroid, and a partition's right under its clock pin. With the
# strip's taps at their centroids, the router joined them and the next
# stage through the strip, some 30 um below the trunk, and the east
# partition's pin came 75 ps later than estimated.
set taps {}
dict for {name group} $regions {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group]))}]
    if {[string match strip* $name]} { set y $trunk_y }
    set tap [buffer_loads clock_tap_$name $CLOCK_TAP_BUFFER $x $y [lmap sink $group { lindex $sink 0 }]]
    dict set taps $tap region
    puts [format "Region %-7s %5d clock pins, tap at %.1f %.1f um" $name [llength $group] [microns $x] [microns $y]]
}
foreach iterm $partitions {
    lassign [$iterm getAvgXY] - x
    set name [[$iterm getInst] getName]
    set tap [buffer_loads clock_tap_$name $CLOCK_TAP_BUFFER $x $trunk_y [list $iterm]]
    dict set taps $tap partition
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# A chain of equal stages east from the core's west edge. Each stage drives
# the taps east of it and the next stage.
set west  [$core xMin]
set east  [$core xMax]
set stages [expr {int(ceil(double($east - $west) / ($CLOCK_TRUNK_SPAN * $dbu)))}]
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
    set x [expr {$west + $stage * ($east - $west) / $stages}]
    if {$stage == 0} {
        set loads [$clock_net getITerms]
    } else {
        set loads {}
        foreach iterm [[[lindex [buffer_pins [lindex $trunk end]] 1] getNet] getITerms] {
            if {[$iterm isInputSignal] && [lindex [center [$iterm getInst]] 0] >= $x} { lappend loads $iterm }
        }
    }
    set x [expr {max($x, $west + [[[ord::get_db] findMaster $CLOCK_TRUNK_BUFFER] getWidth])}]
    lappend trunk [buffer_loads clock_trunk_$stage $CLOCK_TRUNK_BUFFER $x $trunk_y $loads]
    puts [format "Trunk stage %d at %.1f um, %d loads" $stage [microns $x] [llength $loads]]
}

# Spaced wires on the trunk and into every tap
create_ndr -name clock_trunk {*}$CLOCK_TRUNK_RULE
set trunk_nets [list $clock_net]
foreach inst [concat $trunk [dict keys $taps]] {
    lassign [buffer_pins $inst] input output
    if {[$input getNet] ni $trunk_nets} { lappend trunk_nets [$input getNet] }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# ----------------------------------------------------------------------------
# Trees below the taps
# ----------------------------------------------------------------------------
# The trees behind the clock gates go first, so that the trees below the
# taps are balanced on the time through each gate and its own tree. Every
# gated net is listed, as the tree builder leaves an unlisted one as it is.
set gated_nets {}
foreach name [clock_gates] {
    lappend gated_nets [[lindex [buffer_pins [$block findInst $name]] 1] getNet]
}
foreach clock [all_clocks] {
    if {[get_name $clock] eq $CLOCK_NAME} continue
    foreach source [get_property $clock sources] {
        lappend gated_nets [[$block findBTerm [get_full_name $source]] getNet]
    }
}
clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS \
    -clk_nets [lmap net $gated_nets { $net getName }] {*}[step_options CTS_OPTIONS]

set tap_nets {}
foreach tap [dict keys $taps] {
    if {[dict get $taps $tap] eq "region"} { lappend tap_nets [[lindex [buffer_pins $tap] 1] getNet] }
}
clock_tree_synthesis -root_buf $CLOCK_ROOT_BUFFER -buf_list $CLOCK_BUFFERS \
    -clk_nets [lmap net $tap_nets { $net getName }] {*}[step_options CTS_OPTIONS]

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $sdc
free_test_ports
estimate_parasitics -placement

# Clock gates show up among the registers and are passed through instead
set register_pins {}
foreach pin [all_registers -clock [get_clocks $CLOCK_NAME] -edge_triggered -clock_pins] {
    if {[string match $CLOCK_GATE_CELL [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set register_pins [get_full_name $pin] 1
}

# Register clock pins below a net, through buffers and clock gates
proc registers_below {net} {
    global register_pins CLOCK_GATE_CELL
    set found {}
    set nets [list [get_nets $net]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [get_pins -of_objects [lindex $nets $index] -filter "direction == input"] {
            if {[dict exists $register_pins [get_full_name $pin]]} {
                lappend found $pin
                continue
            }
            set cell [get_property [get_cells -of_objects $pin] ref_name]
            if {![string match BUF* $cell] && ![string match $CLOCK_GATE_CELL $cell]} continue
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne ""} { lappend nets $next }
            }
        }
    }
    return $found
}

proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $late
}

# Each tap's figure: its registers' mean, or its partition's clock pin plus
# the partition's own tree
proc tap_arrival {tap} {
    global taps CLOCK_BLOCK_LATENCY
    set output [lindex [buffer_pins $tap] 1]
    if {[dict get $taps $tap] eq "partition"} {
        foreach iterm [[$output getNet] getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} continue
            set arrival [late_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
            return [list [expr {$arrival + $CLOCK_BLOCK_LATENCY}] $arrival $arrival]
        }
    }
    set arrivals [lmap pin [registers_below [[$output getNet] getName]] { late_arrival $pin }]
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
         [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc report_taps {} {
    global taps
    set figures {}
    foreach tap [dict keys $taps] {
        set figure [tap_arrival $tap]
        dict set figures $tap $figure
        puts [format "  %-32s %-9s %6.1f ps, sinks %6.1f to %6.1f ps" [$tap getName] [dict get $taps $tap] {*}$figure]
    }
    return $figures
}

# The latest tap of the first round sets the target. Early taps get delay
# cells ahead of them, placed at the tap, and a tap that overshoots gives
# cells back, until every tap is within the band of the target.
proc remove_delay {tap} {
    global delays
    set input [lindex [buffer_pins $tap] 0]
    set net [$input getNet]
    set delay [[$net getFirstOutput] getInst]
    if {$delay ni $delays} { return 0 }
    set upstream [[lindex [buffer_pins $delay] 0] getNet]
    $input disconnect
    $input connect $upstream
    set delays [lsearch -all -inline -not -exact $delays $delay]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    return 1
}

set delays {}
set delay_count {}
set target {}
for {set round 0} {$round < $CLOCK_TAP_ROUNDS} {incr round} {
    puts "Tap arrivals, round $round"
    set figures [report_taps]
    if {$target eq ""} {
        set target [tcl::mathfunc::max {*}[lmap {tap figure} $figures { lindex $figure 0 }]]
        puts [format "Tap target %.1f ps" $target]
    }
    set changed 0
    dict for {tap figure} $figures {
        set early [expr {$target - [lindex $figure 0]}]
        if {$early > $CLOCK_TAP_BAND} {
            lassign [center $tap] x y
            set stem [regsub {_buffer$} [$tap getName] {}]
            for {set step 0} {$step < max(1, int($early / $CLOCK_TAP_DELAY_STEP))} {incr step} {
                dict incr delay_count $stem
                set name ${stem}_delay[dict get $delay_count $stem]
                lappend delays [buffer_loads $name $CLOCK_TAP_DELAY_CELL $x $y [list [lindex [buffer_pins $tap] 0]]]
                incr changed
            }
        } elseif {-$early > $CLOCK_TAP_BAND} {
            for {set step 0} {$step < max(1, int(-$early / $CLOCK_TAP_DELAY_STEP))} {incr step} {
                incr changed [remove_delay $tap]
            }
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
puts "Tap delay cells: [llength $delays]"
detailed_placement
estimate_parasitics -placement
puts "Tap arrivals after balance"
report_taps

# Repairs leave the hand-placed cells as they are
foreach inst [concat $trunk [dict keys $taps] $delays] {
    set_dont_touch [get_cells [$inst getName]]
}
