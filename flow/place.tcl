# ============================================================================
# place.tcl  Global placement, scan stitching and detailed placement
# ============================================================================

source flow/common.tcl

load_stage 2_floorplan
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
set_dont_use $DONT_USE
file mkdir $build/reports

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port gets a buffer of its own where the level asks for it, so that
# a port meets one known input or drive. Where ports stand over SRAMs, the
# buffers go in ahead of global placement: added after it, they were
# legalized into the rows under the SRAMs, and their wires overflowed
# global routing there by 2,435 tracks at the top.
proc buffer_level_ports {} {
    global CASE_PORT_BUFFERS PORT_BUFFER_CELL
    buffer_ports
    # Inputs under case analysis are left out by buffer_ports
    foreach port $CASE_PORT_BUFFERS {
        insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $PORT_BUFFER_CELL \
            -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    }
}
if {$BUFFER_PORTS && $PORT_BUFFERS_PLACED} {
    buffer_level_ports
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# A level may hold clusters of logic in exclusive regions. The scan swap
# makes new registers, so these are drawn here, after it.
if {[file exists flow/$level.fence.tcl]} {
    source flow/$level.fence.tcl
}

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
if {$BUFFER_PORTS && !$PORT_BUFFERS_PLACED} {
    buffer_level_ports
}
set_max_fanout $MAX_FANOUT [current_design]
estimate_parasitics -placement
repair_design {*}[step_options REPAIR_DESIGN_OPTIONS]

adopt_into_fences
detailed_placement
optimize_mirroring
check_placement -verbose

# Release 2.0 places its spare groups ahead of the clock tree and routing,
# so that their tie nets are routed with the clock's rule spacing in place
if {$SPARES_PLACED} {
    source flow/spare_place.tcl
}
save_stage 3_place
