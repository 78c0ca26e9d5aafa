# ============================================================================
# spare_place.tcl  Spare cell groups placed with the function cells
# ============================================================================

source flow/spares.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} { error "spares: [$inst getName] is already in the layout" }
}

# ----------------------------------------------------------------------------
# Function cells
# ----------------------------------------------------------------------------
proc is_physical {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

set pitch [expr {round($SPARE_PITCH * $dbu)}]
set reach [expr {$pitch / 2}]
array set bins {}
set function_cells 0
foreach inst [$block getInsts] {
    if {[is_physical $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend bins([expr {$x / $pitch}],[expr {$y / $pitch}]) [list $x $y]
    incr function_cells
}

proc logic_near {x y} {
    global bins pitch reach
    for {set bx [expr {($x - $reach) / $pitch}]} {$bx <= ($x + $reach) / $pitch} {incr bx} {
        for {set by [expr {($y - $reach) / $pitch}]} {$by <= ($y + $reach) / $pitch} {incr by} {
            if {![info exists bins($bx,$by)]} continue
            foreach centre $bins($bx,$by) {
                lassign $centre cx cy
                if {abs($cx - $x) + abs($cy - $y) <= $reach} { return 1 }
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------
# The staggered lattice of the spare stage (spare_eco.tcl): every place of
# the core lies within half a pitch of a point, and a point with no function
# cell within half a pitch gets no group
set core [$block getCoreArea]
set core_width   [expr {[$core xMax] - [$core xMin]}]
set core_height  [expr {[$core yMax] - [$core yMin]}]
set row_count    [expr {int(ceil(2.0 * $core_height / $pitch)) + 1}]
set column_count [expr {int(ceil(double($core_width) / $pitch)) + 1}]
set step_y [expr {double($core_height) / ($row_count - 1)}]
set step_x [expr {double($core_width) / ($column_count - 1)}]
set points {}
for {set row 0} {$row < $row_count} {incr row} {
    set y [expr {round([$core yMin] + $row * $step_y)}]
    set shift  [expr {$row % 2 ? 0.5 : 0.0}]
    set across [expr {$row % 2 ? $column_count - 1 : $column_count}]
    for {set column 0} {$column < $across} {incr column} {
        set x [expr {round([$core xMin] + ($column + $shift) * $step_x)}]
        if {[logic_near $x $y]} { lappend points [list $x $y] }
    }
}
puts [format "spares: lattice of %d rows %.2f um apart and columns %.2f um apart, %d points with logic near" \
    $row_count [expr {$step_y / $dbu}] [expr {$step_x / $dbu}] [llength $points]]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A group's cells start side by side on the two rows nearest its point and
# the legalizer makes room for them among the function cells. Every input
# is on the group's tie net and every output is left open.
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    lappend rows [list $row_y [$row getOrient]]
}
set rows [lsort -integer -index 0 -unique $rows]
set row_ys [lmap row $rows { lindex $row 0 }]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]

proc region_group {x y} {
    global block
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return ""
}

set group_cells {}
foreach entry $SPARE_GROUP {
    lassign $entry kind master count
    if {[$db findMaster $master] eq "NULL"} { error "spares: no cell $master" }
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend group_cells [list [expr {$count > 1 ? "${kind}_$copy" : $kind}] $master]
    }
}

set spares {}
set anchors {}
set joined 0
set group 0
foreach point $points {
    lassign $point x y
    set prefix [format spare_g%03d $group]
    dict set anchors $prefix $point
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    set index [lsearch -sorted -integer -bisect $row_ys [expr {$y - $site_height}]]
    set index [expr {max(0, min($index, [llength $rows] - 2))}]
    set widths {0 0}
    set placed {}
    foreach cell $group_cells {
        lassign $cell name master_name
        set master [$db findMaster $master_name]
        set lane [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
        lassign [lindex $rows [expr {$index + $lane}]] row_y orient
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        $inst setOrient $orient
        lappend placed [list $inst $lane $row_y [lindex $widths $lane]]
        lset widths $lane [expr {[lindex $widths $lane] + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT" || [string match TIELO* $master_name]} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        lappend spares $inst
    }
    $tie_net setDoNotTouch 1
    foreach entry $placed {
        lassign $entry inst lane row_y offset
        set left [expr {$x - [lindex $widths $lane] / 2 + $offset}]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
    }
    set region_group [region_group $x $y]
    if {$region_group ne "" && $region_group ne "NULL"} {
        foreach entry $placed { $region_group addInst [lindex $entry 0] }
        incr joined
    }
    incr group
}
puts [format "spares: %d groups, %d cells over %d function cells, %d groups in a region" \
    [llength $points] [llength $spares] $function_cells $joined]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# A group must stay near its point, or a stretch of logic loses its
# spares; the spare report judges the reach of every kind
set farthest 0
set farthest_name ""
foreach inst $spares {
    regexp {^(spare_g\d+)_} [$inst getName] -> prefix
    lassign [dict get $anchors $prefix] x y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [$inst getName]
    }
}
puts [format "spares: legalized, the farthest cell %s is %.2f um from its point" $farthest_name [expr {$farthest / double($dbu)}]]
if {$farthest > $pitch} {
    error [format "spares: %s is %.2f um from its lattice point, over the pitch" $farthest_name [expr {$farthest / double($dbu)}]]
}
