#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Workload power of a level by group of cells
# ============================================================================
"""Groups the power of every cell of a level, as flow/power_groups.tcl
wrote it from a sign-off run, by what the cells do, and counts them."""

import argparse
import csv
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PORT_BUFFER = re.compile(r"^(input|output)\d+$|_port_buffer$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPAIR_BUFFER = re.compile(r"^(load_slew|rebuffer|max_length|max_cap|fanout|wire|split|buffer|gain)\d+$")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}

GROUPS = [
    ("sram", "SRAMs"),
    ("clock_buffers", "Clock network: buffers and delay cells"),
    ("clock_gates", "Clock network: clock gates"),
    ("clock_pins", "Clock network: registers' clock pins"),
    ("registers", "Registers, beyond their clock pins"),
    ("logic", "Combinational logic"),
    ("port_buffers", "Port buffers"),
    ("repair_buffers", "Repair buffers"),
    ("hold_buffers", "Hold buffers"),
    ("spares", "Spare cells"),
    ("blocks", "Hardened partitions (their own run)"),
]


class BreakdownError(Exception):
    pass


def clean(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    """Cell of each instance, the driver of each net and each instance's pins."""
    try:
        text = open(path).read()
    except OSError as error:
        raise BreakdownError(f"{path}: cannot read ({error})")
    cells, pins, driver = {}, {}, {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        cells[name] = master
        pins[name] = connections
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = name
    if not cells:
        raise BreakdownError(f"{path}: no instances read")
    return cells, pins, driver


def clock_network(cells, pins, driver):
    """Buffers, inverters and clock gates between the clock ports and the
    clock pins of registers, SRAMs and clock gates."""
    network = set()
    starts = []
    for name, master in cells.items():
        for pin, net in pins[name].items():
            if pin in ("CLK", "wclk", "rclk") or (CLOCK_GATE.match(master) and pin == "CLK"):
                starts.append(net)
    seen = set()
    while starts:
        net = starts.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            continue
        master = cells[source]
        if CLOCK_GATE.match(master):
            network.add(source)
            starts.append(pins[source].get("CLK"))
        elif BUFFER.match(master) and "A" in pins[source]:
            network.add(source)
            starts.append(pins[source]["A"])
    return network


def read_cells(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise BreakdownError(f"{path}: cannot read ({error})")
    with handle:
        reader = csv.DictReader(handle, delimiter="\t")
        wanted = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w", "clock_pin_w"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            raise BreakdownError(f"{path}: columns {sorted(wanted)} expected")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append((clean(row["instance"]), row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                             float(row["leakage_w"]), float(row["total_w"]), float(row["clock_pin_w"])))
            except (TypeError, ValueError):
                raise BreakdownError(f"{path}:{number}: unreadable row")
    if not rows:
        raise BreakdownError(f"{path}: no cells")
    return rows


def threshold(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return THRESHOLDS[match.group(1)] if match else None


def classify(name, master, network):
    leaf = name.split("/")[-1]
    if PHYSICAL.match(master):
        return None
    if master.startswith("fakeregfile"):
        return "sram"
    if "_ASAP7_" not in master:
        return "blocks"
    if leaf.startswith("spare_g"):
        return "spares"
    if name in network:
        return "clock_gates" if CLOCK_GATE.match(master) else "clock_buffers"
    if REGISTER.match(master):
        return "registers"
    if PORT_BUFFER.search(leaf):
        return "port_buffers"
    if HOLD_BUFFER.match(leaf):
        return "hold_buffers"
    if REPAIR_BUFFER.match(leaf):
        return "repair_buffers"
    return "logic"


def breakdown(args):
    cells, pins, driver = read_netlist(args.netlist)
    network = clock_network(cells, pins, driver)
    rows = read_cells(args.cells)
    power = defaultdict(float)
    count = defaultdict(int)
    leakage = defaultdict(float)
    leakage_count = defaultdict(int)
    total = 0.0
    for name, master, internal, switching, leak, cell_total, clock_pin in rows:
        total += cell_total
        group = classify(name, master, network)
        if group is None:
            continue
        count[group] += 1
        if group == "registers":
            power["clock_pins"] += clock_pin
            power["registers"] += cell_total - clock_pin
            count["clock_pins"] += 1
        else:
            power[group] += cell_total
        vt = threshold(master)
        if vt:
            leakage[vt] += leak
            leakage_count[vt] += 1
        elif group == "sram":
            leakage["SRAM"] += leak
            leakage_count["SRAM"] += 1
    for block in args.block_power:
        try:
            label, value = block.split("=")
            blocks, milliwatts = label, float(value)
        except ValueError:
            raise BreakdownError(f"--block-power {block}: NAME=MW expected")
        copies = sum(1 for master in cells.values() if master == blocks)
        if not copies:
            raise BreakdownError(f"--block-power {block}: no instance of {blocks}")
        power["blocks"] += copies * milliwatts / 1000.0
        total += copies * milliwatts / 1000.0

    grouped = sum(power.values())
    lines = [f"Power of {args.level} on the workload, by group ({args.run})", ""]
    lines.append(f"{'Group':44s} {'Cells':>8s} {'mW':>9s} {'Share':>7s}")
    for key, label in GROUPS:
        if key not in power and key not in count:
            continue
        share = 100.0 * power[key] / total if total else 0.0
        cells_counted = count[key] if key != "clock_pins" else count["clock_pins"]
        lines.append(f"{label:44s} {cells_counted:8d} {power[key] * 1e3:9.3f} {share:6.1f}%")
    lines.append(f"{'Total':44s} {sum(count[key] for key, _ in GROUPS if key != 'clock_pins'):8d} {total * 1e3:9.3f}")
    lines.append("")
    lines.append("Leakage by threshold voltage")
    for vt in ("LVT", "RVT", "SLVT", "SRAM"):
        if vt in leakage:
            lines.append(f"{vt:44s} {leakage_count[vt]:8d} {leakage[vt] * 1e3:9.3f}")
    # Fill, taps and decaps draw nothing, so the groups must add up to the
    # total; a gap means a cell was read twice or dropped
    if abs(grouped - total) > 1e-6 * max(1.0, total):
        raise BreakdownError(f"groups add to {grouped * 1e3:.3f} mW, the cells to {total * 1e3:.3f} mW")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="run or build named in the heading")
    parser.add_argument("--cells", required=True, help="table of flow/power_groups.tcl")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--block-power", action="append", default=[], help="NAME=MW of a hardened block, each copy")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        breakdown(args)
    except BreakdownError as error:
        sys.stderr.write(f"power breakdown: {error}\n")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
