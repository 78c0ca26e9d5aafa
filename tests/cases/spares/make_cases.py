#!/usr/bin/env python3
# ============================================================================
# make_cases.py  DEF cases of the spare report self-test
# ============================================================================

# good.def holds the lower rows of a cut-down partition, with a spare
# group at every lattice point that has logic within half a pitch. The bad
# cases leave out the first group (group_missing.def), take one input of
# the second off its tie net (input_floating.def) or join one of its
# outputs to a function cell (output_on_net.def).

import argparse
import math
import os

UNITS = 1000
ROW_Y0 = 1350
ROW_HEIGHT = 270
ROWS = 24
SITE = 54
CORE_X0 = 1350
SITES = 1050

# Instance suffix, master, width in um and input pins of one group, in row order
GROUP = [
    ("flop",    "SDFHx1",  1.350, ["CLK", "D", "SE", "SI"]),
    ("nand2_0", "NAND2x1", 0.324, ["A", "B"]),
    ("nand2_1", "NAND2x1", 0.324, ["A", "B"]),
    ("nor2_0",  "NOR2x1",  0.324, ["A", "B"]),
    ("nor2_1",  "NOR2x1",  0.324, ["A", "B"]),
    ("ao22_0",  "AO22x1",  0.486, ["A1", "A2", "B1", "B2"]),
    ("ao22_1",  "AO22x1",  0.486, ["A1", "A2", "B1", "B2"]),
    ("inv_0",   "INVx2",   0.216, ["A"]),
    ("inv_1",   "INVx2",   0.216, ["A"]),
    ("buf",     "BUFx4",   0.378, ["A"]),
    ("tielo",   "TIELOx1", 0.162, []),
]

# Function cells: name, master, width in um, x in um, row and orientation
FUNCTION = [
    ("u_regs.cfg_rdata\\[3\\]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_L",  1.350, 8.100,  14, "N"),
    ("_16789_",                            "AO32x1_ASAP7_75t_R",  0.432, 14.040, 20, "N"),
    ("_16790_",                            "INVx1_ASAP7_75t_SL",  0.162, 19.980, 6,  "N"),
    ("input12",                            "BUFx2_ASAP7_75t_R",   0.270, 24.030, 12, "N"),
    ("_16791_",                            "NOR2x1_ASAP7_75t_R",  0.324, 31.050, 16, "N"),
    ("_16792_",                            "OA332x1_ASAP7_75t_L", 0.594, 32.400, 20, "N"),
    ("_28744_",                            "TIEHIx1_ASAP7_75t_L", 0.162, 26.028, 18, "N"),
]

# Fill, decap and tap cells: name, master, x in um and row
PHYSICAL = [
    ("FILLER_12_40", "DECAPx10_ASAP7_75t_SL", 14.040, 12),
    ("FILLER_12_71", "FILLERxp5_ASAP7_75t_R", 33.048, 12),
    ("TAP_1036",     "TAPCELL_ASAP7_75t_R",   1.350,  12),
]


def dbu(value):
    return round(value * UNITS)


def site_x(value):
    return CORE_X0 + round((value - CORE_X0) / SITE) * SITE


def row_y(row):
    return ROW_Y0 + row * ROW_HEIGHT


def row_orient(row):
    return "N" if row % 2 == 0 else "FS"


# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------
def tcl_round(value):
    fraction, whole = math.modf(value)
    if abs(fraction) >= 0.5:
        whole += math.copysign(1, value)
    return int(whole)


def lattice_points(pitch):
    x0, y0 = CORE_X0, ROW_Y0
    width, height = SITES * SITE, ROWS * ROW_HEIGHT
    row_count = math.ceil(2.0 * height / pitch) + 1
    column_count = math.ceil(width / pitch) + 1
    step_y = height / (row_count - 1)
    step_x = width / (column_count - 1)
    points = []
    for row in range(row_count):
        shift = 0.5 if row % 2 else 0.0
        for column in range(column_count - 1 if row % 2 else column_count):
            points.append((tcl_round(x0 + (column + shift) * step_x), tcl_round(y0 + row * step_y)))
    return points


def points_with_logic(pitch):
    centres = [(site_x(dbu(x)) + dbu(width) // 2, row_y(row) + ROW_HEIGHT // 2)
               for _, _, width, x, row, _ in FUNCTION]
    return [(x, y) for x, y in lattice_points(pitch)
            if any(abs(cx - x) + abs(cy - y) <= pitch // 2 for cx, cy in centres)]


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A group takes one unflipped row nearest its point, centred on it
def group_place(point):
    x, y = point
    row = min(range(0, ROWS, 2), key=lambda row: abs(row_y(row) + ROW_HEIGHT // 2 - y))
    return x - dbu(sum(width for _, _, width, _ in GROUP)) // 2, row


def spare_components(number, x, row):
    lines = []
    x = site_x(x)
    for kind, master, width, _ in GROUP:
        lines.append(f"    - spare_g{number:03d}_{kind} {master}_ASAP7_75t_R + PLACED ( {x} {row_y(row)} ) {row_orient(row)} ;")
        x += dbu(width)
    return lines


def tie_net(number, dropped=None):
    pins = [f"( spare_g{number:03d}_tielo L )"]
    for kind, _, _, inputs in GROUP:
        pins += [f"( spare_g{number:03d}_{kind} {pin} )" for pin in inputs if (kind, pin) != dropped]
    lines = [f"    - spare_g{number:03d}_lo"]
    for start in range(0, len(pins), 6):
        lines.append("      " + " ".join(pins[start:start + 6]))
    lines[-1] += " + USE SIGNAL ;"
    return lines


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def write_case(name, groups, dropped=None, output_net=False):
    components = []
    for cell, master, _, x, row, orient in FUNCTION:
        components.append(f"    - {cell} {master} + PLACED ( {site_x(dbu(x))} {row_y(row)} ) {orient} ;")
    for cell, master, x, row in PHYSICAL:
        components.append(f"    - {cell} {master} + PLACED ( {site_x(dbu(x))} {row_y(row)} ) {row_orient(row)} ;")
    components.append("    - u_free_tags.u_fifo_sram.u_sram.u_macro fakeregfile_128x64\n"
                      "      + FIXED ( 59940 1350 ) N + HALO 1080 1080 1080 1080 ;")
    for number, x, row in groups:
        components += spare_components(number, x, row)

    second = groups[1][0] if len(groups) > 1 else groups[0][0]
    buffer_x = site_x(dbu(FUNCTION[3][3])) + 135
    buffer_y = row_y(FUNCTION[3][4]) + 135
    nets = [
        "    - bist_cmd[0] ( PIN bist_cmd[0] ) ( input12 A ) + USE SIGNAL",
        f"      + ROUTED M3 ( {buffer_x} {buffer_y} ) ( * 9405 )",
        f"      NEW M2 ( {buffer_x} {buffer_y} ) VIA23 ;",
        "    - _00001_ ( input12 Y ) ( _16790_ A ) ( u_regs.cfg_rdata\\[3\\]$_SDFF_PP0_ SI ) + USE SIGNAL ;",
    ]
    if output_net:
        nets.append(f"    - _00002_ ( spare_g{second:03d}_inv_0 Y ) ( _16792_ A1 ) + USE SIGNAL ;")
    for number, _, _ in groups:
        nets += tie_net(number, dropped if number == second else None)
    net_count = sum(line.lstrip().startswith("- ") for line in nets)

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN cidr_host ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        "DIEAREA ( 0 0 ) ( 70000 36300 ) ;",
    ]
    lines += [f"ROW ROW_{row} asap7sc7p5t {CORE_X0} {row_y(row)} {row_orient(row)} DO {SITES} BY 1 STEP {SITE} 0 ;"
              for row in range(ROWS)]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS"]
    lines += ["PINS 1 ;", "    - bist_cmd[0] + NET bist_cmd[0] + DIRECTION INPUT + USE SIGNAL ;", "END PINS"]
    lines += [f"NETS {net_count} ;"] + nets + ["END NETS", "END DESIGN"]

    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the DEF cases of the spare report self-test")
    parser.add_argument("--pitch", type=float, default=22.0, help="lattice pitch in um")
    args = parser.parse_args()

    points = points_with_logic(dbu(args.pitch))
    if len(points) < 3:
        raise SystemExit(f"only {len(points)} lattice points have logic at a pitch of {args.pitch:g} um")
    groups = [(number, *group_place(point)) for number, point in enumerate(points)]

    write_case("good.def", groups)
    write_case("group_missing.def", groups[1:])
    write_case("input_floating.def", groups, dropped=("nand2_1", "B"))
    write_case("output_on_net.def", groups, output_net=True)


if __name__ == "__main__":
    main()
