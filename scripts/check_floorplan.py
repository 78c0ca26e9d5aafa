#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  Placed design against the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib
from collections import defaultdict

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
PARTITION_ASPECT = (1.8, 2.2)
PARTITION_START_UTILIZATION = (0.52, 0.56)
TOP_ASPECT = (1.8, 2.2)
CHANNEL_MAX_UM = 12.0
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER_AREA_UM2 = 0.27 * 0.27
SRAM_MASTER = "fakeregfile_128x64"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.failures.append(text)
        return condition


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    """Plain settings, and those of the picked case of the OUTLINE switch,
    which the environment may name as the flow lets it."""
    settings = {}
    case = None
    active = True
    for line in open(path):
        if re.match(r"^switch \$OUTLINE \{", line):
            case = ""
            continue
        if case is not None:
            found = re.match(r"^    (\w+) \{", line)
            if found:
                case = found.group(1)
                outline = os.environ.get("OUTLINE", settings.get("OUTLINE"))
                active = case == outline
                continue
            if re.match(r"^\}", line):
                case = None
                active = True
                continue
        found = re.match(r"^\s*set\s+([A-Z_][A-Z0-9_]*)\s+(.*?)\s*$", line)
        if found and active and (case is not None or not line.startswith(" ")):
            value = found.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[found.group(1)] = re.sub(r"\$(\w+)", lambda name: settings.get(name.group(1), name.group(0)), value)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pin_x = defaultdict(list)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS") and macro == SRAM_MASTER:
                pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
    return sizes, pin_x


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "unplaced_pins": [], "blockages": [], "nets": {}, "regions": {}, "die": None}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())

    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for found in re.finditer(r"-\s+(\S+)\s+\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", regions.group(1) if regions else ""):
        design["regions"][found.group(1)] = tuple(int(v) / units for v in found.groups()[1:])

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", entry)
        design["components"][unescape(name)] = {
            "master": master,
            "x": int(x) / units,
            "y": int(y) / units,
            "orient": orient,
            "halo": tuple(int(v) / units for v in halo.groups()) if halo else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+\+ NET.*?\+ DIRECTION (\S+).*?\+ LAYER (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found and not re.search(r"\+ USE (POWER|GROUND)", entry):
            name, direction, layer, x, y = found.groups()
            design["pins"][unescape(name)] = {"direction": direction, "layer": layer, "x": int(x) / units, "y": int(y) / units}
        elif not found and re.search(r"-\s+\S+\s+\+ NET", entry) and not re.search(r"\+ USE (POWER|GROUND)", entry):
            design["unplaced_pins"].append(unescape(re.search(r"-\s+(\S+)", entry).group(1)))

    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (blockages.group(1).split(";") if blockages else []):
        found = re.search(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if found:
            density = re.search(r"PARTIAL (\S+)", found.group(1))
            design["blockages"].append({
                "box": tuple(int(v) / units for v in found.groups()[1:]),
                "density": float(density.group(1)) if density else 0.0,
            })

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(" ;\n"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        terms = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
        design["nets"][unescape(found.group(1))] = [(unescape(a), unescape(b)) for a, b in terms]
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(component, sizes, pin_x):
    """Side of the placed SRAM that holds its signal pins."""
    width = sizes[component["master"]][0]
    left = sum(pin_x[component["master"]]) / len(pin_x[component["master"]]) < width / 2
    if component["orient"] in ("FN", "S"):
        left = not left
    return "west" if left else "east"


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(gaps, key=gaps.get)


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Name patterns of spare flops, which stand on no chain until a fix takes one
UNCHAINED = []


def trace_chains(design, settings, check, clock_bits):
    components = design["components"]
    loads = defaultdict(list)
    drives = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                continue
            master = components.get(component, {}).get("master", "")
            if pin in ("QN", "Y", "Q"):
                drives[(component, pin)] = net
            else:
                loads[net].append((component, pin, master))
    port_nets = {}
    for net, terms in design["nets"].items():
        for component, pin in terms:
            if component == "PIN":
                port_nets[pin] = net

    suffix = settings.get("SCAN_MUX_SUFFIX", "_scan_mux")
    flops = {name for name, c in components.items() if c["master"].startswith(("SDF", "DFFASR"))}

    def next_elements(net, out_port):
        """Scan elements and the scan output reached from a net through buffers."""
        found, reaches_out, seen, todo = [], False, set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if port_nets.get(out_port) == current:
                reaches_out = True
            for component, pin, master in loads[current]:
                if pin == "SI" and master.startswith("SDF"):
                    found.append(component)
                elif pin == "B2" and component.endswith(suffix):
                    found.append(component[: -len(suffix)])
                elif re.match(r"(BUF|HB)", master) and pin == "A":
                    output = drives.get((component, "Y"))
                    if output:
                        todo.append(output)
        return found, reaches_out

    visited = set()
    first_stage = settings.get("SYNC_FIRST_STAGE", "")
    for clock, bits in clock_bits.items():
        for bit in bits:
            in_port, out_port = f"scan_in[{bit}]", f"scan_out[{bit}]"
            if not check.expect(in_port in port_nets, f"{in_port} drives no net"):
                continue
            chain, net, ended = [], port_nets[in_port], False
            while net and len(chain) <= len(flops):
                elements, ended = next_elements(net, out_port)
                if ended:
                    break
                if not check.expect(len(elements) == 1, f"chain {bit}: {len(elements)} scan inputs on net {net}"):
                    break
                chain.append(elements[0])
                net = drives.get((elements[0], "QN"))
            check.expect(ended, f"chain {bit} never reaches {out_port}")
            check.expect(len(chain) > 0, f"chain {bit} holds no flop")
            if chain:
                check.expect(not fnmatch.fnmatchcase(chain[-1], first_stage),
                             f"chain {bit} ends on synchronizer first stage {chain[-1]}")
            again = visited.intersection(chain)
            check.expect(not again, f"chain {bit} repeats {len(again)} flops")
            visited.update(chain)
            print(f"  chain {bit:>2} on {clock}: {len(chain)} flops")
    missed = flops - visited
    spare = {name for name in missed if any(fnmatch.fnmatchcase(name, pattern) for pattern in UNCHAINED)}
    if spare:
        print(f"  {len(spare)} spare flops on no chain, tied off until a fix takes one")
    missed -= spare
    check.expect(not missed, f"{len(missed)} flops on no chain, such as {sorted(missed)[:3]}")
    plain = [n for n, c in components.items() if re.match(r"DFF(H|L)QN", c["master"])]
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")

    # scan_en fans out through a buffer tree
    enable = port_nets.get(settings.get("SCAN_ENABLE", "scan_en"))
    limit = int(settings.get("MAX_FANOUT", "24"))
    if check.expect(enable is not None, "scan_en drives no net"):
        check.expect(len(loads[enable]) <= limit,
                     f"scan_en drives {len(loads[enable])} pins straight, over the fanout of {limit}")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_common(design, settings, limits, sizes, pin_x, check):
    die = design["die"]
    components = design["components"]

    unplaced = design["unplaced_pins"]
    check.expect(not unplaced, f"{len(unplaced)} pins not placed, such as {unplaced[:3]}")

    # Routing layers against the locked limits
    top_layer = limits["routing"]["top_layer"]
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"routing up to {settings.get('MAX_ROUTING_LAYER')}, the limit is {top_layer}")
    check.expect(LAYERS.index(settings.get("MIN_ROUTING_LAYER", "M9")) <= LAYERS.index(top_layer), "lowest routing layer above the highest")
    for name, pin in design["pins"].items():
        check.expect(LAYERS.index(pin["layer"]) <= LAYERS.index(top_layer), f"pin {name} on {pin['layer']}, over {top_layer}")

    # Macros: inside the die, apart, upright with pins facing their logic, halos
    kinds = [SRAM_MASTER] + settings.get("BLOCKS", "").split()
    macros = {n: c for n, c in components.items() if c["master"] in kinds}
    boxes = {n: box_of(c, sizes) for n, c in macros.items()}
    halo = float(settings.get("MACRO_HALO", "1.0"))
    for name, component in macros.items():
        box = boxes[name]
        check.expect(die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3], f"{name} leaves the die")
        check.expect(component["halo"] is not None and min(component["halo"]) >= min(halo, float(settings.get("BLOCK_HALO", halo))) - 1e-6,
                     f"{name} has halo {component['halo']}")
        if component["master"] == SRAM_MASTER:
            check.expect(component["orient"] in ("N", "FN"), f"{name} is {component['orient']}, not R0 or MY")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            check.expect(not overlaps(boxes[a], boxes[b]), f"{a} overlaps {b}")

    # Room for hold buffers on the pin side of every SRAM
    inputs = 144
    for name, component in macros.items():
        if component["master"] != SRAM_MASTER:
            continue
        box = boxes[name]
        side = pin_edge(component, sizes, pin_x)
        room = 0.0
        for blockage in design["blockages"]:
            b = blockage["box"]
            beside = b[0] >= box[2] - 1e-6 if side == "east" else b[2] <= box[0] + 1e-6
            near = min(abs(b[0] - box[2]), abs(box[0] - b[2])) < 3.0
            if blockage["density"] > 0 and beside and near and b[1] < box[3] and box[1] < b[3]:
                room += (b[2] - b[0]) * (min(b[3], box[3]) - max(b[1], box[1])) * (1 - blockage["density"] / 100)
        need = HOLD_BUFFERS_PER_INPUT * inputs * HOLD_BUFFER_AREA_UM2
        check.expect(room >= need * 0.99, f"{name}: room for hold buffers {room:.1f} um2, needs {need:.1f}")
    return macros, boxes


def check_partition(design, settings, sizes, pin_x, synth_area, check):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = height / width
    check.expect(PARTITION_ASPECT[0] <= aspect <= PARTITION_ASPECT[1], f"aspect {aspect:.2f}, not about 1:2")
    core = (width - 2 * float(settings["CORE_MARGIN"])) * (height - 2 * float(settings["CORE_MARGIN"]))
    start = synth_area / core
    check.expect(PARTITION_START_UTILIZATION[0] <= start <= PARTITION_START_UTILIZATION[1],
                 f"starting utilization {100 * start:.1f}%, not 54%")
    print(f"  outline {width:.2f} x {height:.2f} um, starting utilization {100 * start:.1f}%")

    # Pins: host side north, the rest south
    for name, pin in design["pins"].items():
        edge = edge_of(pin, die)
        wanted = "north" if name.startswith("host_") else "south"
        check.expect(edge == wanted, f"pin {name} on the {edge} edge, not {wanted}")

    # Banks by half against the side edges, pins to the centre; the FIFO below
    srams = {n: c for n, c in design["components"].items() if c["master"] == SRAM_MASTER}
    banks = {int(re.search(r"u_bank(\d)", n).group(1)): n for n in srams if re.search(r"u_bank(\d)", n)}
    others = [n for n in srams if not re.search(r"u_bank\d", n)]
    check.expect(sorted(banks) == [0, 1, 2, 3] and len(others) == 1, f"SRAMs: banks {sorted(banks)}, others {others}")
    centre = (die[0] + die[2]) / 2
    for index, name in banks.items():
        box = box_of(srams[name], sizes)
        west = index < 2
        check.expect((box[2] < centre) == west, f"bank {index} on the wrong side")
        check.expect(pin_edge(srams[name], sizes, pin_x) == ("east" if west else "west"), f"bank {index} pins face away from the centre")
        edge_gap = box[0] - die[0] if west else die[2] - box[2]
        check.expect(edge_gap <= float(settings["CORE_MARGIN"]) + 0.5, f"bank {index} stands {edge_gap:.2f} um off its edge")
    if others:
        fifo = box_of(srams[others[0]], sizes)
        lowest_bank = min(box_of(srams[n], sizes)[1] for n in banks.values())
        check.expect(fifo[3] < lowest_bank, "free-tag FIFO not below the banks")
        check.expect(fifo[1] - die[1] < height / 4, "free-tag FIFO not near the south edge")


def check_top(design, settings, sizes, pin_x, macros, boxes, check):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check.expect(TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1], f"aspect {aspect:.2f}, not about 2:1")
    print(f"  outline {width:.2f} x {height:.2f} um")

    blocks = settings["BLOCKS"].split()
    partitions = sorted((boxes[n][0], n) for n, c in macros.items() if c["master"] in blocks)
    check.expect(len(partitions) == 4, f"{len(partitions)} partitions")
    tops = {round(boxes[n][3], 3) for _, n in partitions}
    band = float(settings.get("NORTH_BAND", "0"))
    check.expect(len(tops) == 1 and abs(die[3] - max(tops)) < 5.0 + band, "partitions not in a row along the north edge")

    # Channels: narrow and empty
    cells = {n: c for n, c in design["components"].items() if c["master"] in sizes and n not in macros}
    for (_, west), (_, east) in zip(partitions, partitions[1:]):
        gap = boxes[east][0] - boxes[west][2]
        check.expect(gap <= CHANNEL_MAX_UM, f"channel {west} to {east} is {gap:.2f} um")
        channel = (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])
        inside = [n for n, c in cells.items() if overlaps(box_of(c, sizes), channel)]
        check.expect(not inside, f"{len(inside)} cells in the channel east of {west}, such as {inside[:2]}")

    # Buffer SRAMs: two clusters, each device's pair facing its lane column
    pattern = re.compile(settings["DEVICE_SRAM"])
    pairs = defaultdict(dict)
    for name, component in macros.items():
        found = pattern.search(name)
        if component["master"] == SRAM_MASTER and found:
            pairs[int(found.group(1))][int(found.group(2))] = name
    check.expect(sorted(pairs) == [0, 1, 2, 3], f"devices with buffers: {sorted(pairs)}")
    centre = (die[0] + die[2]) / 2
    for device, lanes in pairs.items():
        if not check.expect(sorted(lanes) == [0, 1], f"device {device} lanes {sorted(lanes)}"):
            continue
        first, second = boxes[lanes[0]], boxes[lanes[1]]
        check.expect(first[2] <= second[0], f"device {device}: lane 0 not west of lane 1")
        check.expect(pin_edge(macros[lanes[0]], sizes, pin_x) == "east" and pin_edge(macros[lanes[1]], sizes, pin_x) == "west",
                     f"device {device}: pin edges do not face the lane column")
        check.expect((second[2] < centre) == (device < 2), f"device {device} in the wrong cluster")
        check.expect(first[3] <= min(boxes[n][1] for _, n in partitions), f"device {device} buffers not in the strip")

    # West zone: the AHB-Lite slave, the TAP and the BIST engine west of
    # the partitions, and inside the zone's fence where the outline has one
    west_edge = min(boxes[n][0] for _, n in partitions)
    units = settings.get("WEST_ZONE_UNITS", "").split()
    check.expect(bool(units), "no west-zone units named in the settings")
    fence = design["regions"].get("west_zone")
    if settings.get("FENCE_SEEDS", "").split():
        check.expect(fence is not None, "the outline has fence seeds but the layout has no west_zone region")
    members = [(n, c) for n, c in cells.items() if any(fnmatch.fnmatchcase(n, u) for u in units)]
    check.expect(bool(members), f"no cell matches the west-zone units {units}")
    outside = [n for n, c in members if box_of(c, sizes)[2] > west_edge + 1e-6]
    check.expect(not outside, f"{len(outside)} of {len(members)} west-zone cells east of the partitions' west edge "
                              f"({west_edge:.2f} um), such as {outside[:2]}")
    if fence is not None:
        strays = [n for n, c in members if not (fence[0] - 1e-6 <= box_of(c, sizes)[0] and box_of(c, sizes)[2] <= fence[2] + 1e-6
                                                and fence[1] - 1e-6 <= box_of(c, sizes)[1] and box_of(c, sizes)[3] <= fence[3] + 1e-6)]
        check.expect(not strays, f"{len(strays)} of {len(members)} west-zone cells outside the fence, such as {strays[:2]}")
    print(f"  west zone: {len(members)} cells of {' '.join(units)}, {len(outside)} east of {west_edge:.2f} um")

    # Pins: hosts north, devices south, the rest west
    for name, pin in design["pins"].items():
        edge = edge_of(pin, die)
        wanted = "north" if name.startswith("host") else "south" if name.startswith("dev") else "west"
        check.expect(edge == wanted, f"pin {name} on the {edge} edge, not {wanted}")
        found = re.match(r"dev(\d)_req", name)
        if found and int(found.group(1)) in pairs and len(pairs[int(found.group(1))]) == 2:
            lanes = pairs[int(found.group(1))]
            check.expect(boxes[lanes[0]][0] - 1 <= pin["x"] <= boxes[lanes[1]][2] + 1, f"pin {name} not under its device's buffers")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--synth-counts", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--unchained", action="append", default=[],
                        help="name pattern of spare flops that stand on no chain")
    args = parser.parse_args()
    UNCHAINED.extend(args.unchained)

    check = Check()
    try:
        settings = read_settings(args.settings)
        limits = tomllib.load(open(args.limits, "rb"))
        sizes, pin_x = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        synth_area = float(re.search(r"area \(um2\)\s+(\S+)", open(args.synth_counts).read()).group(1))
    except (OSError, AttributeError, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot run: {error}")
        return 1

    print(f"{args.level}: {args.def_file}")
    macros, boxes = check_common(design, settings, limits, sizes, pin_x, check)
    if args.level == "cidr_host":
        check_partition(design, settings, sizes, pin_x, synth_area, check)
    else:
        check_top(design, settings, sizes, pin_x, macros, boxes, check)

    clock_bits = {}
    for clock, bits in re.findall(r"(\w+)\s+\{([\d\s]+)\}", settings["SCAN_CHAINS"]):
        clock_bits[clock] = [int(b) for b in bits.split()]
    trace_chains(design, settings, check, clock_bits)
    if args.level != "cidr_host":
        # Each partition's chain k drives the top's scan output 4h+k, through
        # buffers at most
        nets = design["nets"]
        net_of = {term: net for net, terms in nets.items() for term in terms}
        pattern = re.compile(settings["BLOCK_INDEX"])
        count = int(settings["BLOCK_SCAN_CHAINS"])
        for bit in range(count * 4):
            net, source = net_of.get(("PIN", f"scan_out[{bit}]")), None
            for _ in range(16):
                if net is None:
                    break
                terms = nets[net]
                blocks = [(c, p) for c, p in terms if pattern.fullmatch(c) and p.startswith("scan_out[")]
                if blocks:
                    source = blocks[0]
                    break
                buffers = [c for c, p in terms if p == "Y" and re.match(r"(BUF|HB)", design["components"].get(c, {}).get("master", ""))]
                net = net_of.get((buffers[0], "A")) if buffers else None
            wanted = (f"u_host{bit // count}", f"scan_out[{bit % count}]")
            check.expect(source is not None and pattern.fullmatch(source[0]).group(1) == str(bit // count) and source[1] == wanted[1],
                         f"scan_out[{bit}] is driven by {source}, not {wanted}")

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
