# ============================================================================
# boundary.sdc  Drivers and loads of every port
# ============================================================================

# Neighbouring blocks drive and load each port like a small buffer. A
# partition's timing view is written without the driving cell, which the
# view would otherwise count into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
