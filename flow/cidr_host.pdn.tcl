# ============================================================================
# cidr_host.pdn.tcl  Partition power grid up to its M6 pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# M6 straps are the partition's supply pins, which the top's M7 straps join
define_pdn_grid -name core -voltage_domains CORE -pins $POWER_PIN_LAYER

add_pdn_stripe -grid core -layer M1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 {*}$M5_STRAP
add_pdn_stripe -grid core -layer M6 {*}$M6_STRAP

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# M5 straps cross each SRAM and drop onto its M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -orient {R0 MY}

add_pdn_stripe -grid sram -layer M5 {*}$SRAM_M5_STRAP

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
