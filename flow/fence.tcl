# ============================================================================
# fence.tcl  Exclusive regions that hold a cluster of logic near its pins
# ============================================================================

# Members of a fence: the instances whose names match a seed pattern, the
# buffers on the given ports' nets, and then every standard cell, not a
# register, whose outputs drive members alone: the logic that only the
# cluster reads.
proc fence_members {block seed_patterns port_patterns} {
    set members {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $seed_patterns {
            if {[string match $pattern $name]} {
                dict set members $name $inst
                break
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set matched 0
        foreach pattern $port_patterns {
            if {[string match $pattern $port]} { set matched 1; break }
        }
        if {!$matched} continue
        set ::fence_ports($port) 1
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] eq "CORE" && ![$master isSequential] && [llength [$master getMTerms]] <= 4} {
                dict set members [$inst getName] $inst
            }
        }
    }
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $members $name]} continue
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$master isSequential]} continue
            set loads 0
            set inside 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]]} { set inside 0; break }
                foreach load [$net getITerms] {
                    if {$load eq $iterm} continue
                    incr loads
                    if {![dict exists $members [[$load getInst] getName]]} { set inside 0; break }
                }
                if {!$inside} break
            }
            if {$inside && $loads} {
                dict set members $name $inst
                set grown 1
            }
        }
    }
    dict values $members
}

# An exclusive region over a box in um, with the members as its group.
# Other cells are kept out of it, and its members in it.
proc create_fence {block name box members} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $members {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set box_area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
    puts [format "Fence %s: %d cells, %.1f um2 in %.1f um2 (%.0f%%)" $name [llength $members] $area $box_area \
              [expr {100.0 * $area / $box_area}]]
    return [list $area $box_area]
}

# Cells that repairs and the clock tree add join no group, and the placer
# would legalize them outside the fence. A cell outside every group whose
# signal nets reach members of one fence alone, and no port but the
# fence's own, joins that fence.
proc adopt_into_fences {} {
    set block [ord::get_db_block]
    set groups {}
    foreach group [$block getGroups] {
        if {[$group getRegion] ne "NULL"} { lappend groups $group }
    }
    if {![llength $groups]} return
    set adopted 0
    set grown 1
    while {$grown} {
        set grown 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL"} continue
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || [$master isSequential]} continue
            set home ""
            set ok 1
            set nets 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                incr nets
                foreach other [$net getITerms] {
                    if {$other eq $iterm} continue
                    set group [[$other getInst] getGroup]
                    if {$group eq "NULL" || ($home ne "" && $group ne $home)} { set ok 0; break }
                    set home $group
                }
                if {!$ok} break
                foreach bterm [$net getBTerms] {
                    if {![info exists ::fence_ports([$bterm getName])]} { set ok 0; break }
                }
                if {!$ok} break
            }
            if {$ok && $nets && $home ne ""} {
                $home addInst $inst
                incr adopted
                set grown 1
            }
        }
    }
    puts "Fences: $adopted new cells joined"
}
