# ============================================================================
# cidr_host.pins.tcl  Partition pins: host side north, the rest south
# ============================================================================

source flow/pins.tcl

# Lane 0 uses the west half and lane 1 the east half, as the tag halves do
set west $core_left
set east $core_right
set middle [expr {($core_left + $core_right) / 2}]

# ----------------------------------------------------------------------------
# North: host side
# ----------------------------------------------------------------------------
spread_groups {{host_req0_*} {host_rsp0_*}} north $west $middle $PIN_LAYER
spread_groups {{host_rsp1_*} {host_req1_*}} north $middle $east $PIN_LAYER

# ----------------------------------------------------------------------------
# South: crossbar, releases, register bus, BIST, test, clock and reset
# ----------------------------------------------------------------------------
# The clock pin stands in the middle, where the top's trunk taps it
place_pin -pin_name clk -layer $PIN_LAYER -location [list $middle 0] -force_to_die_boundary

set west_groups   {{xreq0_*} {rel0_*} {xrsp0_*}}
set common_groups {{cfg_*} {err_event*} {bist_*} {rst_n} {scan_*} {test_mode}}
set east_groups   {{xrsp1_*} {rel1_*} {xreq1_*}}
set west_count   [llength [ports_of [concat {*}$west_groups]]]
set common_count [llength [ports_of [concat {*}$common_groups]]]
set east_count   [llength [ports_of [concat {*}$east_groups]]]
set pitch [expr {($east - $west) / double($west_count + $common_count + $east_count)}]
set common_start [expr {$west + $west_count * $pitch}]
set common_end   [expr {$common_start + $common_count * $pitch}]

spread_groups $west_groups   south $west         $common_start $PIN_LAYER
spread_groups $common_groups south $common_start $common_end   $PIN_LAYER
spread_groups $east_groups   south $common_end   $east         $PIN_LAYER
