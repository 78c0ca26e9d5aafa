# ============================================================================
# picture.tcl  Layout pictures of one stage from its DEF
# ============================================================================

source flow/common.tcl

set stage $::env(STAGE)
read_lefs
read_def $build/$stage.def
file mkdir $build/images

# Small copies for the documents are at most 480 by 400 pixels. Cells are
# not drawn at that scale, so these show the placement density instead.
set width 1200
set die   [[ord::get_db_block] getDieArea]
set small [expr {int(min(480, 400.0 * [$die dx] / [$die dy]))}]
set hide_supplies [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]

save_image -width $width $build/images/$stage.png
save_image -width $width {*}$hide_supplies $build/images/${stage}_cells.png
save_image -width $small {*}$hide_supplies \
    -display_option [list "Heat Maps/Placement Density" true] $build/images/${stage}_density_small.png

# Congestion from a global route of this session, for the picture alone;
# the flow's own figures come from its report step
if {$stage eq "3_place"} {
    set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
    set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_ADJUSTMENT
    global_route -allow_congestion -congestion_iterations 5
    save_image -width $width {*}$hide_supplies \
        -display_option [list "Heat Maps/Routing Congestion" true] $build/images/${stage}_congestion.png
    save_image -width $small {*}$hide_supplies \
        -display_option [list "Heat Maps/Routing Congestion" true] $build/images/${stage}_congestion_small.png
}
