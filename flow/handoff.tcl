# ============================================================================
# handoff.tcl  Final netlists and sign-off constraints for the hand-off
# ============================================================================

source flow/corners.tcl

set out $::env(HANDOFF_DIR)
set handoff_mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : ""}]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Physical cells are those whose masters have no signal pin: fill, taps and
# decaps, which sign-off's own export leaves out the same way. The logical
# netlist leaves them and the supplies out; the physical one keeps every
# cell and writes the supply connections.
proc physical_masters {} {
    set physical [dict create]
    set logical  [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name   [$master getName]
        if {[dict exists $logical $name]} continue
        if {![dict exists $physical $name]} {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {$signals} {
                dict set logical $name 1
                continue
            }
        }
        dict incr physical $name
    }
    return $physical
}

# Instances in a written netlist of each of the given masters
proc instances_written {file names} {
    set count [dict create]
    foreach name $names { dict set count $name 0 }
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(\S+)\s} $line -> word] && [dict exists $count $word]} { dict incr count $word }
    }
    close $in
    return $count
}

proc write_netlists {} {
    global build level out
    read_db $build/6_final.odb
    set physical [physical_masters]
    if {![dict size $physical]} { error "no fill, tap or decap cell found in $build/6_final.odb" }
    set cells [tcl::mathop::+ {*}[dict values $physical]]
    puts "physical cells: $cells of [dict size $physical] masters"

    write_verilog -remove_cells [dict keys $physical] $out/$level.v
    write_verilog -include_pwr_gnd $out/$level.pg.v

    # Neither netlist may miss or keep what it should not
    dict for {name count} [instances_written $out/$level.v [dict keys $physical]] {
        if {$count} { error "$out/$level.v still holds $count instances of $name" }
    }
    set kept [tcl::mathop::+ {*}[dict values [instances_written $out/$level.pg.v [dict keys $physical]]]]
    if {$kept != $cells} { error "$out/$level.pg.v holds $kept of the $cells physical cells" }
    set supplies [lmap net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        $net getName
    }]
    if {![llength $supplies]} { error "no supply net found in $build/6_final.odb" }
    foreach file [list $out/$level.v $out/$level.pg.v] wanted {0 1} {
        set in [open $file]
        set text [read $in]
        close $in
        foreach supply $supplies {
            if {[regexp "\\m$supply\\M" $text] != $wanted} {
                error "$file [expr {$wanted ? {lacks} : {names}}] the supply $supply"
            }
        }
    }
    puts "wrote $out/$level.v without the $cells physical cells and $out/$level.pg.v with them and the supplies [join $supplies {, }]"
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# As sign-off times them: the final database at sign-off's corners (SS, TT
# and FF are the flow's slow, typical and fast) with the extracted wires,
# then the mode's constraints with the tree built, so that every clock is
# propagated and the port budgets count from the registers' mean clock
# arrival. The driving cells stay in, as sign-off reads them.
proc write_constraints {mode} {
    global build level out VIEW_CORNERS
    read_corner_libraries $VIEW_CORNERS
    read_db $build/6_final.odb
    foreach corner $VIEW_CORNERS {
        read_spef -corner $corner $build/6_final_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/$level.$mode.sdc

    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
            error "clock [get_name $clock] of mode $mode is not propagated"
        }
    }
    write_sdc $out/$level.$mode.sdc

    # Sign-off takes one corner a session and so a reference register for each;
    # with every corner loaded there is one. Its clock arrival against each
    # corner's mean is logged.
    foreach clock [all_clocks] {
        if {[get_property $clock is_virtual]} continue
        set name  [get_name $clock]
        set words [at_mean_arrival $name]
        if {[llength $words] < 4} continue
        set pin [lindex $words 3]
        set line "$mode clock $name: reference pin [get_full_name $pin]"
        foreach corner $VIEW_CORNERS {
            set mean [mean_clock_arrival $name $corner]
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                append line [format ", %s %+.2f ps off the mean of %.1f ps" $corner [expr {($early + $late) / 2 - $mean}] $mean]
            }
        }
        puts $line
    }
}

if {$handoff_mode eq ""} {
    write_netlists
} else {
    write_constraints $handoff_mode
}
