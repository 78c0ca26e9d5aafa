# ============================================================================
# cidr_host.floorplan.tcl  Partition outline, SRAM places and keep-outs
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Sized from the synthesized cells and SRAMs at the starting utilization
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $SITE]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_width  [expr {sqrt($cell_area / $CORE_UTILIZATION / $CORE_ASPECT_RATIO)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width * $CORE_ASPECT_RATIO / $row_height) * $row_height}]
if {[llength $CORE_SIZE]} {
    lassign $CORE_SIZE core_width core_height
}

initialize_floorplan -site $SITE \
    -die_area  [list 0 0 [expr {$core_width + 2 * $CORE_MARGIN}] [expr {$core_height + 2 * $CORE_MARGIN}]] \
    -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Floorplan: cells and SRAMs %.0f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

set core_left   $CORE_MARGIN
set core_bottom $CORE_MARGIN
set core_right  [expr {$CORE_MARGIN + $core_width}]
set core_top    [expr {$CORE_MARGIN + $core_height}]

# Positions on the placement grid
proc snap_x {x} { expr {$::core_left   + floor(($x - $::core_left)   / $::site_width + 1e-6) * $::site_width} }
proc snap_y {y} { expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height} }

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Remap bank b holds tags with bits [8:7] = b, so banks 0 and 1 serve half 0
# and stand on the west edge, banks 2 and 3 on the east edge. Their pins,
# on the master's left edge, face the centre: MY on the west, R0 on the east.
set banks {}
set others {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {u_bank(\d)} [$inst getName] -> index]} {
        dict set banks $index $inst
    } else {
        lappend others $inst
    }
}
if {[dict size $banks] != 4 || [llength $others] != 1} {
    error "expected four remap banks and one free-tag FIFO, found [dict size $banks] and [llength $others]"
}
set fifo [lindex $others 0]

set sram_master [$fifo getMaster]
set sram_width  [expr {double([$sram_master getWidth])  / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

set top_row [snap_y [expr {$core_top - $BANK_NORTH_GAP - $sram_height}]]
set low_row [snap_y [expr {$top_row - $sram_height - 2 * $MACRO_HALO}]]
set west_x  $core_left
set east_x  [snap_x [expr {$core_right - $sram_width}]]

set sram_places {}
dict for {index inst} $banks {
    set y [expr {$index % 2 ? $low_row : $top_row}]
    if {$index < 2} {
        dict set sram_places $inst [list $west_x $y MY]
    } else {
        dict set sram_places $inst [list $east_x $y R0]
    }
}

# The free-tag FIFO serves both halves: centred, near the request inputs
set fifo_x [snap_x [expr {($core_left + $core_right - $sram_width) / 2}]]
dict set sram_places $fifo [list $fifo_x [snap_y [expr {$core_bottom + $FIFO_SOUTH_GAP}]] R0]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Room for hold buffers: HOLD_BUFFERS_PER_PIN buffers for each SRAM input in
# a strip along the pin edge, filled to at most HOLD_STRIP_DENSITY percent
set buffer_master [[ord::get_db] findMaster $HOLD_BUFFER_CELL]
set buffer_area   [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / $dbu / $dbu}]
set sram_inputs 0
foreach mterm [$sram_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk* [$mterm getName]]} {
        incr sram_inputs
    }
}
set strip_width [expr {$sram_inputs * $HOLD_BUFFERS_PER_PIN * $buffer_area / $sram_height / (1.0 - $HOLD_STRIP_DENSITY / 100.0)}]
set strip_width [expr {ceil($strip_width / $site_width) * $site_width}]
puts [format "Floorplan: %d SRAM inputs, hold buffer strip %.3f um at %d%%" $sram_inputs $strip_width $HOLD_STRIP_DENSITY]

# The strip starts past the end caps that the taps put at each cut row
set end_cap [expr {double([[[ord::get_db] findMaster $TAP_CELL] getWidth]) / $dbu}]
set inner   [expr {$MACRO_HALO + $end_cap}]

set halo [expr {round($MACRO_HALO * $dbu)}]
dict for {inst place} $sram_places {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo

    set box [$inst getBBox]
    set left  [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    set lower [expr {double([$box yMin]) / $dbu}]
    set upper [expr {double([$box yMax]) / $dbu}]
    if {$orientation eq "MY"} {
        set start [expr {[snap_x [expr {$right + $inner}]] + $site_width}]
        set strip [list $start $lower [expr {$start + $strip_width}] $upper]
    } else {
        set end   [snap_x [expr {$left - $inner}]]
        set strip [list [expr {$end - $strip_width}] $lower $end $upper]
    }
    create_blockage -region $strip -max_density $HOLD_STRIP_DENSITY
}
