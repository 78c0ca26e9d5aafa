# ============================================================================
# cidr.settings.tcl  Top flow settings by stage
# ============================================================================

set BLOCKS {cidr_host}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set SITE                  asap7sc7p5t
set CHANNEL               10.0
set NORTH_BAND            3.24

# Outline: the wider one at 1.82:1 (wide), whose west zone holds the
# AHB-Lite slave, the TAP and the BIST engine in a region of FENCE_WIDTH by
# the FENCE_SPAN above the strip, R3's at 1.68:1 (r3), or the 2:1 trial of
# run T55 (wide2). A run may name the outline in the environment.
set WEST_ZONE_UNITS       {u_regs.* u_tap.* u_bist.*}
set OUTLINE               wide
if {[info exists ::env(OUTLINE)]} {
    set OUTLINE $::env(OUTLINE)
}
switch $OUTLINE {
    r3 {
        set CORE_MARGIN           2.7
        set WEST_ZONE             24.0
        set STRIP_HEIGHT          54.0
        set FENCE_SEEDS           {}
    }
    wide {
        set CORE_MARGIN           1.35
        set WEST_ZONE             48.0
        set STRIP_HEIGHT          54.0
        set FENCE_SEEDS           $WEST_ZONE_UNITS
        set FENCE_SPAN            {0.0 24.0}
        set FENCE_WIDTH           20.0
    }
    wide2 {
        set CORE_MARGIN           1.35
        set WEST_ZONE             65.6
        set STRIP_HEIGHT          46.17
        set FENCE_SEEDS           $WEST_ZONE_UNITS
        set FENCE_SPAN            {0.0 24.0}
        set FENCE_WIDTH           20.0
    }
    default {
        error "no outline $OUTLINE"
    }
}
set BLOCK_INDEX           {u_host(\d+)}
set BLOCK_HALO            1.08

# Device buffer SRAMs: u_dev<d>_lane<l>, lane 0 mirrored left of the
# device's lane logic column and lane 1 to its right
set DEVICE_SRAM           {u_dev(\d+)_lane(\d+)}
set LANE_COLUMN           18.9
set SRAM_SOUTH_GAP        3.24
set MACRO_HALO            1.08
set HOLD_BUFFERS_PER_PIN  5
set HOLD_BUFFER_CELL      BUFx2_ASAP7_75t_L
set HOLD_STRIP_DENSITY    30

# Taps
set TAP_CELL              TAPCELL_ASAP7_75t_L
set TAP_DISTANCE          25

# Pins
set PIN_LAYER             M5
set WEST_PIN_LAYER        M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set RAIL_WIDTH            0.018
set M5_STRAP              {-width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3}
set M6_STRAP              {-width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513}
set SRAM_M5_STRAP         {-width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.6}
# Left, bottom, right and top margins of the SRAM grid, which cut the
# core grid's straps; release 1.x uses the instance's own halo
set SRAM_GRID_HALO        [expr {$FLOW_RELEASE eq "2.0" ? {1.08 0.2 1.08 1.08} : {}}]
set M7_STRAP              {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0}

# Bumps at a 50 um pitch, VDD and VSS by turns in both directions. M9
# straps run under the bump columns and M8 straps along the rows, VDD and
# VSS by turns, so that every 16 um pad covers straps of both nets.
set BUMP_PITCH            50.0
set BUMP_PAD              16.0
set BUMP_FIRST_ROW        10.0
set TOP_STRAP_WIDTH       0.96
set M8_STRAPS_PER_BUMP    16
set M9_STRAPS_PER_BUMP    16
set M6_M7_CUT_PITCH       0.078
set M8_M9_CUT_PITCH       0.114

# The bumps feed the top, and sign-off takes them as sources, so its supply
# nets have no pins
set POWER_GRID_CHECK      {-dont_require_terminals}

# The platform gives M8 and M9 no resistance
set TOP_LAYER_RESISTANCE  {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set MIN_ROUTING_LAYER     M2
set MAX_ROUTING_LAYER     M7
set MIN_CLOCK_LAYER       M4
set ROUTING_ADJUSTMENT    0.25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains by clock port, as bits of scan_in and scan_out; bits 0 to 15 are
# the partitions' own chains
set SCAN_CHAINS           {clk {16 17 18 19} tck {20}}
set BLOCK_SCAN_CHAINS     4
set SCAN_ENABLE           scan_en
set SYNC_FIRST_STAGE      {*.stage1$*}
set SCAN_BAND_UM          5.4
set SCAN_MUX_SUFFIX       _scan_mux
set SCAN_PORT_BUFFER      BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set PLACE_DENSITY         0.65

# The region for the west zone's units (cidr.fence.tcl) is drawn where the
# outline's FENCE_SEEDS names instances, FENCE_SPAN giving its lower and
# upper edge above the strip's top. In run T22 a 24 x 44 um region in R3's
# narrower zone pushed the zone's other cells into the strip, and global
# routing overflowed by 11,581 tracks, so R3's outline has none.
set FENCE_PORTS           {ahb_* irq tck tms tdi tdo trst_n}
set FENCE_MAX_FILL        50

# Every port has a buffer of its own. Added after global placement, they
# crowded the channels and the strip, and global routing overflowed by
# 26,524 tracks; they go in ahead of it (place.tcl), with the host ports'
# buffers in the north band.
set BUFFER_PORTS          1
set PORT_BUFFERS_PLACED   1
set CASE_PORT_BUFFERS     {}
set PORT_BUFFER_CELL      BUFx4_ASAP7_75t_R
set MAX_FANOUT            24

# Cells barred from repair, as in synthesis
set DONT_USE              {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_*}

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------
# Spare groups placed with the function cells (spare_place.tcl)
set SPARES_PLACED         [expr {$FLOW_RELEASE eq "2.0"}]

# Release 2.0 turns off the repairs of nets that switching neighbours may
# disturb, which no limit of the specification asks for. At release 1.3's
# top they were 8,164 buffers in 6,955 nets, most of them wires over the
# partitions, and drew 4.4 mW on the workload.
set NOISE_CURES           [expr {$FLOW_RELEASE eq "2.0" ? 0 : {}}]
