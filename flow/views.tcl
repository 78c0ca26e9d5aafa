# ============================================================================
# views.tcl  Abstract and timing view of a placed partition
# ============================================================================

source flow/common.tcl

# Placement estimates, so the top can be floorplanned before the partition
# is routed. The views of a routed partition replace these.
load_stage 3_place
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_timing_model $build/$level.lib
