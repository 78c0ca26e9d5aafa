# ============================================================================
# views.tcl  Abstract and timing view of a placed partition
# ============================================================================

source flow/common.tcl

# Placement estimates, so the top can be floorplanned before the partition
# is routed. The views of a routed partition replace these.
set corner $::env(VIEW_CORNER)
set tag    [dict get {slow SS typical TT fast FF} $corner]

# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The constraints leave out the driving cell, which the
# view would otherwise count into every arc.
set ::timing_view 1
read_db $build/3_place.odb
read_libraries $tag
read_constraints
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model $build/${level}_$corner.lib
