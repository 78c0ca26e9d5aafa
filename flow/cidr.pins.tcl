# ============================================================================
# cidr.pins.tcl  Top pins: hosts north, devices south, the rest west
# ============================================================================

source flow/pins.tcl

set die_top [microns [[$block getDieArea] yMax]]

# ----------------------------------------------------------------------------
# North: each host's pins right above its partition's pins
# ----------------------------------------------------------------------------
foreach inst $partitions {
    regexp $BLOCK_INDEX [$inst getName] -> host
    foreach name [ports_of [list "host${host}_*"]] {
        set pin [string map [list "host${host}_" host_] $name]
        set box [[$inst findITerm $pin] getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        place_pin -pin_name $name -layer $PIN_LAYER -location [list $x $die_top] -force_to_die_boundary
    }
}

# ----------------------------------------------------------------------------
# South: requests under their device's SRAM pair, responses in the middle
# ----------------------------------------------------------------------------
dict for {device span} $device_spans {
    lassign $span left right
    spread_groups [list "dev${device}_req0_*" "dev${device}_credit_clear" "dev${device}_req1_*"] south $left $right $PIN_LAYER
}

set west_end   [lindex [dict get $device_spans [lindex $devices [expr {$half - 1}]]] 1]
set east_start [lindex [dict get $device_spans [lindex $devices $half]] 0]
spread_groups [lmap device $devices { list "dev${device}_rsp0_*" "dev${device}_rsp1_*" }] south $west_end $east_start $PIN_LAYER

# ----------------------------------------------------------------------------
# West: AHB-Lite beside the partitions, test, clock and reset by the strip
# ----------------------------------------------------------------------------
# The clock enters at the top of the strip, where its trunk runs east
place_pin -pin_name clk   -layer $WEST_PIN_LAYER -location [list 0 [expr {$strip_top - 2.0}]] -force_to_die_boundary
place_pin -pin_name rst_n -layer $WEST_PIN_LAYER -location [list 0 [expr {$strip_top - 4.0}]] -force_to_die_boundary

# The AHB-Lite and TAP pins lie beside the west zone's region, where the
# outline has one
if {[llength $FENCE_SEEDS]} {
    lassign [lmap edge $FENCE_SPAN { expr {$strip_top + $edge} }] fence_bottom fence_top
    spread_groups {{tck tms tdi tdo trst_n} {ahb_*} {irq}} west $fence_bottom $fence_top $WEST_PIN_LAYER
    spread_groups {{test_mode scan_en} {scan_in*} {scan_out*}} west $core_bottom [expr {$strip_top - 6.0}] $WEST_PIN_LAYER
} else {
    spread_groups {{ahb_*} {irq}} west $strip_top $core_top $WEST_PIN_LAYER
    spread_groups {{tck tms tdi tdo trst_n} {test_mode scan_en} {scan_in*} {scan_out*}} west $core_bottom [expr {$strip_top - 6.0}] $WEST_PIN_LAYER
}
