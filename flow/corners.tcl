# ============================================================================
# corners.tcl  Timing corners of the stages after placement
# ============================================================================

source flow/common.tcl
source flow/$level.stages.tcl

# Kit's file tag of each corner
set CORNER_TAGS {slow SS typical TT fast FF}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The register file has a typical view only, and it serves every corner
proc read_corner_libraries {corners} {
    global lib_dir CORNER_TAGS BLOCKS block_views
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get $CORNER_TAGS $corner]
        foreach vt {L R SL} {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib.gz] 0]
            }
            read_liberty -corner $corner [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib] 0]
        }
        read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
        foreach block $BLOCKS {
            read_liberty -corner $corner [file dirname $::build]/$block$block_views/${block}_$corner.lib
        }
    }
}

# ----------------------------------------------------------------------------
# Stage loading
# ----------------------------------------------------------------------------
# A stage behind the clock tree reads its constraints with the tree built,
# so that the port budgets count from the registers' mean clock arrival.
proc load_stage_at_corners {name corners sdc} {
    global build platform TOP_LAYER_RESISTANCE CLOCK_WIRE_LAYER
    read_corner_libraries $corners
    read_db $build/$name.odb
    read_sdc $sdc
    source $platform/setRC.tcl
    foreach {layer resistance} $TOP_LAYER_RESISTANCE {
        set_layer_rc -layer $layer -resistance $resistance
    }
    # The kit's clock wire value is that of the lower layers, about 51 ohm/um
    set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
    tool_hook after_load
}

# Repairs time the test paths too: with the test ports left free, shift
# paths get hold repair and clock gates pass the clock, which OpenSTA stops
# at an ICG whose SE is held at 1. Sign-off holds them by mode.
proc free_test_ports {} {
    global FREE_TEST_PORTS
    foreach port $FREE_TEST_PORTS {
        unset_case_analysis [get_ports $port]
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Worst slack and total negative slack, in ps, of one corner
proc corner_slack {corner} {
    list [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
         [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]
}

# Late clock arrival at every register and SRAM clock pin of one corner, in
# ps: least, mean and most, for registers alone and with the SRAMs. Clock
# gates are left out, as they are no sinks.
proc clock_insertion {corner} {
    global CLOCK_GATE_CELL SRAM_CLOCK_PINS SRAM_MASTER CLOCK_NAME
    set blocks {}
    set sram_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set blocks [$inst getName] 1
        if {![string match $SRAM_MASTER [[$inst getMaster] getName]]} continue
        foreach name $SRAM_CLOCK_PINS { lappend sram_pins [get_pins [$inst getName]/$name] }
    }
    set register_pins {}
    foreach pin [all_registers -clock [get_clocks $CLOCK_NAME] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $blocks [get_full_name $cell]]} continue
        if {[string match $CLOCK_GATE_CELL [get_property $cell ref_name]]} continue
        lappend register_pins $pin
    }
    set late {}
    foreach kind {registers srams} pins [list $register_pins $sram_pins] {
        dict set late $kind {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early arrival]} {
                dict lappend late $kind $arrival
            }
        }
        if {![llength [dict get $late $kind]]} { error "no clock arrival at the $kind at $corner" }
    }
    set registers [dict get $late registers]
    set srams     [dict get $late srams]
    set all [concat $registers $srams]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    list [tcl::mathfunc::min {*}$all] $mean [tcl::mathfunc::max {*}$all] \
         [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
         [llength $srams] [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]
}

# One line of clock figures for the reports
proc clock_summary {corner} {
    lassign [clock_insertion $corner] least mean most registers register_least register_most srams sram_least sram_most
    format "%-8s insertion %6.1f to %6.1f ps (mean %6.1f, spread %5.1f); %d registers %6.1f to %6.1f; %d SRAM pins %6.1f to %6.1f" \
        $corner $least $most $mean [expr {$most - $least}] $registers $register_least $register_most $srams $sram_least $sram_most
}

# Cells without fill, SRAMs and spares, and their SLVT share in percent
proc cell_counts {} {
    set cells 0
    set slvt  0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
        if {[string match spare_g* [$inst getName]]} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    list $cells [expr {100.0 * $slvt / $cells}]
}

# Timing, clock and cell figures of a stage, printed and kept in reports/
proc stage_summary {stage {more {}}} {
    global build CORNERS
    set lines {}
    foreach corner $CORNERS {
        lappend lines [format "%-8s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner {*}[corner_slack $corner]]
    }
    foreach corner $CORNERS {
        lappend lines [clock_summary $corner]
    }
    lassign [cell_counts] cells share
    lappend lines [format "cells %d, SLVT share %.1f%%" $cells $share]
    lappend lines {*}$more
    set out [open $build/reports/${stage}_summary.txt w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
}
