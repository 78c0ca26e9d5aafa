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
# As many columns and rows as fit with whole pads on the die. The columns
# are centred, and the rows start at the south edge, over the strip, whose
# SRAMs and crossbars draw the densest current: centred, they left the
# cells under the SRAMs 18 um from the nearest row and 2% below the
# supply. A strap is centred under each column (M9) and each row (M8).
set die      [$block getDieArea]
set columns  [expr {int(floor(([microns [$die dx]] - $BUMP_PAD) / $BUMP_PITCH)) + 1}]
set rows     [expr {int(floor(([microns [$die dy]] - $BUMP_PAD) / $BUMP_PITCH)) + 1}]
set first_x  [expr {([microns [$die dx]] - ($columns - 1) * $BUMP_PITCH) / 2}]
set first_y  [expr {$BUMP_FIRST_ROW}]
set offset_x [expr {$first_x - $core_left - $TOP_STRAP_WIDTH / 2}]
set offset_y [expr {$first_y - $core_bottom - $TOP_STRAP_WIDTH / 2}]

# ----------------------------------------------------------------------------
# Standard cells and straps over the whole die
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 {*}$M5_STRAP
add_pdn_stripe -grid core -layer M6 {*}$M6_STRAP
add_pdn_stripe -grid core -layer M7 {*}$M7_STRAP

# M8 and M9 carry no signal, so they take as many straps as the rules
# allow to spread the bumps' current. With one pair of 1.6 um straps a bump
# column and two a row, stopping at the outer bumps, the drop reached 6.4%
# of VDD at the east SRAMs against 1.9%. The straps now run to the die's
# edges, VDD and VSS by turns, under 1 um wide, which the rules space by
# 0.5 um rather than 1 um. M7 keeps its straps: at twice the density,
# global routing detoured a clock leaf by 300 ps.
foreach {layer straps offset} [list M8 $M8_STRAPS_PER_BUMP $offset_y M9 $M9_STRAPS_PER_BUMP $offset_x] {
    set pitch   [expr {$BUMP_PITCH / $straps}]
    set spacing [expr {floor(($pitch / 2 - $TOP_STRAP_WIDTH) * 1000 - 1) / 1000}]
    add_pdn_stripe -grid core -layer $layer -width $TOP_STRAP_WIDTH -spacing $spacing \
        -pitch $pitch -offset [expr {fmod($offset, $pitch)}] -extend_to_boundary
}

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
# Release 2.0 keeps the core grid's M5 straps up to SRAM_GRID_HALO below
# each SRAM, where the instance's own halo cut them 1.08 um short. Cut
# there, the straps under the south SRAMs reached none of the two rail
# pairs next to the halo, which were fed only from the straps beyond each
# pair of SRAMs, and the top's VSS drop peaked at 2.39% between them.
if {[llength $SRAM_GRID_HALO]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY} \
        -halo $SRAM_GRID_HALO
} else {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -orient {R0 MY}
}
add_pdn_stripe -grid sram -layer M5 {*}$SRAM_M5_STRAP
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Bumps for sign-off
# ----------------------------------------------------------------------------
# Each bump's centre and net, VDD and VSS in a checkerboard. The feed points
# are put on the bump's own M9 strap by scripts/bump_sources.py, which reads
# the straps from the final layout.
set out [open $build/bumps.tsv w]
puts $out "net\tx_um\ty_um\tpad_um"
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
        puts $out [format "%s\t%.3f\t%.3f\t%.3f" $net [expr {$first_x + $i * $BUMP_PITCH}] [expr {$first_y + $j * $BUMP_PITCH}] $BUMP_PAD]
    }
}
close $out
puts "Power grid: $columns x $rows bumps, listed in $build/bumps.tsv"
