# ============================================================================
# cidr.pdn.tcl  Top power grid from the bumps down to rails and blocks
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# As many columns and rows as fit with whole pads on the die, centred. A
# pair of straps, VDD first, is centred under each column (M9) and each
# row (M8).
set die      [$block getDieArea]
set columns  [expr {int(floor(([microns [$die dx]] - $BUMP_PAD) / $BUMP_PITCH)) + 1}]
set rows     [expr {int(floor(([microns [$die dy]] - $BUMP_PAD) / $BUMP_PITCH)) + 1}]
set first_x  [expr {([microns [$die dx]] - ($columns - 1) * $BUMP_PITCH) / 2}]
set first_y  [expr {([microns [$die dy]] - ($rows - 1) * $BUMP_PITCH) / 2}]
set pair     [expr {2 * $TOP_STRAP_WIDTH + $TOP_STRAP_SPACING}]
set offset_x [expr {$first_x - $core_left - $pair / 2}]
set offset_y [expr {$first_y - $core_bottom - $pair / 2}]
set strap_shift [expr {($TOP_STRAP_WIDTH + $TOP_STRAP_SPACING) / 2}]

# ----------------------------------------------------------------------------
# Standard cells and straps over the whole die
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 {*}$M5_STRAP
add_pdn_stripe -grid core -layer M6 {*}$M6_STRAP
add_pdn_stripe -grid core -layer M7 {*}$M7_STRAP
add_pdn_stripe -grid core -layer M8 -width $TOP_STRAP_WIDTH -spacing $TOP_STRAP_SPACING \
    -pitch [expr {$BUMP_PITCH / 2}] -offset [expr {fmod($offset_y, $BUMP_PITCH / 2)}]
add_pdn_stripe -grid core -layer M9 -width $TOP_STRAP_WIDTH -spacing $TOP_STRAP_SPACING \
    -pitch $BUMP_PITCH -offset $offset_x

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $M8_M9_CUT_PITCH

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The top's M7 straps drop onto each partition's M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $BLOCKS
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $M6_M7_CUT_PITCH

# ----------------------------------------------------------------------------
# Buffer SRAMs
# ----------------------------------------------------------------------------
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY}
add_pdn_stripe -grid sram -layer M5 {*}$SRAM_M5_STRAP
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Feed points for sign-off
# ----------------------------------------------------------------------------
# Points on each bump's own M9 strap, every 2 um across its pad
set out [open $build/bumps.tsv w]
puts $out "net\tlayer\tx_um\ty_um"
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        set x [expr {$first_x + $i * $BUMP_PITCH + ($net eq "VDD" ? -$strap_shift : $strap_shift)}]
        set y0 [expr {$first_y + $j * $BUMP_PITCH}]
        for {set dy [expr {-$BUMP_PAD / 2}]} {$dy <= $BUMP_PAD / 2} {set dy [expr {$dy + 2.0}]} {
            puts $out [format "%s\tM9\t%.3f\t%.3f" $net $x [expr {$y0 + $dy}]]
        }
    }
}
close $out
puts "Power grid: $columns x $rows bumps, feed points in $build/bumps.tsv"
