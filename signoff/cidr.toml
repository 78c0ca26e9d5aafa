# ============================================================================
# cidr.toml  Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/cidr.limits.toml", "signoff/cidr.bumps.toml"]
design   = "design.json"
patience = 3

# Views of the partition of release 2.0; early checks in CI point them at
# the placed views
[vars]
host_views       = "build/2.0/cidr_host_route"
host_lib_slow    = "build/2.0/cidr_host_route/cidr_host_slow.lib"
host_lib_typical = "build/2.0/cidr_host_route/cidr_host_typical.lib"
host_lib_fast    = "build/2.0/cidr_host_route/cidr_host_fast.lib"

# Release 2.0: the top laid out anew from the RTL in rtl/, with release
# 2.0's partition
[files]
synth = "build/2.0/cidr/1_synth.v"
def   = "build/2.0/cidr_route/6_final.def"
gds   = "build/2.0/cidr_route/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cidr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cidr.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/cidr.mbist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's model has other pins than the Liberty and LEF views, so the
# project's model stands in. The Liberty is a run-time copy whose clock-pin
# energy counts each macro at the specified 3 mW (scripts/sram_power_view.py).
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lib   = { slow = "build/views/fakeregfile_128x64_3mw.lib", typical = "build/views/fakeregfile_128x64_3mw.lib", fast = "build/views/fakeregfile_128x64_3mw.lib" }

# The host partition, hardened on its own
[[macro]]
name = "cidr_host"
lef  = "$host_views/cidr_host.lef"
gds  = "$host_views/6_final.gds"
lib  = { slow = "$host_lib_slow", typical = "$host_lib_typical", fast = "$host_lib_fast" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func", "mbist"]
reason = "the core reset is sampled by a two-flop synchronizer before the reset tree"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bist.done", "u_tap.run_request"]
reason = "the BIST done flag is synchronized to tck for the status capture, and the TAP's run request to clk for the BIST engine, two flops each"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_tap.u_done_sync.stage1", "u_tap.u_done_sync.stage2"]
reason = "the TAP reset clears the done flag's synchronizer"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.data_shift", "u_tap.instruction", "u_tap.instruction_shift", "u_tap.run_request", "u_tap.state", "u_tap.tdo"]
reason = "IEEE 1149.1 test reset, asynchronous by the standard: it is released with tms high, so the controller stays in Test-Logic-Reset whichever tck edge sees the release first, and the data registers load nothing until a shift state is reached"

[[crossing]]
scheme = "qualified"
from   = ["bist_fail_host", "u_dev*_lane*.u_buffer.fail"]
to     = ["u_tap.data_shift"]
reason = "BIST fail flags are held while the BIST done flag is set, and the TAP captures them only when the synchronized done flag selects them"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------
# The shift mode keeps the interface budgets of the functional mode
[[timing.port]]
name      = "host*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "dev*"
modes     = ["shift"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.356]

[[timing.port]]
name      = "ahb*"
modes     = ["shift"]
input_ns  = [0.0, 0.489]
output_ns = [0.0, 0.489]

# Read by the AHB-Lite master
[[timing.port]]
name      = "irq"
output_ns = [0.0, 0.489]

# The tester's test pins take a fifth of the clk period, the TAP a quarter
# of the tck period
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name       = "test_mode"
input_pct  = [0, 20]

[[timing.port]]
name       = "tms"
input_pct  = [0, 25]

[[timing.port]]
name       = "tdi"
input_pct  = [0, 25]

[[timing.port]]
name       = "tdo"
output_pct = [0, 25]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "cidr_bist_collar"
text   = ["if (mismatch) begin"]
reason = "a fail needs a read that differs from the March data written before it, which only a faulty SRAM gives; the model has no faults and the ports cannot reach an SRAM while bist_en selects the BIST commands"

[[coverage.exclude]]
module = "cidr_bist_engine"
text   = ["default: begin"]
reason = "the phase register holds five states in three bits and every assignment names one of them, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "cidr_regs"
text   = ["default: begin"]
reason = "the transfer state holds six states in three bits and every assignment names one of them, so codes 6 and 7 never occur"

# ----------------------------------------------------------------------------
# Inputs that the top does not read
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_hburst", "ahb_hprot"]
reason = "every access is taken as a 32-bit word at ahb_haddr[15:2], and the size, burst and protection are not used"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike, so only htrans[1] tells a transfer from IDLE and BUSY"

# ----------------------------------------------------------------------------
# Benches beyond the locked one
# ----------------------------------------------------------------------------
# A host request held by a low ready when BIST starts must fall with the
# closing of the ports and never transfer before reset
[[extra_bench]]
top   = "cidr_bist_hold_tb"
files = ["tests/bench/cidr_bist_hold_tb.sv"]
