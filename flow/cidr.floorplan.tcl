# ============================================================================
# cidr.floorplan.tcl  Top outline, partitions, buffer SRAMs and keep-outs
# ============================================================================

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $SITE]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} { expr {double($value) / $::dbu} }
proc up_to {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A west zone, then the four partitions in a row with channels between
# them, over the strip that holds the buffer SRAMs and both crossbars
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $BLOCKS} {
        regexp $BLOCK_INDEX [$inst getName] -> index
        dict set partitions $index $inst
    }
}
set partitions [lmap index [lsort -integer [dict keys $partitions]] { dict get $partitions $index }]
set block_master [[lindex $partitions 0] getMaster]
set block_width  [microns [$block_master getWidth]]
set block_height [microns [$block_master getHeight]]

# Each partition's x is a multiple of both the site width and the pin
# layer's pitch, so its M5 pins stand on the top's tracks; channels grow by
# less than that step.
proc gcd {a b} { while {$b} { lassign [list $b [expr {$a % $b}]] a b }; return $a }
set site_step   [$site getWidth]
set pin_step    [[[ord::get_db_tech] findLayer $PIN_LAYER] getPitch]
set grid        [microns [expr {$site_step * $pin_step / [gcd $site_step $pin_step]}]]
set first_block [up_to [expr {$CORE_MARGIN + $WEST_ZONE}] $grid]
set block_pitch [up_to [expr {$block_width + $CHANNEL}] $grid]

set strip_height [up_to $STRIP_HEIGHT $row_height]
set core_width   [up_to [expr {$first_block - $CORE_MARGIN + ([llength $partitions] - 1) * $block_pitch + $block_width}] $site_width]
set core_height  [up_to [expr {$strip_height + $block_height + $NORTH_BAND}] $row_height]
set die_width    [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height   [expr {$core_height + 2 * $CORE_MARGIN}]

initialize_floorplan -site $SITE \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $block_width $block_height]

set core_left   $CORE_MARGIN
set core_bottom $CORE_MARGIN
set core_right  [expr {$CORE_MARGIN + $core_width}]
set core_top    [expr {$CORE_MARGIN + $core_height}]
set strip_left  [expr {$core_left + $WEST_ZONE}]
set strip_top   [expr {$core_bottom + $strip_height}]

proc snap_x {x} { expr {$::core_left   + floor(($x - $::core_left)   / $::site_width + 1e-6) * $::site_width} }
proc snap_y {y} { expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height} }

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Below the north band, so that each host's pins sit right above it. The
# band holds the buffers between the host ports and the partitions' pins.
set halo [expr {round($BLOCK_HALO * $dbu)}]
set x $first_block
foreach inst $partitions {
    place_macro -macro_name [$inst getName] -location [list $x [snap_y [expr {$core_top - $NORTH_BAND - $block_height}]]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set x [expr {$x + $block_pitch}]
}

# Channels carry the top's power straps alone
set channels {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    set left  [microns [[$west getBBox] xMax]]
    set right [microns [[$east getBBox] xMin]]
    set lower [microns [[$west getBBox] yMin]]
    set upper [microns [[$west getBBox] yMax]]
    lappend channels [list $left $lower $right $upper]
    create_blockage -region [list $left [expr {$lower - $BLOCK_HALO}] $right [expr {$upper + $BLOCK_HALO}]]
}

# ----------------------------------------------------------------------------
# Buffer SRAMs
# ----------------------------------------------------------------------------
# Two upright clusters at the strip's ends, devices 0 and 1 west and 2 and 3
# east. Each device's lane 0 is mirrored (MY, pins east) and its lane 1 is
# not (R0, pins west), so both pin edges face the device's lane column.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $BLOCKS} {
        if {![regexp $DEVICE_SRAM [$inst getName] -> device lane]} { error "SRAM [$inst getName] belongs to no device lane" }
        dict set srams $device $lane $inst
    }
}
set devices [lsort -integer [dict keys $srams]]
set sram_master [[dict get $srams 0 0] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set pair_width  [expr {2 * $sram_width + $LANE_COLUMN}]
set pair_gap    [expr {2 * $MACRO_HALO + 2 * $site_width}]
set sram_y      [snap_y [expr {$core_bottom + $SRAM_SOUTH_GAP}]]

set half [expr {[llength $devices] / 2}]
set sram_places {}
set device_spans {}
foreach device $devices {
    if {$device < $half} {
        set left [expr {$strip_left + $device * ($pair_width + $pair_gap)}]
    } else {
        set left [expr {$core_right - ([llength $devices] - $device) * $pair_width - ([llength $devices] - 1 - $device) * $pair_gap}]
    }
    set left [snap_x $left]
    dict set sram_places [dict get $srams $device 0] [list $left $sram_y MY]
    dict set sram_places [dict get $srams $device 1] [list [snap_x [expr {$left + $sram_width + $LANE_COLUMN}]] $sram_y R0]
    dict set device_spans $device [list $left [expr {$left + $pair_width}]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# As in the partition: a halo, then a strip on the pin side held at a low
# density for about five hold buffers an SRAM input
set buffer_master [[ord::get_db] findMaster $HOLD_BUFFER_CELL]
set buffer_area   [expr {[microns [$buffer_master getWidth]] * [microns [$buffer_master getHeight]]}]
set sram_inputs 0
foreach mterm [$sram_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
        incr sram_inputs
    }
}
set strip_width [expr {$sram_inputs * $HOLD_BUFFERS_PER_PIN * $buffer_area / $sram_height / (1.0 - $HOLD_STRIP_DENSITY / 100.0)}]
set strip_width [expr {ceil($strip_width / $site_width) * $site_width}]
set end_cap     [microns [[[ord::get_db] findMaster $TAP_CELL] getWidth]]
set inner       [expr {$MACRO_HALO + $end_cap}]
puts [format "Floorplan: %d SRAM inputs, hold buffer strip %.3f um at %d%%" $sram_inputs $strip_width $HOLD_STRIP_DENSITY]

set halo [expr {round($MACRO_HALO * $dbu)}]
dict for {inst place} $sram_places {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo

    set box [$inst getBBox]
    set lower [microns [$box yMin]]
    set upper [microns [$box yMax]]
    if {$orientation eq "MY"} {
        set start [expr {[snap_x [expr {[microns [$box xMax]] + $inner}]] + $site_width}]
        set strip [list $start $lower [expr {$start + $strip_width}] $upper]
    } else {
        set end   [snap_x [expr {[microns [$box xMin]] - $inner}]]
        set strip [list [expr {$end - $strip_width}] $lower $end $upper]
    }
    create_blockage -region $strip -max_density $HOLD_STRIP_DENSITY
}
