# ============================================================================
# flat_clock.tcl  Clock arrival at every sink of the unit, flat
# ============================================================================

source scripts/flat_design.tcl

set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {[time_unit] ne "ps"} {
    error "time unit is [time_unit], not ps"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every edge-triggered register on any clock, so that the count can be held
# against the netlists. Clock gates are no sinks. The SRAM shows up here by
# one clock pin only, and both are added below.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set module [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match $CLOCK_GATE_CELL $module] || $module eq $SRAM_MASTER} continue
    lappend sinks $pin register
}
foreach cell [get_cells -hierarchical -filter "ref_name == $SRAM_MASTER" *] {
    foreach name $SRAM_CLOCK_PINS {
        lappend sinks [get_pins [get_full_name $cell]/$name] sram
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late arrival of the rising edge of clk, with the late derate. A register
# on another clock is listed with that clock and no arrival, one that no
# clock reaches with none.
set out [open $flat_dir/clock_sinks.tsv.part w]
puts $out "pin\tlevel\tkind\tclock\tarrival_ps"
set clock_sinks 0
foreach {pin kind} $sinks {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set clock none
    set arrival -
    if {[regexp "\\($CLOCK_NAME \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        set clock $CLOCK_NAME
        set arrival $late
        incr clock_sinks
    } elseif {[regexp {\((\S+) [\^v]\) r [-0-9.]+:[-0-9.]+} $text -> other]} {
        set clock $other
    }
    puts $out "$name\t[pin_level $name]\t$kind\t$clock\t$arrival"
}
close $out
file rename -force $flat_dir/clock_sinks.tsv.part $flat_dir/clock_sinks.tsv

puts "[expr {[llength $sinks] / 2}] sink pins, $clock_sinks on $CLOCK_NAME, in [expr {[clock seconds] - $started}] s"
