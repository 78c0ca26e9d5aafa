# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# Back from the clock pin through clock gates, buffers and inverters to a
# port; the second value tells whether the flop sees the inverted clock
proc clock_port {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {[regexp {^(CK)?INV} [[$inst getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set iterm ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} { set iterm $found; break }
        }
        if {$iterm eq ""} { return {} }
    }
    return {}
}

# The pin that takes a flop's scan input: SI of a scan flop, or the second
# arm of the multiplexer in front of a flop with a clear
proc scan_input {inst} {
    global SCAN_MUX_SUFFIX
    if {[string match SDF* [[$inst getMaster] getName]]} { return [$inst findITerm SI] }
    set mux [[ord::get_db_block] findInst "[$inst getName]$SCAN_MUX_SUFFIX"]
    if {$mux eq "NULL"} { error "flop [$inst getName] has no scan input" }
    return [$mux findITerm B2]
}

set domains {}
set falling {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFFASR)} $master]} continue
    set found [clock_port [$inst findITerm CLK]]
    if {![llength $found]} { error "scan flop [$inst getName] has no clock port" }
    lassign $found port inverted
    dict lappend domains $port $inst
    if {[string match SDFL* $master] != $inverted} { dict set falling $inst 1 }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The flops of a domain are cut by x into one slice a chain, and each slice
# is walked in bands of SCAN_BAND um from the south edge, where the scan
# ports are, east and west by turns. Falling-edge flops lead, so no bit
# passes two flops in one cycle.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc walk {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc chain_order {insts count band} {
    set by_x [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]
    set by_x [lmap entry [lsort -integer -index 0 $by_x] { lindex $entry 1 }]
    set chains {}
    set total [llength $by_x]
    for {set k 0} {$k < $count} {incr k} {
        set slice [lrange $by_x [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set first {}
        set then  {}
        foreach inst $slice {
            if {[dict exists $::falling $inst]} { lappend first $inst } else { lappend then $inst }
        }
        lappend chains [concat [walk $first $band] [walk $then $band]]
    }
    return $chains
}

# No chain may end on a synchronizer's first stage: such a flop moves
# ahead of the last ordinary flop of its chain
proc settle_end {chain} {
    global SYNC_FIRST_STAGE
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
        if {![string match $SYNC_FIRST_STAGE [[lindex $chain $i] getName]]} break
    }
    if {$i < 0} { error "a scan chain holds synchronizer first stages alone" }
    set last [lindex $chain $i]
    concat [lreplace $chain $i $i] [list $last]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Ties and buffers left without a load by a reconnected scan output
proc sweep {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    if {$driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set upstream [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
        odb::dbInst_destroy $driver
        if {$upstream ne "NULL"} { sweep $upstream }
    }
    odb::dbNet_destroy $net
}

set SCAN_BAND [expr {round($SCAN_BAND_UM * $dbu)}]
dict for {clock bits} $SCAN_CHAINS {
    if {![dict exists $domains $clock]} { error "no scan flops on clock $clock" }
    set chains [chain_order [dict get $domains $clock] [llength $bits] $SCAN_BAND]
    foreach bit $bits chain $chains {
        set chain [settle_end $chain]
        set previous [port_net "scan_in\[$bit\]"]
        foreach inst $chain {
            set si [scan_input $inst]
            $si disconnect
            $si connect $previous
            set previous [output_net $inst]
        }
        set scan_out [[ord::get_db_block] findBTerm "scan_out\[$bit\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$old ne "NULL"} { sweep $old }
        puts "Scan: chain scan_in\[$bit\] to scan_out\[$bit\] on $clock, [llength $chain] flops"

        # The stitched ports get buffers of their own, which the port buffers
        # placed before the chains could not give them. Near its first flop
        # a scan input otherwise met the flop's scan mux directly, and the
        # later repairs took a plain buffer there out again (run T50).
        if {[info exists SCAN_PORT_BUFFER]} {
            foreach port [list "scan_in\[$bit\]" "scan_out\[$bit\]"] stem [list scan_in_$bit scan_out_$bit] {
                set buffer [insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $SCAN_PORT_BUFFER \
                                -buffer_name ${stem}_port_buffer -net_name ${stem}_buffered]
                set_dont_touch $buffer
            }
        }
    }
    dict unset domains $clock
}
if {[dict size $domains]} {
    error "scan flops on clocks without chains: [dict keys $domains]"
}

# ----------------------------------------------------------------------------
# Chains of hardened blocks
# ----------------------------------------------------------------------------
# Block n's scan outputs drive the top's scan outputs from bit n times the
# block's chain count on; its scan inputs are wired in the netlist already
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $BLOCKS} continue
    if {![regexp $BLOCK_INDEX [$inst getName] -> index]} { error "block [$inst getName] has no index" }
    for {set k 0} {$k < $BLOCK_SCAN_CHAINS} {incr k} {
        set iterm [$inst findITerm "scan_out\[$k\]"]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan_out_$k"]
            $iterm connect $net
        }
        set bit [expr {$index * $BLOCK_SCAN_CHAINS + $k}]
        set scan_out [$block findBTerm "scan_out\[$bit\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$old ne "NULL"} { sweep $old }
    }
    puts "Scan: [$inst getName] drives its $BLOCK_SCAN_CHAINS scan outputs to the top's"
}
