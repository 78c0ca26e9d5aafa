# ============================================================================
# spare_eco.tcl  Spare cell groups on a released routed database
# ============================================================================

source flow/corners.tcl
source flow/eco_common.tcl
source flow/spares.tcl

set ::clock_tree_built 1
load_stage_at_corners 6_start $CORNERS [eco_sdc]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
file mkdir $build/reports
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Start snapshot
# ----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_pins [net_pins]

proc is_spare {inst} {
    string match spare_g* [$inst getName]
}

foreach inst [$block getInsts] {
    if {[is_spare $inst]} { error "spares: [$inst getName] is already in the layout" }
}

# ----------------------------------------------------------------------------
# Function cells
# ----------------------------------------------------------------------------
# Standard cells other than fill, decap and taps, by centre, in bins of
# the lattice's pitch
set pitch [expr {round($SPARE_PITCH * $dbu)}]
set reach [expr {$pitch / 2}]
array set bins {}
set function_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill $inst] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend bins([expr {$x / $pitch}],[expr {$y / $pitch}]) [list $x $y]
    incr function_cells
}

proc logic_near {x y} {
    global bins pitch reach
    set count 0
    for {set bx [expr {($x - $reach) / $pitch}]} {$bx <= ($x + $reach) / $pitch} {incr bx} {
        for {set by [expr {($y - $reach) / $pitch}]} {$by <= ($y + $reach) / $pitch} {incr by} {
            if {![info exists bins($bx,$by)]} continue
            foreach centre $bins($bx,$by) {
                lassign $centre cx cy
                if {abs($cx - $x) + abs($cy - $y) <= $reach} { incr count }
            }
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Free runs of sites
# ----------------------------------------------------------------------------
# Sites held by fill and decap cells, merged into runs along each row
set rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y [list [$row getOrient] [[$row getSite] getWidth] $row_x]
}
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]

array set spans {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
}
array set runs {}
foreach row_y [array names spans] {
    set merged {}
    foreach span [lsort -integer -index 0 $spans($row_y)] {
        lassign $span x0 x1
        if {[llength $merged] && [lindex $merged end 1] == $x0} {
            lset merged end 1 $x1
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    set runs($row_y) $merged
}
unset spans

# A spare's own shapes decide which wires keep it off a site: fill has no
# pins, so the router ran wires over it, and a wire or via on a layer
# where the spare has a pin or an obstruction would short it. The layers
# of each kind come from its master; a clearance of two sites on each
# side keeps end-of-line rules. M2 is judged track by track further on,
# since the flop's M2 shapes leave some of its tracks free.
proc master_layers {master} {
    set layers {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend layers [$layer getName] }
    }
    lsort -unique $layers
}
set classes {}
foreach entry $SPARE_GROUP {
    set master [$db findMaster [lindex $entry 1]]
    if {$master eq "NULL"} { error "spares: no cell [lindex $entry 1]" }
    set class [lsearch -all -inline -not -exact [master_layers $master] M2]
    dict set class_of [$master getName] $class
    lappend classes $class
}
set classes [lsort -unique $classes]
set clear_layers [lsort -unique [concat {*}$classes]]

set clearance [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_bottom [tcl::mathfunc::min {*}[dict keys $rows]]
array set blocked {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {$layer ni $clear_layers} continue
            for {set row_y [expr {$row_bottom + ([$shape yMin] - $row_bottom) / $site_height * $site_height}]} \
                {$row_y < [$shape yMax]} {incr row_y $site_height} {
                if {$row_y + $site_height <= [$shape yMin]} continue
                lappend blocked($layer,$row_y) [list [expr {[$shape xMin] - $clearance}] [expr {[$shape xMax] + $clearance}]]
            }
        }
    }
}

# No run may straddle a region's edge: a row that a region covers in part
# loses the region's width, and a row that it covers in full is split at
# its sides. A spare then lies wholly inside a region or wholly outside.
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
        foreach row_y [array names runs] {
            if {$row_y + $site_height <= [$box yMin] || $row_y >= [$box yMax]} continue
            if {$row_y >= [$box yMin] && $row_y + $site_height <= [$box yMax]} {
                lappend blocked(region,$row_y) [list [$box xMin] [$box xMin]] [list [$box xMax] [$box xMax]]
            } else {
                lappend blocked(region,$row_y) [list [$box xMin] [$box xMax]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pin access from above
# ----------------------------------------------------------------------------
# A spare's pins are on M1 and are reached by a via up to an M2 track. A
# place whose pins have no free M2 track above them, within a via's reach,
# is not taken, since the router could not join the tie net there or a
# later fix reach the pin. Supply rails and straps count as taken. The
# track must be free for three sites each side of the pin, which leaves
# the via's landing its end-of-line spacing to a held wire.
set access_layer M2
set slide_limit  64
set access_reach [expr {3 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set tracks {}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq $access_layer} { set tracks [lsort -integer -unique [$grid getGridY]] }
}
if {![llength $tracks]} { error "spares: no $access_layer tracks" }
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

array set track_spans {}
proc take_track_span {y0 y1 x0 x1} {
    global tracks track_pitch track_spans
    set first [lsearch -sorted -integer -bisect $tracks [expr {$y0 - $track_pitch / 2}]]
    for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
        set track [lindex $tracks $index]
        if {$track >= $y1 + $track_pitch / 2} break
        if {$track <= $y0 - $track_pitch / 2} continue
        lappend track_spans($track) [list $x0 $x1]
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    if {$via eq "NULL"} continue
                    if {$access_layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
                } elseif {[[$sbox getTechLayer] getName] ne $access_layer} continue
                take_track_span [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]
            }
        }
        continue
    }
    if {[$net getWire] eq "NULL"} continue
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {$access_layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} continue
        } elseif {[[$shape getTechLayer] getName] ne $access_layer} continue
        take_track_span [$shape yMin] [$shape yMax] [$shape xMin] [$shape xMax]
    }
}
# Each track's taken spans, merged, as sorted starts and ends
array set track_starts {}
array set track_ends {}
foreach track [array names track_spans] {
    set starts {}
    set ends {}
    foreach span [lsort -integer -index 0 $track_spans($track)] {
        lassign $span x0 x1
        if {[llength $ends] && $x0 <= [lindex $ends end]} {
            lset ends end [expr {max([lindex $ends end], $x1)}]
        } else {
            lappend starts $x0
            lappend ends $x1
        }
    }
    set track_starts($track) $starts
    set track_ends($track) $ends
}
unset track_spans

proc track_free {track x0 x1} {
    global track_starts track_ends
    if {![info exists track_starts($track)]} { return 1 }
    set index [lsearch -sorted -integer -bisect $track_starts($track) $x1]
    if {$index < 0} { return 1 }
    expr {[lindex $track_ends($track) $index] <= $x0}
}

# Signal pins of a master on M1, as x and y spans from its origin
proc master_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M1"} continue
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] $boxes]
    }
    return $pins
}
foreach entry $SPARE_GROUP {
    set master [$db findMaster [lindex $entry 1]]
    dict set pins_of [$master getName] [master_pins $master]
    dict set height_of [$master getName] [$master getHeight]
}

# Shapes of a master on the access layer, pins and obstructions
proc master_access_shapes {master} {
    global access_layer
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq $access_layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $access_layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
foreach entry $SPARE_GROUP {
    set master [$db findMaster [lindex $entry 1]]
    dict set access_shapes_of [$master getName] [master_access_shapes $master]
}
set shape_clearance [[[lindex [$block getRows] 0] getSite] getWidth]

# No held wire or via on the access layer meets one of the master's own
# shapes there, on the tracks that the shape covers, with one site of
# clearance along the track for the end-to-end spacing
proc shapes_clear {master row_y orient left} {
    global access_shapes_of height_of tracks shape_clearance
    set clearance $shape_clearance
    set height [dict get $height_of $master]
    foreach box [dict get $access_shapes_of $master] {
        lassign $box x0 y0 x1 y1
        if {$orient eq "MX"} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        set first [lsearch -sorted -integer -bisect $tracks [expr {$row_y + $y0}]]
        for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
            set track [lindex $tracks $index]
            if {$track > $row_y + $y1} break
            if {$track < $row_y + $y0} continue
            if {![track_free $track [expr {$left + $x0 - $clearance}] [expr {$left + $x1 + $clearance}]]} { return 0 }
        }
    }
    return 1
}

# Every pin of a master placed at left in a row has a free track over it
proc pins_reachable {master row_y orient left} {
    global pins_of height_of tracks access_reach
    set height [dict get $height_of $master]
    foreach pin [dict get $pins_of $master] {
        lassign $pin name boxes
        set reached 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$orient eq "MX"} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            set centre [expr {$left + ($x0 + $x1) / 2}]
            set first [lsearch -sorted -integer -bisect $tracks [expr {$row_y + $y0}]]
            for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
                set track [lindex $tracks $index]
                if {$track > $row_y + $y1} break
                if {$track < $row_y + $y0} continue
                if {[track_free $track [expr {$centre - $access_reach}] [expr {$centre + $access_reach}]]} {
                    set reached 1
                    break
                }
            }
            if {$reached} break
        }
        if {!$reached} { return 0 }
    }
    return 1
}

# Runs without the given spans
proc cut_runs {runs spans} {
    set free {}
    set spans [lsort -integer -index 0 $spans]
    foreach run $runs {
        lassign $run x0 x1
        foreach span $spans {
            lassign $span b0 b1
            if {$b1 <= $x0 || $b0 >= $x1} continue
            if {$b0 > $x0} { lappend free [list $x0 $b0] }
            set x0 [expr {max($x0, $b1)}]
            if {$x0 >= $x1} break
        }
        if {$x0 < $x1} { lappend free [list $x0 $x1] }
    }
    return $free
}

# Free runs of each class of spares, by the layers that the class keeps clear
array set class_runs {}
foreach class $classes {
    set area 0.0
    foreach row_y [array names runs] {
        set spans {}
        foreach layer [concat region $class] {
            if {[info exists blocked($layer,$row_y)]} { lappend spans {*}$blocked($layer,$row_y) }
        }
        set class_runs($class,$row_y) [cut_runs $runs($row_y) $spans]
        foreach run $class_runs($class,$row_y) {
            set area [expr {$area + double([lindex $run 1] - [lindex $run 0]) * $site_height / $dbu / $dbu}]
        }
    }
    puts [format "spares: %.1f um2 of free sites clear of wires on %s" $area [join $class /]]
}
unset blocked
set run_rows [lsort -integer [array names runs]]

# The place nearest to a point for a cell of the given width: row, x and
# Manhattan cost. Rows are searched outwards from the point until their
# distance alone exceeds the best cost.
proc nearest_site {x y master width orients class} {
    global class_runs run_rows rows site_height
    set best {}
    set best_cost {}
    set centre_y [expr {$y - $site_height / 2}]
    set start [lsearch -sorted -integer -bisect $run_rows $centre_y]
    set below $start
    set above [expr {$start + 1}]
    while {$below >= 0 || $above < [llength $run_rows]} {
        set candidates {}
        if {$below >= 0} { lappend candidates [lindex $run_rows $below] }
        if {$above < [llength $run_rows]} { lappend candidates [lindex $run_rows $above] }
        set nearest_dy {}
        foreach row_y $candidates {
            set dy [expr {abs($row_y - $centre_y)}]
            if {$nearest_dy eq "" || $dy < $nearest_dy} { set nearest_dy $dy }
        }
        if {$best_cost ne "" && $nearest_dy >= $best_cost} break
        foreach row_y $candidates {
            lassign [dict get $rows $row_y] orient site_width row_x
            if {[llength $orients] && $orient ni $orients} continue
            set dy [expr {abs($row_y - $centre_y)}]
            foreach run $class_runs($class,$row_y) {
                lassign $run x0 x1
                if {$x1 - $x0 >= $width} {
                    set left [expr {$x - $width / 2}]
                    set left [expr {max($x0, min($left, $x1 - $width))}]
                    set left [expr {$row_x + (($left - $row_x) / $site_width) * $site_width}]
                    if {$left < $x0} { incr left $site_width }
                    # From the place nearest the point outwards along the run,
                    # at most a slide_limit of sites each way
                    set offsets {0}
                    for {set step 1} {$step <= min(($x1 - $x0) / $site_width, $::slide_limit)} {incr step} {
                        lappend offsets [expr {$step * $site_width}] [expr {-$step * $site_width}]
                    }
                    foreach offset $offsets {
                        set place [expr {$left + $offset}]
                        if {$place < $x0 || $place + $width > $x1} continue
                        set cost [expr {abs($place + $width / 2 - $x) + $dy}]
                        if {$best_cost ne "" && $cost >= $best_cost} continue
                        if {![pins_reachable $master $row_y $orient $place]} continue
                        if {![shapes_clear $master $row_y $orient $place]} continue
                        set best_cost $cost
                        set best [list $row_y $place]
                    }
                }
            }
        }
        incr below -1
        incr above
    }
    return $best
}

# Takes a cell's sites out of the runs of every class
proc take_sites {row_y left width} {
    global class_runs classes
    foreach class $classes {
        set class_runs($class,$row_y) [cut_runs $class_runs($class,$row_y) [list [list $left [expr {$left + $width}]]]]
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Staggered lattice over the core, edges included: rows at most half a
# pitch apart, points on every other row at most a pitch apart, and the
# rows between them on the midpoints. Every place of the core then lies
# within half a pitch of a point. A point with no function cell within
# half a pitch gets no group.
set core [$block getCoreArea]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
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

# A group keeps together: its anchor is the place nearest to the lattice
# point, within a quarter pitch, where a window of the given half-width and
# rows holds clear runs for the group's width. Where none is that near, the
# anchor stays on the point and the cells spread over the nearest runs, so
# that no stretch of logic is left far from every spare.
proc window_free {x y} {
    global class_runs window_class row_bottom site_height window_half window_rows smallest_run
    set free 0
    set row_y [expr {$y - $site_height / 2}]
    set base [expr {$row_y - ($row_y - $row_bottom) % $site_height}]
    for {set offset [expr {-$window_rows}]} {$offset <= $window_rows} {incr offset} {
        set current [expr {$base + $offset * $site_height}]
        if {![info exists class_runs($window_class,$current)]} continue
        foreach run $class_runs($window_class,$current) {
            lassign $run x0 x1
            if {$x0 >= $x + $window_half} break
            if {$x1 <= $x - $window_half || $x1 - $x0 < $smallest_run} continue
            incr free [expr {min($x1, $x + $window_half) - max($x0, $x - $window_half)}]
        }
    }
    return $free
}
proc group_anchor {x y needed} {
    global dbu pitch
    set step [expr {round($dbu * 0.5)}]
    for {set radius 0} {$radius <= $pitch / 4} {incr radius $step} {
        for {set dx [expr {-$radius}]} {$dx <= $radius} {incr dx $step} {
            set rest [expr {$radius - abs($dx)}]
            foreach dy [lsort -unique [list [expr {-$rest}] $rest]] {
                if {[window_free [expr {$x + $dx}] [expr {$y + $dy}]] >= $needed} {
                    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
    return [list $x $y]
}

# Widest cells first, so that they take the sites nearest the point
set group_cells {}
foreach entry $SPARE_GROUP {
    lassign $entry kind master count
    set width [[$db findMaster $master] getWidth]
    for {set copy 0} {$copy < $count} {incr copy} {
        set name [expr {$count > 1 ? "${kind}_$copy" : $kind}]
        lappend group_cells [list $name $master $width]
    }
}
set group_cells [lsort -integer -decreasing -index 2 $group_cells]
set group_width 0
foreach cell $group_cells { incr group_width [lindex $cell 2] }
set window_half [expr {round($SPARE_WINDOW_HALF_WIDTH * $dbu)}]
set window_class [lindex [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $classes] 0]
set window_rows $SPARE_WINDOW_ROWS
set smallest_run [tcl::mathfunc::min {*}[lmap cell $group_cells { lindex $cell 2 }]]

proc region_group {inst} {
    global regions
    set box [$inst getBBox]
    foreach entry $regions {
        lassign $entry x0 y0 x1 y1 region
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            return [lindex [$region getGroups] 0]
        }
    }
    return ""
}

set spares {}
set tie_nets {}
set joined 0
set group 0
# A spare of a group at the free place nearest its anchor, with every
# input on the group's tie net and every output open
proc place_spare {prefix name master width x y} {
    global block db rows class_of SPARE_ROW_ORIENT joined
    set orients [expr {[dict exists $SPARE_ROW_ORIENT $master] ? [dict get $SPARE_ROW_ORIENT $master] : {}}]
    set place [nearest_site $x $y $master $width $orients [dict get $class_of $master]]
    if {$place eq ""} { error "spares: no free sites left for ${prefix}_$name" }
    lassign $place row_y left
    take_sites $row_y $left $width
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    $inst setOrient [lindex [dict get $rows $row_y] 0]
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    set tie_net [$block findNet ${prefix}_lo]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT" || [string match TIELO* $master]} {
            $iterm connect $tie_net
        }
    }
    $inst setDoNotTouch 1
    set region_group [region_group $inst]
    if {$region_group ne "" && $region_group ne "NULL"} {
        $region_group addInst $inst
        incr joined
    }
    return $inst
}

set anchor_moves {}
set anchors {}
foreach point $points {
    lassign $point point_x point_y
    lassign [group_anchor $point_x $point_y $group_width] x y
    lappend anchor_moves [expr {abs($x - $point_x) + abs($y - $point_y)}]
    set prefix [format spare_g%03d $group]
    dict set anchors $prefix [list $x $y]
    lappend tie_nets [[odb::dbNet_create $block ${prefix}_lo] getName]
    foreach cell $group_cells {
        lassign $cell name master width
        lappend spares [place_spare $prefix $name $master $width $x $y]
    }
    incr group
}
puts [format "spares: %d groups, %d cells over %d function cells, %d in a region; anchors moved up to %.2f um" \
    [llength $points] [llength $spares] $function_cells $joined [expr {[tcl::mathfunc::max 0 {*}$anchor_moves] / double($dbu)}]]

# Each tie net has exactly one driver, the group's tie cell
foreach name $tie_nets {
    set net [$block findNet $name]
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers != 1} { error "spares: tie net $name has $drivers drivers" }
}

# ----------------------------------------------------------------------------
# Routing of the tie nets
# ----------------------------------------------------------------------------
# Held nets near a router marker stay held: only the tie nets are routed
# A spare that the router could not join without a marker is moved to its
# next free place, its sites left behind, and its group's tie net routed
# again, for at most SPARE_ROUTE_ROUNDS rounds
proc spares_at_markers {report} {
    global block dbu
    set in [open $report]
    set text [read $in]
    close $in
    set found {}
    foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        foreach inst [$block getInsts] {
            if {![string match spare_g* [$inst getName]]} continue
            set cell [$inst getBBox]
            if {[$cell xMin] <= [lindex $box 2] && [lindex $box 0] <= [$cell xMax] &&
                [$cell yMin] <= [lindex $box 3] && [lindex $box 1] <= [$cell yMax]} {
                dict set found [$inst getName] $inst
            }
        }
    }
    dict values $found
}

# Wires of every net but the tie nets, to show that no other net changed
proc wire_shapes {} {
    set block [ord::get_db_block]
    set signatures {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[string match spare_g*_lo [$net getName]]} continue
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
        dict set signatures [$net getName] $text
    }
    return $signatures
}
set start_wires [wire_shapes]

set rerouted {}
set previous $start_pins
set moved_spares 0
for {set round 1} {1} {incr round} {
    set placed_at {}
    foreach inst $spares {
        dict set placed_at [$inst getName] [$inst getLocation]
    }
    lappend rerouted {*}[eco_round spares_$round $previous 0 $SPARE_HOLD_NDR]
    foreach inst $spares {
        if {[$inst getLocation] ne [dict get $placed_at [$inst getName]]} {
            error "spares: legalization moved [$inst getName] from [dict get $placed_at [$inst getName]] to [$inst getLocation]"
        }
    }
    set stuck [spares_at_markers $build/reports/eco_spares_${round}_drc_1.rpt]
    if {![llength $stuck] || $round >= $SPARE_ROUTE_ROUNDS} break

    set previous [net_pins]
    foreach inst $stuck {
        set name [$inst getName]
        regexp {^(spare_g\d+)_(.*)$} $name -> prefix kind
        set master [[$inst getMaster] getName]
        set width [[$inst getMaster] getWidth]
        puts "spares: round $round: $name is moved from [$inst getLocation], where the router left a marker"
        $inst setDoNotTouch 0
        if {[$inst getGroup] ne "NULL"} { incr joined -1 }
        set spares [lsearch -all -inline -not -exact $spares $inst]
        odb::dbInst_destroy $inst
        lassign [dict get $anchors $prefix] x y
        lappend spares [place_spare $prefix $kind $master $width $x $y]
        incr moved_spares
    }
}

set moved 0
set removed 0
set resized 0
foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match FILLER* [lindex [dict get $before $name] 0]] && ![string match DECAP* [lindex [dict get $before $name] 0]]} { incr removed }
        continue
    }
    if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} { incr moved }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { incr resized }
}
foreach inst $spares {
    if {![$inst isDoNotTouch]} { error "spares: [$inst getName] lost its do-not-touch" }
}
if {$moved || $removed || $resized} { error "spares: start cells moved $moved, removed $removed, resized $resized" }
set other [lsearch -all -inline -not -glob $rerouted spare_g*_lo]
if {[llength $other]} { error "spares: nets other than the tie nets routed again: [lrange $other 0 4]" }
set changed {}
dict for {name text} [wire_shapes] {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $text} { lappend changed $name }
}
if {[llength $changed]} {
    error "spares: [llength $changed] nets other than the tie nets changed their wires, such as [lrange $changed 0 4]"
}
puts "spares: the wires of [dict size $start_wires] other nets are unchanged"

# The router keeps only the default spacing beside the held clock root.
# A tie net never switches, so one inside the root's rule spacing adds
# capacitance, which extraction counts, and no noise. The wires are listed.
proc segments {net} {
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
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
set too_near {}
foreach name $tie_nets {
    foreach segment [segments [$block findNet $name]] {
        lassign $segment layer x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin + 1} {incr bx} {
            for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin + 1} {incr by} {
                if {![info exists ndr_bins($layer,$bx,$by)]} continue
                foreach entry $ndr_bins($layer,$bx,$by) {
                    lassign $entry clock spacing cx0 cy0 cx1 cy1
                    set dx [expr {max(0, max($cx0 - $x1, $x0 - $cx1))}]
                    set dy [expr {max(0, max($cy0 - $y1, $y0 - $cy1))}]
                    if {hypot($dx, $dy) < $spacing} {
                        dict set too_near "$name $clock $layer" [expr {hypot($dx, $dy) / $dbu}]
                    }
                }
            }
        }
    }
}
set listing [open $build/reports/spare_tie_near_clock.txt w]
dict for {key distance} $too_near {
    puts $listing [format "%s %.3f um" $key $distance]
}
close $listing
puts "spares: [dict size $too_near] tie-net wires inside a clock rule's spacing, listed in reports/spare_tie_near_clock.txt"


# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
eco_final [list "spares: [llength $points] groups, [llength $spares] cells, $joined of them in a region, $moved_spares moved off a marker" \
    "nets routed again: [llength [lsort -unique $rerouted]]"]
