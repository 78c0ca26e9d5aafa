# ============================================================================
# finish.tcl  Fill, final database, extraction and final reports
# ============================================================================

source flow/corners.tcl

# Final timing reads the functional constraints as sign-off does, with the
# test ports under case analysis
set ::clock_tree_built 1
load_stage_at_corners 5_eco $CORNERS constraints/$level.func.sdc
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The hold buffer strips beside the SRAMs are partial blockages, which fill
# leaves empty. Their rows then break the n-well between the taps at a
# segment's ends and the cells inside it, so the strips go first.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

# Supply pins of every cell, fill included, on a supply net
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unpowered }
    }
}
if {$unpowered} { error "$unpowered supply pins left unconnected after fill" }

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Written before extraction, which drops the router's patches
save_stage 6_final
write_verilog $build/6_final.v

# The router's checker on the final layout, fill included
drt::check_drc -output_file $build/reports/final_drc.rpt
set in [open $build/reports/final_drc.rpt]
set drc_markers [regexp -all -line {^\s*violation type:} [read $in]]
close $in

# ----------------------------------------------------------------------------
# Extraction, one SPEF for each corner
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the corners' files differ only
# in name. Each is read for its own corner: read once for all, the fast
# corner's hold came out 6 ps off sign-off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $VIEW_CORNERS {
    write_spef $build/6_final_$corner.spef
}
foreach corner $CORNERS {
    read_spef -corner $corner $build/6_final_$corner.spef
}

# ----------------------------------------------------------------------------
# Final reports
# ----------------------------------------------------------------------------
foreach corner $CORNERS {
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded > $build/reports/final_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded > $build/reports/final_hold_$corner.txt
    report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical_$corner.txt
}
check_setup -verbose > $build/reports/final_check_setup.txt

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
stage_summary 6_final [list \
    "router DRC markers: $drc_markers" \
    [format "utilization without fill: %.1f%% of %.1f um2" [expr {100.0 * $used / $core_area}] $core_area]]

lassign [clock_insertion slow] least mean most
if {$CLOCK_WINDOW_ENFORCED && (abs($least - $CLOCK_INSERTION) > $CLOCK_INSERTION_BAND || abs($most - $CLOCK_INSERTION) > $CLOCK_INSERTION_BAND)} {
    error [format "clock insertion %.1f to %.1f ps leaves the window of %s ps within %s ps" \
               $least $most $CLOCK_INSERTION $CLOCK_INSERTION_BAND]
}
# Inputs that nothing reads are listed as unconstrained endpoints too; the
# sign-off configuration lists them with their reasons
# Spare flops, tied off on no clock, are the unclocked pins that a layout
# with spares may list, and only they
set gaps {}
set unclocked {}
set spare_pins 0
set in [open $build/reports/final_check_setup.txt]
foreach line [split [read $in] \n] {
    if {[regexp {^\s+spare_g\d+_flop/CLK$} $line]} {
        incr spare_pins
        continue
    } elseif {[regexp {There are (\d+) unclocked register/latch pins} $line -> count]} {
        set unclocked [list $count $line]
        continue
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"} continue
    } elseif {[regexp {unconstrained endpoints} $line] || [string trim $line] eq ""} {
        continue
    }
    lappend gaps $line
}
close $in
if {[llength $unclocked] && [lindex $unclocked 0] != $spare_pins} {
    lappend gaps [lindex $unclocked 1]
}
if {[llength $gaps]} {
    error "constraints leave gaps: [join [lrange $gaps 0 9] {; }]"
}
