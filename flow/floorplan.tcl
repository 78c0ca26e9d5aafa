# ============================================================================
# floorplan.tcl  Die, macros, taps, pins, power grid and scan flops
# ============================================================================

source flow/common.tcl

read_lefs
read_libraries
read_verilog $build/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die, macros and keep-outs
# ----------------------------------------------------------------------------
source flow/$level.floorplan.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
    -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Rows under a full placement blockage go, with their taps and end caps, so
# that the area holds no cell at all
proc inside {box area} {
    expr {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]}
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} continue
    set area [$blockage getBBox]
    foreach row [$block getRows] {
        if {[inside [$row getBBox] $area]} { odb::dbRow_destroy $row }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $TAP_CELL && [inside [$inst getBBox] $area]} { odb::dbInst_destroy $inst }
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/$level.pins.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/$level.pdn.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLOCK_LAYER-$MAX_ROUTING_LAYER
save_stage 2_floorplan
