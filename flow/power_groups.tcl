# ============================================================================
# power_groups.tcl  Power of every cell on the sign-off's workload
# ============================================================================

# Reads the layout, parasitics, Liberty views and activity that a sign-off
# run left in its folder, so that the figures add up to its power_mw, and
# writes each cell's power with the part that its clock pin takes
set signoff_dir $::env(SIGNOFF_DIR)
set out_file    $::env(POWER_GROUPS_OUT)
set lib_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach required [list $signoff_dir/layout/final.odb $signoff_dir/parasitics/TT.spef \
                      $signoff_dir/activity/activity.tcl $signoff_dir/power/ports.sdc] {
    if {![file exists $required]} { error "power groups: $required is missing" }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The sign-off run keeps its own copies of the register libraries and the
# views of the macros
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib.gz] 0]
    }
    set copies [glob -nocomplain $signoff_dir/liberty/**/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_*.lib \
                    $signoff_dir/liberty/*/*/*/*/*/*/*/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_*.lib]
    if {[llength $copies]} {
        read_liberty [lindex $copies 0]
    } else {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_*.lib] 0]
    }
}
set macros [lsort [glob -nocomplain $signoff_dir/power/macro*.lib]]
if {![llength $macros]} { error "power groups: no macro views in $signoff_dir/power" }
foreach lib $macros { read_liberty $lib }

read_db $signoff_dir/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff_dir/parasitics/TT.spef] 1]
read_spef $signoff_dir/parasitics/TT.spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

# ----------------------------------------------------------------------------
# Every cell on the workload
# ----------------------------------------------------------------------------
set power {}
set registers {}
foreach inst [sta::network_leaf_instances] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set name [string map {\\ {}} [get_full_name $inst]]
    dict set power $name [list [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [get_property $inst ref_name]]} {
        lappend registers $inst
    }
}
puts "power groups: [dict size $power] cells, [llength $registers] registers"

# ----------------------------------------------------------------------------
# Registers with their clock alone
# ----------------------------------------------------------------------------
# Every other pin of a register is held still, so that what it draws then
# is its clock pin's share
set still {}
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq "CLK"} continue
        lappend still $pin
    }
}
set_power_activity -pins $still -density 0 -duty 0.5
set clock_share {}
foreach inst $registers {
    set name [string map {\\ {}} [get_full_name $inst]]
    dict set clock_share $name [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

set out [open $out_file w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_pin_w"
dict for {name entry} $power {
    set clock [expr {[dict exists $clock_share $name] ? [dict get $clock_share $name] : 0.0}]
    puts $out [join [list $name {*}$entry $clock] \t]
}
close $out
puts "power groups: wrote $out_file"
