# ============================================================================
# cidr_host.settings.tcl  Partition flow settings by stage
# ============================================================================

set BLOCKS {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set CORE_UTILIZATION      0.54
set CORE_ASPECT_RATIO     2.0
set CORE_MARGIN           1.35
set SITE                  asap7sc7p5t

# SRAM placement. The halo keeps rows and pin access clear; the strip on the
# pin side is held at a low density during placement so that hold buffers,
# about five for each SRAM input, find room next to the pins later.
set MACRO_HALO            1.08
set HOLD_BUFFERS_PER_PIN  5
set HOLD_BUFFER_CELL      BUFx2_ASAP7_75t_L
set HOLD_STRIP_DENSITY    30
set BANK_NORTH_GAP        2.7
set FIFO_SOUTH_GAP        8.1

# Taps
set TAP_CELL              TAPCELL_ASAP7_75t_L
set TAP_DISTANCE          25

# Pins
set PIN_LAYER             M5
set NORTH_PORTS           {host_*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set RAIL_WIDTH            0.018
set M5_STRAP              {-width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3}
set M6_STRAP              {-width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513}
set SRAM_M5_STRAP         {-width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.6}
set POWER_PIN_LAYER       M6
set POWER_GRID_CHECK      {}
set TOP_LAYER_RESISTANCE  {}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set MIN_ROUTING_LAYER     M2
set MAX_ROUTING_LAYER     M6
set MIN_CLOCK_LAYER       M4
set ROUTING_ADJUSTMENT    0.25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains by clock port, as bits of scan_in and scan_out
set SCAN_CHAINS           {clk {0 1 2 3}}
set SCAN_ENABLE           scan_en
set SYNC_FIRST_STAGE      {*.stage1$*}
set SCAN_BAND_UM          5.4
set SCAN_MUX_SUFFIX       _scan_mux

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set PLACE_DENSITY         0.65
set BUFFER_PORTS          1
set PORT_BUFFERS_PLACED   0
set CASE_PORT_BUFFERS     {bist_en}
set PORT_BUFFER_CELL      BUFx4_ASAP7_75t_R
set MAX_FANOUT            24

# Cells barred from repair, as in synthesis
set DONT_USE              {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------
# Spare groups placed with the function cells (spare_place.tcl)
set SPARES_PLACED         [expr {$FLOW_RELEASE eq "2.0"}]

# Release 2.0 keeps release 1.3's core, so that the top's floorplan holds
# and the die stays within its goal. Sized from release 1.3's cells at 54%,
# it would be 7,411 um2 and the die 7,908 um2, over the goal of 7,850.
set CORE_SIZE             [expr {$FLOW_RELEASE eq "2.0" ? {60.588 121.23} : {}}]

# Release 2.0 turns off the repairs of nets that switching neighbours may
# disturb, which no limit of the specification asks for. At release 1.3's
# top they were 8,164 buffers in 6,955 nets, most of them wires over the
# partitions, and drew 4.4 mW on the workload.
set NOISE_CURES           [expr {$FLOW_RELEASE eq "2.0" ? 0 : {}}]
