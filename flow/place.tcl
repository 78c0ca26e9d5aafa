# ============================================================================
# place.tcl  Global placement, scan stitching and detailed placement
# ============================================================================

source flow/common.tcl

load_stage 2_floorplan
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $PLACE_DENSITY

source flow/scan_stitch.tcl
save_stage 3_1_global_place

# ----------------------------------------------------------------------------
# Electrical repair and detailed placement
# ----------------------------------------------------------------------------
# The fanout limit also gives scan_en and the reset their buffer trees
set_max_fanout $MAX_FANOUT [current_design]
estimate_parasitics -placement
repair_design {*}[step_options REPAIR_DESIGN_OPTIONS]

detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 3_place
