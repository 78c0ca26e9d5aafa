# ============================================================================
# cidr.stages.tcl  Top settings after placement, by stage
# ============================================================================

set CORNERS               {slow fast}
set VIEW_CORNERS          {slow typical fast}
set FREE_TEST_PORTS       {test_mode scan_en bist_en}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The unit's window for every register and SRAM clock pin at the slow
# corner. The top's figure is recorded here; the flat clock script judges
# the whole unit, partitions included, against the limits.
set CLOCK_NAME            clk
set CLOCK_INSERTION       520
set CLOCK_INSERTION_BAND  27.5
set CLOCK_WINDOW_ENFORCED 0
set CLOCK_WIRE_LAYER      M5
set CLOCK_BUFFERS         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Release 2.0 builds the trees under the taps and gates without BUFx12f:
# in its run N2 the 1,194 BUFx12f leaves drew 4.3 mW of the top's 8.1 mW
# of clock buffers on the workload
if {$FLOW_RELEASE eq "2.0"} {
    set CLOCK_BUFFERS     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
}
set CLOCK_ROOT_BUFFER     BUFx12f_ASAP7_75t_L
set CLOCK_ROOT_DELAY      {}
set SRAM_MASTER           fakeregfile_128x64
set SRAM_CLOCK_PINS       {wclk rclk}
set SRAM_CLOCK_BUFFER     BUFx6f_ASAP7_75t_L
set SRAM_FEED_CANDIDATES  4
set SRAM_CLOCK_BAND       15
set SRAM_DELAY_BUFFER     BUFx2_ASAP7_75t_L
set SRAM_DELAY_LIMIT      6
# Release 2.0 feeds an SRAM from no net that reaches it more than this
# past the registers' mean, in ps: in its first partition run two SRAMs
# took a feed 22 to 26 ps late over one 27 ps early, and broke the window
set SRAM_LATE_LIMIT       [expr {$FLOW_RELEASE eq "2.0" ? 8 : {}}]
# Release 2.0 puts each SRAM clock buffer on the nearest M5 strap pair
set SRAM_BUFFER_AT_STRAPS [expr {$FLOW_RELEASE eq "2.0"}]
set CLOCK_GATE_CELL       ICGx1_ASAP7_75t_*

# Trunk along the strip under the partitions, one tap per region and per
# partition clock pin (clock_trunk.tcl). A partition's own tree takes 219
# to 239 ps from its pin, so its pin is held that much ahead of the
# registers' mean. R3's outline was signed off on the builder's own tree
# and keeps it.
set CLOCK_TRUNK           [expr {$OUTLINE ne "r3"}]
set CLOCK_TRUNK_BUFFER    BUFx16f_ASAP7_75t_L
set CLOCK_TRUNK_SPAN      105
set CLOCK_TRUNK_DEPTH     0.54
# The router keeps no wide rule on M2 to M7 of this kit: such wire is
# written at the least width without the rule's spacing, so the trunk's
# rule doubles the spacing alone.
set CLOCK_TRUNK_RULE      {-spacing *2}
# Layers of every clock net that reaches no register, the trunk and the
# upper levels of the trees alike (set_routing_layers -clock)
set CLOCK_TRUNK_LAYERS    M6-M7
set CLOCK_TAP_BUFFER      BUFx12f_ASAP7_75t_L
set CLOCK_STRIP_REGIONS   8
set CLOCK_WEST_REGIONS    3
# A partition's registers average 226 ps after its clock pin (219 to 239
# ps, run P8). A tap that stays within half a delay step of the target
# cannot be moved nearer, so the band is a little over half the step.
set CLOCK_BLOCK_LATENCY   226
set CLOCK_TAP_BAND        10
# Early taps are lifted by delay cells, each about 19 ps at the slow corner
set CLOCK_TAP_DELAY_CELL  BUFx2_ASAP7_75t_L
set CLOCK_TAP_DELAY_STEP  19
set CLOCK_TAP_ROUNDS      4

set HOLD_MARGIN           10
# Release 2.0 repairs hold on the global routes alone, not on the
# placement's estimates after the tree. In its run N2, 11,880 hold buffers
# drew 2.5 mW, and two on host3_req0_ready, still 41 ps over hold at the
# fast corner, cost the flat path into the partition's skid gate 68 ps.
set CTS_HOLD_REPAIR       [expr {$FLOW_RELEASE ne "2.0"}]
# Routed setup came out 0 to 15 ps at the top, and flat timing reads it
# 2 ps worse, so the repairs before routing keep 10 ps in hand
set SETUP_MARGIN          10
# Release 2.0 gives the slack above 35 ps back for power after the tree
# (lever L7); at 28 ps the top drew 0.3 mW more in trial N9
set RECOVER_POWER_MARGIN  [expr {$FLOW_RELEASE eq "2.0" ? 35 : {}}]

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Hold is mended on extracted wires where a corner reads under a margin
# for the few ps that sign-off reads worse, and setup under 5 ps, since
# flat timing reads the top's setup about 2 ps worse than the flow (run
# T54 left +0.3 ps). A clock leaf over the slew limit moves one size up.
set ECO_HOLD_MARGIN       1
set ECO_HOLD_BUFFER_PERCENT 0.5
# Release 2.0's trial N3 left +8.3 ps of hold flat on the top's scan
# links, against the target of +8 ps.
if {$FLOW_RELEASE eq "2.0"} {
    set ECO_HOLD_MARGIN         11
    set ECO_HOLD_BUFFER_PERCENT 1
}
set ECO_SETUP_MARGIN      5
# Release 2.0 targets +25 ps of setup at the top and flat, and flat timing
# reads the top's paths about 2 ps worse than the top's own
if {$FLOW_RELEASE eq "2.0"} { set ECO_SETUP_MARGIN 30 }
set ECO_CLOCK_LEAF        clkbuf_leaf_*
set ECO_CLOCK_SLEW        75
# Sign-off keeps registers on port paths within 5% of the period (44.45 ps)
# of the mean clock arrival; in run R2 ten behind one gated leaf were 45.2
# ps late
set ECO_PORT_SKEW         38
set ECO_PORT_PATTERNS     {host* dev* ahb_* irq}
set ECO_CLOCK_UPSIZE      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Hold is repaired ahead of setup on the global routes (route.tcl)
set GRT_HOLD_FIRST        1

# The clock nets are routed globally ahead of the signal nets (route.tcl),
# so that the strip's congestion cannot lead the trunk and the tree round it
set GRT_CLOCK_FIRST       $CLOCK_TRUNK

# The first pass goes on to detailed routing with the overflow that the
# placement left in the strip, so that the router's result can be read
set MAX_OVERFLOW          5000

# The router stays off M1 at the top: its patches there met an OR2x2's
# contacts and broke the deck's V0.M1.AUX.3 rule twice in run T13, which
# no stock block breaks.
set DETAILED_ROUTE_BOTTOM_LAYER M2

set SRAM_PIN_COVER_LAYER  M5
set SRAM_PIN_COVER_REACH  0.096

set FILL_CELLS            {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                           DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
