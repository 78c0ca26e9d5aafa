# ============================================================================
# spares.tcl  Spare cell groups of each level
# ============================================================================

# Lattice pitch in um
set SPARE_PITCH [dict get {cidr_host 22 cidr 22} $level]

# Kind, cell and count of a group
set SPARE_GROUP {
    {flop   SDFHx1_ASAP7_75t_R  1}
    {nand2  NAND2x1_ASAP7_75t_R 2}
    {nor2   NOR2x1_ASAP7_75t_R  2}
    {ao22   AO22x1_ASAP7_75t_R  2}
    {inv    INVx2_ASAP7_75t_R   2}
    {buf    BUFx4_ASAP7_75t_R   1}
    {tielo  TIELOx1_ASAP7_75t_R 1}
}

# Window that must hold a group's cells around its anchor, in um and rows
set SPARE_WINDOW_HALF_WIDTH 4.0
set SPARE_WINDOW_ROWS       3

# Row orientations allowed for a cell, where a cell needs it
set SPARE_ROW_ORIENT {}

# Routing rounds, each moving the spares that the router left a marker at
set SPARE_ROUTE_ROUNDS 3

# Nets with a non-default rule are held too, so that the clock tree's
# root keeps its wires. The failure target leaves them free, as release
# 1.1's stage did, to see the stage's wire check fail.
set SPARE_HOLD_NDR [expr {[info exists ::env(SPARE_HOLD_NDR)] ? $::env(SPARE_HOLD_NDR) : 1}]
