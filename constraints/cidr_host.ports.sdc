# ============================================================================
# cidr_host.ports.sdc  Partition port budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Host side
# ----------------------------------------------------------------------------
# These pins are wired straight to the top's host pins, whose budget is
# 400 ps. The top's port buffer and about 5 um of wire add up to 30 ps more.
port_budget clk {host_*} 430

# ----------------------------------------------------------------------------
# Crossbar, release, register bus and BIST
# ----------------------------------------------------------------------------
# The top drives and captures each of these in a register of the strip right
# below the partition's south edge. The top's side of such a path is its
# clock-to-output of about 60 ps, up to 40 um of buffered wire (about 80 ps),
# the 100 ps of clock skew allowed between the levels and the uncertainty,
# about 270 ps in all. 500 ps leaves the top margin for repair buffers and
# the partition 362 ps between its pin and its boundary register.
port_budget clk {xreq*}       500
port_budget clk {xrsp*}       500
port_budget clk {rel*}        500
port_budget clk {cfg_*}       500
port_budget clk {err_event*}  500
port_budget clk {bist_*}      500

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# The reset tree's boundary register stands in the top beside this pin, so
# its side takes only clock-to-output and a short wire. The partition keeps
# the rest of the period to spread rst_n over every register.
port_budget clk {rst_n}       200

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------
# A quarter of the period: the top gives its scan and test pins a fifth of
# it, and its port buffer and wire take the rest on the way here.
port_budget clk {scan_*}     [expr {0.25 * $clk_period}]
port_budget clk {test_mode}  [expr {0.25 * $clk_period}]
