# ============================================================================
# netlist.tcl  Netlists of the placed design for simulation and proofs
# ============================================================================

source flow/common.tcl

read_db $build/3_place.odb
write_verilog $build/3_place.v

# The RTL ties the scan outputs low, so the functional copy leaves them out
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $build/3_place.functional.v
