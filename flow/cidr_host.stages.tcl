# ============================================================================
# cidr_host.stages.tcl  Partition settings after placement, by stage
# ============================================================================

set CORNERS               {slow fast}
set VIEW_CORNERS          {slow typical fast}

# Test ports under case analysis in the functional constraints, left free
# during repair so that one pass covers the shift and BIST modes too
set FREE_TEST_PORTS       {test_mode scan_en bist_en}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Budget inside the partition, from its clock pin to every register and SRAM
# clock pin at the slow corner with the late derate
set CLOCK_NAME            clk
set CLOCK_INSERTION       225
set CLOCK_INSERTION_BAND  17.5
set CLOCK_WINDOW_ENFORCED 1
set CLOCK_WIRE_LAYER      M5
set CLOCK_BUFFERS         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER     BUFx12f_ASAP7_75t_L
set CLOCK_ROOT_DELAY      {BUFx4_ASAP7_75t_L}
set SRAM_MASTER           fakeregfile_128x64
set SRAM_CLOCK_PINS       {wclk rclk}
# Each SRAM clock buffer drives one 25 fF pin. A BUFx12f there was the
# partition's IR-drop hot spot.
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

# Hold is met with margin here, as the flat timing of the top reads a
# partition's hold 4 to 6 ps worse than the partition alone
set HOLD_MARGIN           10
set SETUP_MARGIN          0
# Release 2.0 gives the slack above 30 ps back for power after the tree
# (lever L7), and keeps 28 ps on the routed database, against the target
# of +25 ps
set RECOVER_POWER_MARGIN  [expr {$FLOW_RELEASE eq "2.0" ? 30 : {}}]

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Hold is mended on extracted wires with a margin for the 4 to 6 ps that
# flat timing and sign-off read worse. A clock leaf over the slew limit
# moves one size up.
set ECO_HOLD_MARGIN       6
set ECO_HOLD_BUFFER_PERCENT 2
# Release 2.0's first sign-off read the partition's hold 2.6 ps below the
# flow's (+7.97 ps against +10.6), on input ports timed from a register's
# clock pin into registers clocked later, so its ECO keeps a wider margin
if {$FLOW_RELEASE eq "2.0"} {
    set ECO_HOLD_MARGIN         12
    set ECO_HOLD_BUFFER_PERCENT 3
}
set ECO_SETUP_MARGIN      [expr {$FLOW_RELEASE eq "2.0" ? 28 : 0}]
set ECO_CLOCK_LEAF        clkbuf_leaf_*
set ECO_CLOCK_SLEW        75
set ECO_CLOCK_UPSIZE      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Global routes that overflow stop the stage before detailed routing
set MAX_OVERFLOW          0

set DETAILED_ROUTE_BOTTOM_LAYER M1

# Layer kept off the SRAMs' M4 pins, out to the M4 obstruction inside
set SRAM_PIN_COVER_LAYER  M5
set SRAM_PIN_COVER_REACH  0.096

# Fill of every flavour: the router fills each row's gaps to match the
# threshold voltage of the cells beside them
set FILL_CELLS            {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_*
                           DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}
