#!/usr/bin/env python3
# ============================================================================
# ir_hot_spots.py  IR hot-spot record and drop maps of a level
# ============================================================================

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib
from collections import Counter

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
GROUND_NETS = ("VSS",)
PHYSICAL_PREFIXES = ("FILLER_", "TAP_", "PHY_")
# The files give voltages to 1 uV
VOLTAGE_TOLERANCE = 2e-6


class RecordError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_def(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise RecordError(f"{path}: cannot read ({error})")
    text = re.sub(r"(^|\s)#.*$", "", text, flags=re.M)

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not (units and die and section):
        raise RecordError(f"{path}: no UNITS, rectangular DIEAREA or COMPONENTS section")

    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    cells = set()
    names = set()
    for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        names.add(found.group(1))
        if "_ASAP7_75t_" in found.group(2):
            cells.add(found.group(1))
    if not cells:
        raise RecordError(f"{path}: no standard cell")
    return box, names, cells


def read_voltages(path, net, supply):
    if not os.path.isfile(path):
        raise RecordError(f"{path}: missing, so net {net} has no record")
    nodes = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            raise RecordError(f"{path}: header is {header}, expected {HEADER}")
        for number, fields in enumerate(rows, start=2):
            try:
                if len(fields) != len(HEADER) or fields[1] != net or not fields[0]:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError
            except ValueError:
                raise RecordError(f"{path}:{number}: cannot read '{','.join(fields)}'")
            nodes.append((fields[0], fields[2], x, y, volts))
    if not nodes:
        raise RecordError(f"{path}: no node")

    # A node beyond the rail's nominal means the supply given here is wrong
    nominal = 0.0 if net in GROUND_NETS else supply
    beyond = [node for node in nodes if (node[4] < -VOLTAGE_TOLERANCE if nominal == 0.0 else node[4] > nominal + VOLTAGE_TOLERANCE)]
    if beyond:
        raise RecordError(f"{path}: {len(beyond)} nodes beyond the nominal {nominal} V, first {beyond[0][0]} at {beyond[0][4]} V")
    return [(name, layer, x, y, abs(volts - nominal)) for name, layer, x, y, volts in nodes]


# ----------------------------------------------------------------------------
# Hot spots
# ----------------------------------------------------------------------------
def hot_spots(nodes, share, bin_um):
    worst = max(node[4] for node in nodes)
    threshold = share * worst
    bins = {}
    for node in nodes:
        if node[4] >= threshold and worst > 0:
            bins.setdefault((int(node[2] // bin_um), int(node[3] // bin_um)), []).append(node)

    regions = []
    unseen = set(bins)
    while unseen:
        start = unseen.pop()
        stack, members = [start], []
        while stack:
            column, row = stack.pop()
            members.extend(bins[(column, row)])
            for step_x in (-1, 0, 1):
                for step_y in (-1, 0, 1):
                    neighbour = (column + step_x, row + step_y)
                    if neighbour in unseen:
                        unseen.remove(neighbour)
                        stack.append(neighbour)
        regions.append(members)

    regions.sort(key=lambda members: -max(node[4] for node in members))
    return worst, threshold, regions


def region_summary(members, supply):
    ranked = sorted(members, key=lambda node: -node[4])
    logic = [node for node in ranked if not node[0].startswith(PHYSICAL_PREFIXES)]
    modules = Counter(node[0].rsplit(".", 1)[0] for node in members if "." in node[0])
    return {
        "box": (min(node[2] for node in members), min(node[3] for node in members),
                max(node[2] for node in members), max(node[3] for node in members)),
        "nodes": len(members),
        "worst": ranked[0],
        "worst_mv": 1000 * ranked[0][4],
        "worst_pct": 100 * ranked[0][4] / supply,
        "instances": [node[0] for node in logic[:3]],
        "modules": [name for name, _ in modules.most_common(2)],
    }


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
RAMP = [(0.0, (20, 30, 120)), (0.25, (30, 120, 220)), (0.5, (40, 190, 90)),
        (0.75, (240, 210, 40)), (1.0, (220, 30, 30))]
EMPTY = (90, 90, 90)
OUTLINE = (255, 255, 255)
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "%": "101001010100101",
}


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_text(pixels, left, top, text, size):
    for index, character in enumerate(text):
        glyph = FONT[character]
        for bit, value in enumerate(glyph):
            if value == "1":
                for row in range(size):
                    for column in range(size):
                        y = top + (bit // 3) * size + row
                        x = left + index * 4 * size + (bit % 3) * size + column
                        if 0 <= y < len(pixels) and 0 <= x < len(pixels[0]):
                            pixels[y][x] = OUTLINE


def draw_map(path, nodes, die, worst, regions, supply):
    die_x0, die_y0, die_x1, die_y1 = die
    width_um, height_um = die_x1 - die_x0, die_y1 - die_y0
    bin_um = max(0.5, max(width_um, height_um) / 300)
    columns, rows = math.ceil(width_um / bin_um), math.ceil(height_um / bin_um)
    zoom = max(1, 800 // max(columns, rows))

    # Worst drop of each bin, then empty bins take a neighbour's for two
    # passes to close the gaps between rails; larger holes (macros) stay grey
    grid = [[None] * columns for _ in range(rows)]
    for node in nodes:
        column = min(columns - 1, max(0, int((node[2] - die_x0) / bin_um)))
        row = min(rows - 1, max(0, int((node[3] - die_y0) / bin_um)))
        if grid[row][column] is None or node[4] > grid[row][column]:
            grid[row][column] = node[4]
    for _ in range(2):
        filled = [line[:] for line in grid]
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is None:
                    around = [grid[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                              if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                    if around:
                        filled[row][column] = max(around)
        grid = filled

    # Map with the die's origin at the bottom left
    map_width, map_height = columns * zoom, rows * zoom
    legend = 24 * 3 + 40
    pixels = [[(0, 0, 0)] * (map_width + legend) for _ in range(map_height)]
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            rgb = EMPTY if value is None else colour(value / worst if worst > 0 else 0.0)
            for y in range((rows - 1 - row) * zoom, (rows - row) * zoom):
                pixels[y][column * zoom:(column + 1) * zoom] = [rgb] * zoom

    def to_pixel(x_um, y_um):
        x = int((x_um - die_x0) / bin_um * zoom)
        y = map_height - 1 - int((y_um - die_y0) / bin_um * zoom)
        return min(map_width - 1, max(0, x)), min(map_height - 1, max(0, y))

    # Hot spots outlined a few pixels wide of their nodes, so that a spot on
    # a single rail stays visible
    for region in regions:
        left, bottom = to_pixel(region["box"][0], region["box"][1])
        right, top = to_pixel(region["box"][2], region["box"][3])
        for margin in (5, 6):
            x0, x1 = max(0, left - margin), min(map_width - 1, right + margin)
            y0, y1 = max(0, top - margin), min(map_height - 1, bottom + margin)
            for x in range(x0, x1 + 1):
                pixels[y0][x] = pixels[y1][x] = OUTLINE
            for y in range(y0, y1 + 1):
                pixels[y][x0] = pixels[y][x1] = OUTLINE

    # Colour bar, 0 at the bottom and the worst drop at the top
    bar_left, bar_top, bar_bottom = map_width + 12, 24, map_height - 24
    for y in range(bar_top, bar_bottom):
        rgb = colour((bar_bottom - y) / (bar_bottom - bar_top))
        pixels[y][bar_left:bar_left + 16] = [rgb] * 16
    draw_text(pixels, bar_left - 8, 4, f"{1000 * worst:.2f}mV", 2)
    draw_text(pixels, bar_left - 8, bar_top + 12, f"{100 * worst / supply:.2f}%", 2)
    draw_text(pixels, bar_left, bar_bottom + 6, "0", 2)
    write_png(path, pixels)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Record the IR hot spots of a level from sign-off's voltage files")
    parser.add_argument("--level", required=True)
    parser.add_argument("--ir-dir", required=True, help="folder holding NET.voltage.csv")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="nominal VDD in V")
    parser.add_argument("--share", type=float, default=0.8, help="hot spot from this share of the worst drop")
    parser.add_argument("--bin", type=float, default=10.0, help="grid bin in um")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    records = {}
    try:
        die, names, cells = read_def(args.def_path)
        for net in args.nets:
            path = os.path.join(args.ir_dir, f"{net}.voltage.csv")
            nodes = read_voltages(path, net, args.supply)
            seen = {node[0] for node in nodes}
            unknown = seen - names
            if unknown:
                raise RecordError(f"{path}: {len(unknown)} instances not in {args.def_path}, first {sorted(unknown)[0]}")
            missing = cells - seen
            if missing:
                raise RecordError(f"{path}: {len(missing)} standard cells of {args.def_path} have no node, first {sorted(missing)[0]}")
            worst, threshold, regions = hot_spots(nodes, args.share, args.bin)
            records[net] = (path, nodes, worst, threshold, [region_summary(members, args.supply) for members in regions])
    except RecordError as error:
        print(f"IR record of {args.level} FAILED: {error}", file=sys.stderr)
        return 1

    # Table and text
    os.makedirs(args.out_dir, exist_ok=True)
    stem = os.path.join(args.out_dir, f"{args.level}_hot_spots")
    columns = ["level", "net", "region", "x_min_um", "y_min_um", "x_max_um", "y_max_um", "nodes",
               "worst_mv", "worst_pct", "worst_x_um", "worst_y_um", "worst_instance", "logic_instances", "modules"]
    lines = [
        f"IR hot spots of {args.level}: static drop from {args.ir_dir}, supply {args.supply} V.",
        f"A hot spot is every node within {100 * args.share:.0f}% of the net's worst drop, in {args.bin:g} um bins",
        "merged where they touch. This record does not judge the drop limit, which sign-off does.",
        "",
    ]
    with open(stem + ".tsv", "w") as table:
        table.write("\t".join(columns) + "\n")
        for net, (path, nodes, worst, threshold, regions) in records.items():
            worst_node = max(nodes, key=lambda node: node[4])
            lines.append(f"{net}: {len(nodes)} nodes read from {path}")
            lines.append(f"{net}: worst drop {1000 * worst:.2f} mV ({100 * worst / args.supply:.3f}% of supply) "
                         f"at {worst_node[0]} ({worst_node[2]:.3f}, {worst_node[3]:.3f}) um")
            lines.append(f"{net}: {len(regions)} regions at or above {1000 * threshold:.2f} mV")
            lines.append(f"  {'Region':<7} {'Box, um':<32} {'Nodes':>6} {'mV':>6} {'%':>6}  Worst instance / logic instances / modules")
            for number, region in enumerate(regions, start=1):
                box = region["box"]
                worst_name, _, worst_x, worst_y, _ = region["worst"]
                table.write("\t".join(str(value) for value in [
                    args.level, net, number, f"{box[0]:.3f}", f"{box[1]:.3f}", f"{box[2]:.3f}", f"{box[3]:.3f}",
                    region["nodes"], f"{region['worst_mv']:.3f}", f"{region['worst_pct']:.4f}",
                    f"{worst_x:.3f}", f"{worst_y:.3f}", worst_name,
                    ",".join(region["instances"]) or "-", ",".join(region["modules"]) or "-"]) + "\n")
                box_text = f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})"
                lines.append(f"  {number:<7} {box_text:<32} {region['nodes']:>6} {region['worst_mv']:>6.2f} "
                             f"{region['worst_pct']:>5.3f}%  {worst_name} / {', '.join(region['instances']) or '-'}"
                             f" / {', '.join(region['modules']) or '-'}")
            picture = os.path.join(args.out_dir, f"{args.level}_{net}.png")
            draw_map(picture, nodes, die, worst, regions, args.supply)
            lines.append(f"{net}: map {picture}")
            lines.append("")
    with open(stem + ".txt", "w") as text:
        text.write("\n".join(lines))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
