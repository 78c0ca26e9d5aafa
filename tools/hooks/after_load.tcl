# ============================================================================
# after_load.tcl  Router settings of a stage after its database is read
# ============================================================================

# NOISE_CURES (the level's settings) switches the router's repairs of nets
# that switching neighbours may disturb. Off, repair_design no longer
# buffers the top's wires over the partitions for sharper edges.
if {[info exists ::NOISE_CURES] && $::NOISE_CURES ne ""} {
    set_signoff_parts -noise_cures $::NOISE_CURES
}
