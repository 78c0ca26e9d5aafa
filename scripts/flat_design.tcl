# ============================================================================
# flat_design.tcl  Routed unit read flat at one corner
# ============================================================================

source flow/corners.tcl

set corner   $::env(CORNER)
set flat_dir $::env(FLAT_DIR)
set started  [clock seconds]
file mkdir $flat_dir

# The partitions are read as their routed netlists and wires. Their timing
# views must stay out, or the top links to the view instead of the netlist.
set partitions $BLOCKS
set BLOCKS     {}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
read_lefs
read_corner_libraries [list $corner]

set block_dir [file dirname $build]
foreach block $partitions {
    read_verilog $block_dir/$block$block_views/6_final.v
}
read_verilog $build/6_final.v
link_design -hier $level

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's own file, then the partition's file once for each copy
read_spef $build/6_final_$corner.spef

# The hierarchical link gives each copy after the first a module of its own,
# named after the instance (cidr_host_u_host1)
set block_instances {}
foreach cell [get_cells -quiet *] {
    set name [get_full_name $cell]
    set module [get_property $cell ref_name]
    foreach block $partitions {
        if {$module ne $block && $module ne "${block}_$name"} continue
        read_spef -path $name $block_dir/$block$block_views/6_final_$corner.spef
        lappend block_instances $name
    }
}
if {[llength $partitions] && ![llength $block_instances]} {
    error "no instance of $partitions in $level"
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Level of a pin: the partition instance it lies in, or top
proc pin_level {name} {
    global block_instances
    set first [lindex [split $name /] 0]
    if {$first in $block_instances && [string first / $name] > 0} { return $first }
    return top
}

# Drivers without parasitics whose net reaches any other pin or port. A
# driver left open (the unused carry of an adder) has nothing to time.
proc unannotated_loaded_drivers {} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set loaded {}
    set listed 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "unannotated driver $name is neither pin nor port"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
        if {$others > 0} { lappend loaded $name }
    }
    if {![regexp {Found (\d+) unannotated drivers} $text -> found] || $found != $listed} {
        error "parasitic annotation report not understood"
    }
    return $loaded
}

# Time unit of the session, which the reports state
proc time_unit {} {
    return "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
}
