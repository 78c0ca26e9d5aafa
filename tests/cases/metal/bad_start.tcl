# ============================================================================
# bad_start.tcl  Start databases the metal-only stage must refuse
# ============================================================================

set build $::env(BUILD_DIR)
read_db $build/6_start.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Nets the stage holds
# ----------------------------------------------------------------------------
# Routed signal nets without a rule that the patch does not name. The
# stage's blockages will stand beside the wires of nets with a rule, so a
# fault is kept a micron clear of those.
set in [open $build/patch.tcl]
set patch [read $in]
close $in
set held {}
set ruled {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ruled $net
    } elseif {[string first [$net getName] $patch] < 0 && [llength [$net getITerms]] >= 2} {
        lappend held $net
    }
}

proc segments {net layer} {
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
        lappend found [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return $found
}

set ruled_boxes {}
foreach net $ruled {
    foreach segment [segments $net M3] {
        lassign $segment layer x0 y0 x1 y1
        lappend ruled_boxes [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
    }
}

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The fault named by BAD_START is written back into the start in place
set done ""
switch $::env(BAD_START) {
    open_net {
        set net [lindex $held 0]
        odb::dbWire_destroy [$net getWire]
        set done "net [$net getName] left without wires"
    }
    wire_blockage {
        foreach net $held {
            foreach segment [segments $net M3] {
                lassign $segment layer x0 y0 x1 y1
                set near 0
                foreach box $ruled_boxes {
                    lassign $box bx0 by0 bx1 by1
                    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} { set near 1; break }
                }
                if {$near} continue
                odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                set done [format "blockage over the M3 wire of %s at %.3f %.3f um" [$net getName] \
                    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
                break
            }
            if {$done ne ""} break
        }
    }
    strap_blockage {
        foreach swire [[$block findNet VDD] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] $y [$box xMax] [expr {$y + $dbu / 2}]
                set done [format "blockage across the M5 strap of VDD at %.3f %.3f um" \
                    [expr {double([$box xMin]) / $dbu}] [expr {double($y) / $dbu}]]
                break
            }
            if {$done ne ""} break
        }
    }
    default { error "bad start: no fault $::env(BAD_START)" }
}
if {$done eq ""} { error "bad start: found no place for $::env(BAD_START)" }
puts "bad start: $done"
write_db $build/6_start.odb
