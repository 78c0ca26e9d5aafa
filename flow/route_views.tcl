# ============================================================================
# route_views.tcl  Abstract and one corner's timing view, routed
# ============================================================================

source flow/corners.tcl

# One corner a session: with several loaded, every view took the slow
# corner's clock-to-output, which hides hold misses at the top. The
# constraints leave out the driving cell, which the model would otherwise
# count into every arc.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
set ::timing_view 1
load_stage_at_corners 6_final [list $corner] constraints/$level.func.sdc
read_spef $build/6_final_$corner.spef

write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq [lindex $VIEW_CORNERS 0]} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
