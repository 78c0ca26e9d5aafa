# ============================================================================
# scan_swap.tcl  Plain flip-flops swapped for their scan twins
# ============================================================================

# Each DFFHQN and DFFLQN becomes the SDFH or SDFL of the same size and
# threshold under the same name. The scan input takes the data net until the
# chains are stitched after global placement, so the function is unchanged.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm $SCAN_ENABLE] getNet]

set flops {}
set cleared {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
        lappend flops [list $inst SDF${edge}x${size}_ASAP7_75t_$vt]
    } elseif {[regexp {^DFFASRHQNx\d_ASAP7_75t_(\w+)$} $master -> vt]} {
        lappend cleared [list $inst $vt]
    }
}

foreach flop $flops {
    lassign $flop inst twin
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets D]
}

# ----------------------------------------------------------------------------
# Flip-flops with an asynchronous clear
# ----------------------------------------------------------------------------
# No scan flop has a clear, so these keep their cell and get a multiplexer
# in front, an AO22 that takes D while scan_en is low and the scan input
# (for now D again) while it is high. test_mode holds the clear off in test.
if {[llength $cleared]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_enable_inverter]
    set scan_enable_n [odb::dbNet_create $block scan_enable_n]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $scan_enable_n
}
foreach flop $cleared {
    lassign $flop inst vt
    set data [[$inst findITerm D] getNet]
    set mux  [odb::dbInst_create $block [[ord::get_db] findMaster AO22x1_ASAP7_75t_$vt] "[$inst getName]$SCAN_MUX_SUFFIX"]
    # The output net must not share the cell's name: a netlist names both
    set muxed [odb::dbNet_create $block "[$inst getName]${SCAN_MUX_SUFFIX}_y"]
    [$mux findITerm A1] connect $scan_enable_n
    [$mux findITerm A2] connect $data
    [$mux findITerm B1] connect $scan_enable
    [$mux findITerm B2] connect $data
    [$mux findITerm Y]  connect $muxed
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $muxed
}

global_connect
puts "Scan: [llength $flops] flip-flops swapped for scan flip-flops, [llength $cleared] with a clear given a scan multiplexer"
