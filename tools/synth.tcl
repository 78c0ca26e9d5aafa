# ============================================================================
# synth.tcl  Synthesis of one level by gatesyn
# ============================================================================

lassign $argv level sdc out_dir threads
set rtl_files [lrange $argv 4 end]
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : ""}]
set block_libs [expr {[info exists env(SYNTH_BLOCK_LIBS)]  ? $env(SYNTH_BLOCK_LIBS)  : ""}]

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner. LVT comes first and sets the units; RVT and SLVT are offered
# beside it, and the SLVT share is counted below. The SRAM's view comes last
# because it is in ns and pF.
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib] 0]
}
foreach lib $block_libs {
    read_liberty $lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------------
# Scan flops are swapped in after the floorplan, so plain flops must each
# have a scan twin: DFFHQx4 and DFFLQx4 have none. The weakest sizes are
# barred as in the kit's platform, and clock gates come only from the
# project's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and are never joined, so the sign-off RTL check
# and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $blackboxes {
    read_rtl -blackbox $box
}
read_rtl -top $level {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
file mkdir $out_dir/reports
report_results                    > $out_dir/reports/synth_results.txt
report_cell_usage                 > $out_dir/reports/synth_cells.txt
report_checks -path_count 20      > $out_dir/reports/synth_paths.txt
write_netlist $out_dir/1_synth.v

# Counts by kind and by threshold voltage
array set count {cells 0 macros 0 registers 0 buffers 0 inverters 0 ties 0 logic 0 L 0 R 0 SL 0}
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(cells)
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro] || ![string match *_ASAP7_75t_* $master]} {
        incr count(macros)
        continue
    }
    incr count([lindex [split $master _] end])
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        incr count(registers)
    } elseif {[regexp {^(BUF|HB)} $master]} {
        incr count(buffers)
    } elseif {[regexp {^TIE} $master]} {
        incr count(ties)
    } else {
        if {[regexp {^(INV|CKINV)} $master]} { incr count(inverters) }
        incr count(logic)
    }
}
set standard [expr {$count(cells) - $count(macros)}]
set text [join [list \
    [format "%-36s %8d" "cells"                                $count(cells)] \
    [format "%-36s %8d" "macros and blocks"                    $count(macros)] \
    [format "%-36s %8d" "standard cells"                       $standard] \
    [format "%-36s %8d" "registers"                            $count(registers)] \
    [format "%-36s %8d" "buffers"                              $count(buffers)] \
    [format "%-36s %8d" "tie cells"                            $count(ties)] \
    [format "%-36s %8d" "logic cells (inverters included)"     $count(logic)] \
    [format "%-36s %8d" "inverters"                            $count(inverters)] \
    [format "%-36s %8d" "logic and registers, no buffers/ties" [expr {$count(logic) + $count(registers)}]] \
    [format "%-36s %8d" "LVT"                                  $count(L)] \
    [format "%-36s %8d" "RVT"                                  $count(R)] \
    [format "%-36s %8d" "SLVT"                                 $count(SL)] \
    [format "%-36s %8.1f" "SLVT share of standard cells (%)"   [expr {$standard ? 100.0 * $count(SL) / $standard : 0}]] \
    [format "%-36s %8.1f" "area (um2)"                         $area]] \n]
puts $text
set out [open $out_dir/reports/synth_counts.txt w]
puts $out $text
close $out
