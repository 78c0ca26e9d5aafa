# ============================================================================
# cidr.fence.tcl  AHB-Lite slave, TAP and BIST engine in the west zone
# ============================================================================
# The plan puts the AHB-Lite slave, the TAP and the BIST engine in the
# west zone, beside their pins. Left free, the placer spread the slave's
# registers as far as x = 130 um, under the partitions (run R1). An
# exclusive region at the west edge, right above the strip, holds them,
# their port buffers and the logic that only they read. R3's outline has
# none.

if {![llength $FENCE_SEEDS]} return

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set strip_top   [expr {$core_bottom + ceil($STRIP_HEIGHT / $row_height - 1e-6) * $row_height}]
lassign $FENCE_SPAN lower upper
set fence_box [list $core_left [expr {$strip_top + $lower}] [expr {$core_left + $FENCE_WIDTH}] [expr {$strip_top + $upper}]]
lassign [create_fence $block west_zone $fence_box [fence_members $block $FENCE_SEEDS $FENCE_PORTS]] area box_area
if {$area > $FENCE_MAX_FILL / 100.0 * $box_area} {
    error [format "the west zone's fence is %.0f%% full, over %d%%" [expr {100.0 * $area / $box_area}] $FENCE_MAX_FILL]
}
