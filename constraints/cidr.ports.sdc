# ============================================================================
# cidr.ports.sdc  Top port budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Host, device and AHB-Lite ports
# ----------------------------------------------------------------------------
port_budget clk {host*}  400
port_budget clk {dev*}   356
port_budget clk {ahb_*}  489

# The interrupt is read by the same AHB-Lite master
port_budget clk {irq}    489

# ----------------------------------------------------------------------------
# Scan and test, clk side
# ----------------------------------------------------------------------------
# The tester drives and samples these with a fifth of the period. Bits 0 to
# 19 of the scan ports are clk chains, bit 20 the tck chain.
set test_budget [expr {0.2 * $clk_period}]
set clk_chains {}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend clk_chains scan_in\[$bit\] scan_out\[$bit\]
}
port_budget clk $clk_chains  $test_budget
port_budget clk {scan_en}    $test_budget
port_budget clk {test_mode}  $test_budget

# ----------------------------------------------------------------------------
# TAP, tck side
# ----------------------------------------------------------------------------
# A quarter of the tck period
port_budget tck {tms}           10000
port_budget tck {tdi}           10000
port_budget tck {tdo}           10000
port_budget tck {scan_in[20] scan_out[20]}  10000

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n enters the two-flop synchronizer cidr_reset_sync (crossing scheme
# reset). trst_n clears the TAP controller asynchronously and is released
# while tms is high, as IEEE 1149.1 allows (crossing scheme other). Each is
# bounded to one period of its clock and has no hold or removal check; the
# zero input delay only gives the bound a start.
port_budget clk {rst_n}  0
port_budget tck {trst_n} 0
set_max_delay -ignore_clock_latency -from [get_ports rst_n]  $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 40000
set_false_path -hold -from [get_ports trst_n]
