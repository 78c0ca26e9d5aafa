# ============================================================================
# common.tcl  Libraries, settings and stage files of the layout flow
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# Release whose layout is built: 1.0, from which releases 1.1 to 1.3 are
# made by ECO, or 2.0, laid out anew with its own settings
set FLOW_RELEASE [expr {[info exists ::env(FLOW_RELEASE)] ? $::env(FLOW_RELEASE) : "1.0"}]

source flow/$level.settings.tcl
source flow/fence.tcl

# Folder suffix of the hardened blocks' views: _route for the routed
# partition, empty for its placement
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : "_route"}]

# Options of the router's own for a step, given by the make include
proc step_options {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

# ----------------------------------------------------------------------------
# Port buffers after a repair
# ----------------------------------------------------------------------------
# Timing repair removes buffers, port buffers among them. A port whose net
# meets any cell other than a buffer or an inverter gets a port buffer
# again, in front of those cells for an input and behind the driver for an
# output.
proc restore_port_buffers {} {
    global PORT_BUFFER_CELL
    set block [ord::get_db_block]
    set restored {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set bare {}
        set driver {}
        foreach iterm [$net getITerms] {
            if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} continue
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} { lappend bare $pin } elseif {[$iterm isOutputSignal]} { set driver $pin }
        }
        set name [$bterm getName]
        set stem [string map {[ _ ] _} $name]
        lassign [$bterm getFirstPinLocation] found x y
        set dbu [$block getDbUnitsPerMicron]
        set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[$bterm getIoType] eq "INPUT" && [llength $bare]} {
            insert_buffer -buffer_cell $PORT_BUFFER_CELL -load_pins $bare -location $place \
                -buffer_name ${stem}_port_restored -net_name ${stem}_restored
            lappend restored $name
        } elseif {[$bterm getIoType] eq "OUTPUT" && $driver ne ""} {
            insert_buffer -buffer_cell $PORT_BUFFER_CELL -net [$net getName] -location $place \
                -buffer_name ${stem}_port_restored -net_name ${stem}_restored
            lappend restored $name
        }
    }
    puts "port buffers restored: [llength $restored] [lrange $restored 0 9]"
    return $restored
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner only up to placement. The standard cells come first, as the
# SRAM view is in ns and pF. Hardened blocks are read from their own build.
proc read_lefs {} {
    global lef_dir BLOCKS block_views
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
    foreach block $BLOCKS {
        read_lef [file dirname $::build]/$block$block_views/$block.lef
    }
}

proc read_libraries {{tag SS}} {
    global lib_dir BLOCKS block_views
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz] 0]
        }
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib] 0]
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
    foreach block $BLOCKS {
        read_liberty [file dirname $::build]/$block$block_views/${block}_slow.lib
    }
}

# Constraints of the functional mode and the kit's wire values, with the
# resistance of the power-only layers that the kit leaves out
proc read_constraints {} {
    global level platform TOP_LAYER_RESISTANCE
    read_sdc constraints/$level.func.sdc
    source $platform/setRC.tcl
    foreach {layer resistance} $TOP_LAYER_RESISTANCE {
        set_layer_rc -layer $layer -resistance $resistance
    }
}

# ----------------------------------------------------------------------------
# Stage files
# ----------------------------------------------------------------------------
# Each stage leaves a database and a DEF, since sign-off and the picture
# step read DEF.
proc save_stage {name} {
    global build
    write_db  $build/$name.odb
    write_def $build/$name.def
}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_libraries
    read_constraints
    tool_hook after_load
}

# A script of the router's own commands for a step, where the make include
# names a folder of them (FLOW_HOOKS) and it holds one of that name
proc tool_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} { uplevel #0 [list source $file] }
}
