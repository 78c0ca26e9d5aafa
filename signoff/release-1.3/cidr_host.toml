# ============================================================================
# release-1.3/cidr_host.toml  Release 1.3 sign-off configuration of the host partition
# ============================================================================

include = "signoff/cidr_host.limits.toml"
design  = "designs/cidr_host.json"

# Release 1.3: release 1.2's routed layout with a metal-only patch on its
# spare cells, judged against the netlist synthesized from release 1.3's RTL
[files]
synth = "build/cidr_host_1.3/1_synth.v"
def   = "build/cidr_host_metal/6_final.def"
gds   = "build/cidr_host_metal/6_final.gds"

[frozen]
start  = "build/cidr_host_spare/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "release 1.3 is a metal-only change on release 1.2: spare cells already placed get new connections, so cells, places, fill, pins and outline stay, and only wires and vias change"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cidr_host.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cidr_host.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cidr_host.mbist.sdc"]

# ----------------------------------------------------------------------------
# Register file macro
# ----------------------------------------------------------------------------
# The kit's model has other pins than the Liberty and LEF views, so the
# project's model stands in. The Liberty is a run-time copy whose clock-pin
# energy counts each macro at the specified 3 mW (scripts/sram_power_view.py).
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib   = { slow = "build/views/fakeregfile_128x64_3mw.lib", typical = "build/views/fakeregfile_128x64_3mw.lib", fast = "build/views/fakeregfile_128x64_3mw.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The project's own, derived from the top's in constraints/cidr_host.ports.sdc
[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "host_*"
input_ns  = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name      = "xreq*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "xrsp*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "rel*"
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "err_event*"
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.200]

[[timing.port]]
name      = "bist_*"
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

# A quarter of the period in every mode
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 25]
output_pct = [0, 25]

[[timing.port]]
name       = "test_mode"
input_pct  = [0, 25]

# ----------------------------------------------------------------------------
# Inputs that the partition does not read
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the partition's registers are at most 29 bits wide, and the upper bits of a write are ignored"

[[allow]]
what   = "unread_input"
names  = ["host_rsp0_data[30]", "host_rsp0_data[31]", "host_rsp0_data[32]", "host_rsp0_data[33]",
          "host_rsp1_data[30]", "host_rsp1_data[31]", "host_rsp1_data[32]", "host_rsp1_data[33]"]
reason = "a response's cache ID field is replaced by the device's cache ID from the remap table"

[[allow]]
what   = "unread_input"
names  = ["rel0_tag[9]", "rel1_tag[9]"]
reason = "bit 9 of a released tag is the half, which the lane already gives"

[[allow]]
what   = "unread_input"
names  = ["xreq0_hdr[22]", "xreq0_hdr[23]", "xreq1_hdr[22]", "xreq1_hdr[23]"]
reason = "the host select field is decoded by the top's request crossbar and always names this partition"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition's resets are synchronous, so scan needs no reset bypass here; the port keeps the test interface the same at both levels"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "cidr_bist_collar"
text   = ["if (mismatch) begin"]
reason = "a fail needs a read that differs from the March data written before it, which only a faulty SRAM gives; the model has no faults and the ports cannot reach an SRAM while bist_en selects the BIST commands"
