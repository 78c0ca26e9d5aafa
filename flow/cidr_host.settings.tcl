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
