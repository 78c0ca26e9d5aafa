#!/usr/bin/env python3
# ============================================================================
# spare_report.py  Spare groups, their reach and ties in a level
# ============================================================================

import argparse
import bisect
import math
import re
import sys
from collections import Counter, defaultdict, namedtuple

SUFFIX = "_ASAP7_75t_R"
GROUP_MIX = {
    "SDFHx1":  1,
    "NAND2x1": 2,
    "NOR2x1":  2,
    "AO22x1":  2,
    "INVx2":   2,
    "BUFx4":   1,
    "TIELOx1": 1,
}
TIE_KIND = "TIELOx1"
FLOP_KIND = "SDFHx1"
LISTED_BEYOND = 20
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_g(\d{3})_")
PERCENTILE = 95
# A group's anchor may move off its lattice point by this share of the
# pitch, to find free sites for the whole group
ANCHOR_SHARE = 0.25
# Lines of one cause printed before the rest are only counted
LISTED_PER_CAUSE = 10

Macro = namedtuple("Macro", "width height standard pins")
Cell = namedtuple("Cell", "name master x y row_y centre")
Row = namedtuple("Row", "site x y across up step_x step_y")


class LayoutError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF cells
# ----------------------------------------------------------------------------
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise LayoutError(f"{path}: cannot read ({error})")
        name = pin = site = None
        size = None
        standard = False
        pins = {}
        pin_direction = pin_use = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and site is None:
                site = words[1]
            elif site is not None:
                if words[0] == "SIZE":
                    try:
                        sites[site] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise LayoutError(f"{path}:{number}: cannot parse '{line.strip()}'")
                elif words[0] == "END" and len(words) > 1 and words[1] == site:
                    site = None
            elif words[0] == "MACRO" and name is None:
                name, size, standard, pins = words[1], None, False, {}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                standard = len(words) > 1 and words[1] == "CORE"
            elif words[0] == "SIZE" and pin is None:
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise LayoutError(f"{path}:{number}: cannot parse '{line.strip()}'")
            elif words[0] == "PIN" and pin is None:
                pin, pin_direction, pin_use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin is not None:
                pin_direction = words[1]
            elif words[0] == "USE" and pin is not None:
                pin_use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if pin_use not in ("POWER", "GROUND"):
                    if pin_direction is None:
                        raise LayoutError(f"{path}: pin {pin} of {name} has no direction")
                    pins[pin] = pin_direction
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if size is None:
                    raise LayoutError(f"{path}: {name} has no size")
                macros[name] = Macro(size[0], size[1], standard, pins)
                name = None
        if name is not None or site is not None:
            raise LayoutError(f"{path}: {name or site} is not closed")
    return macros, sites


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
def section(text, keyword, path):
    start = re.search(rf"^\s*{keyword}\s+(\d+)\s*;", text, re.M)
    if not start:
        raise LayoutError(f"{path}: no {keyword} section")
    end = re.compile(rf"^\s*END\s+{keyword}\b", re.M).search(text, start.end())
    if not end:
        raise LayoutError(f"{path}: {keyword} section is not closed")
    return int(start.group(1)), text[start.end():end.start()]


def statements(body):
    # Names can carry an escaped semicolon, which does not end a statement
    for statement in re.split(r"(?<!\\);", body):
        statement = statement.strip()
        if statement:
            yield statement


def read_header(text, path):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design:
        raise LayoutError(f"{path}: no DESIGN statement")
    if not units:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS statement")
    return design.group(1), int(units.group(1))


ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(-?\d+)\s+(-?\d+))?)?\s*;")


def read_rows(text, path):
    rows = []
    for line in re.findall(r"^\s*ROW\s.*$", text, re.M):
        match = ROW.match(line.strip())
        if not match:
            raise LayoutError(f"{path}: cannot parse '{line.strip()[:100]}'")
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append(Row(site, int(x), int(y), int(across or 1), int(up or 1), int(step_x or 0), int(step_y or 0)))
    if not rows:
        raise LayoutError(f"{path}: no ROW statement")
    return rows


PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")


def read_components(text, path):
    declared, body = section(text, "COMPONENTS", path)
    components = []
    for statement in statements(body):
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            raise LayoutError(f"{path}: cannot parse component '{' '.join(statement.split())[:100]}'")
        placement = PLACEMENT.search(statement)
        if not placement:
            raise LayoutError(f"{path}: {words[1]} ({words[2]}) is not placed")
        x, y, orient = placement.groups()
        components.append((words[1], words[2], int(x), int(y), orient))
    if declared != len(components):
        raise LayoutError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


NET_HEAD = re.compile(r"-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(text, path, kept):
    """Connections of the nets named like a tie net or touching an instance of kept."""
    declared, body = section(text, "NETS", path)
    nets = {}
    count = 0
    for statement in statements(body):
        count += 1
        plus = re.search(r"\s\+\s", statement)
        head = statement[:plus.start()] if plus else statement
        match = NET_HEAD.match(head)
        if not match:
            raise LayoutError(f"{path}: cannot parse net '{' '.join(head.split())[:100]}'")
        net = match.group(1)
        connections = CONNECTION.findall(match.group(2))
        if net.startswith(SPARE_PREFIX) or any(instance in kept or instance == "*" for instance, _ in connections):
            nets[net] = connections
    if declared != count:
        raise LayoutError(f"{path}: NETS declares {declared}, {count} read")
    return nets


# ----------------------------------------------------------------------------
# Cells of the level
# ----------------------------------------------------------------------------
def place_cells(components, macros, units, macro_names, path):
    spares = []
    function = []
    for name, master, x, y, orient in components:
        macro = macros.get(master)
        if macro is None:
            if master in macro_names:
                continue
            raise LayoutError(f"{path}: {name} has master {master}, found in no LEF")
        if not macro.standard:
            continue
        width, height = (macro.height, macro.width) if orient in ("E", "W", "FE", "FW") else (macro.width, macro.height)
        # Centre in DEF units as well, halved downwards as the stage does it
        centre = (x + round(width * units) // 2, y + round(height * units) // 2)
        cell = Cell(name, master, x / units + width / 2, y / units + height / 2, y / units, centre)
        if name.startswith(SPARE_PREFIX):
            spares.append(cell)
        elif not master.startswith(PHYSICAL_PREFIXES):
            function.append(cell)
    return spares, function


def kind(master):
    base = master[:-len(SUFFIX)] if master.endswith(SUFFIX) else None
    return base if base in GROUP_MIX else None


def area(cells, macros):
    return sum(macros[cell.master].width * macros[cell.master].height for cell in cells)


def group_cells(spares, failures):
    groups = defaultdict(list)
    for cell in spares:
        match = SPARE_NAME.match(cell.name)
        if not match:
            failures.append(("spare name", f"{cell.name} carries no group number (spare_gNNN_KIND)"))
            continue
        groups[int(match.group(1))].append(cell)
    return dict(sorted(groups.items()))


# ----------------------------------------------------------------------------
# Group mix and ties
# ----------------------------------------------------------------------------
def check_mix(groups, failures):
    for number, cells in groups.items():
        counts = Counter(kind(cell.master) for cell in cells)
        for name, wanted in GROUP_MIX.items():
            if counts[name] < wanted:
                failures.append(("group mix", f"g{number:03d} lacks {name} ({counts[name]} of {wanted})"))
        kinds_seen = Counter()
        for cell in cells:
            name = kind(cell.master)
            kinds_seen[name] += 1
            if name is None or kinds_seen[name] > GROUP_MIX[name]:
                failures.append(("group mix", f"g{number:03d} has an extra cell {cell.name} ({cell.master})"))


def tie_net_name(number):
    return f"spare_g{number:03d}_lo"


def pin_lookup(nets):
    pin_nets = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_nets[(instance, pin)].append(net)

    def nets_of(cell, pin):
        return pin_nets.get((cell.name, pin), []) + pin_nets.get(("*", pin), [])
    return nets_of


def taken_spares(groups, nets, macros):
    """Spares that a metal-only fix has taken: those whose output drives a net."""
    nets_of = pin_lookup(nets)
    taken = {}
    for cells in groups.values():
        for cell in cells:
            if kind(cell.master) == TIE_KIND:
                continue
            outputs = [net for pin, direction in macros[cell.master].pins.items() if direction == "OUTPUT"
                       for net in nets_of(cell, pin)]
            if outputs:
                taken[cell.name] = outputs[0]
    return taken


def check_ties(groups, nets, macros, masters, failures, taken):
    nets_of = pin_lookup(nets)

    for number, cells in groups.items():
        tie_net = tie_net_name(number)
        members = {cell.name: cell for cell in cells}
        ties = [cell for cell in cells if kind(cell.master) == TIE_KIND]

        for cell in cells:
            # A taken spare's inputs are the fix's; those it leaves unused stay tied
            if cell.name in taken:
                inputs = [pin for pin, direction in macros[cell.master].pins.items() if direction != "OUTPUT"]
                for pin in inputs:
                    if not nets_of(cell, pin):
                        failures.append(("floating input", f"{cell.name} {pin} is on no net"))
                if all(nets_of(cell, pin) == [tie_net] for pin in inputs):
                    failures.append(("output on a net", f"{cell.name} drives {taken[cell.name]} with every input on {tie_net}"))
                continue
            for pin, direction in macros[cell.master].pins.items():
                on = nets_of(cell, pin)
                if cell in ties:
                    if on != [tie_net]:
                        failures.append(("tie driver", f"{cell.name} {pin} is on {', '.join(on) or 'no net'}, "
                                                       f"not on {tie_net} alone"))
                elif direction == "OUTPUT":
                    if on:
                        failures.append(("output on a net", f"{cell.name} {pin} is on {', '.join(on)}"))
                elif not on:
                    failures.append(("floating input", f"{cell.name} {pin} is on no net"))
                elif on != [tie_net]:
                    failures.append(("input off the tie net", f"{cell.name} {pin} is on {', '.join(on)}, not {tie_net}"))

        if tie_net not in nets:
            failures.append(("tie net", f"{tie_net} is missing from NETS"))
            continue
        for instance, pin in nets[tie_net]:
            master = macros.get(masters.get(instance))
            direction = master.pins.get(pin) if master else None
            if direction == "OUTPUT" and members.get(instance) not in ties:
                failures.append(("tie driver", f"{tie_net} is driven by {instance} {pin}, not the group's {TIE_KIND}"))
            elif instance not in members or direction is None:
                failures.append(("tie net", f"{tie_net} carries {instance} {pin}, which is no spare pin of its group"))


# ----------------------------------------------------------------------------
# Distances
# ----------------------------------------------------------------------------
def sorted_points(points):
    points = sorted(points)
    return [x for x, _ in points], [y for _, y in points]


def nearest(xs, ys, x, y):
    """Manhattan distance from (x, y) to the nearest of the points, sorted by x."""
    best = math.inf
    start = bisect.bisect_left(xs, x)
    for index in range(start, len(xs)):
        if xs[index] - x >= best:
            break
        best = min(best, xs[index] - x + abs(ys[index] - y))
    for index in range(start - 1, -1, -1):
        if x - xs[index] >= best:
            break
        best = min(best, x - xs[index] + abs(ys[index] - y))
    return best


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


def measure(function, targets):
    """Distances of the function cells to the nearest target, largest first, with the cells' names."""
    xs, ys = sorted_points(targets)
    distances = [(nearest(xs, ys, cell.x, cell.y), cell.name) for cell in function]
    return sorted(distances, reverse=True)


def group_place(cells):
    return sum(cell.x for cell in cells) / len(cells), sum(cell.y for cell in cells) / len(cells)


# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------
def core_box(rows, sites, units, path):
    """Bounding box of the rows in DEF units."""
    boxes = []
    for row in rows:
        if row.site not in sites:
            raise LayoutError(f"{path}: site {row.site} of a row is in no LEF")
        width, height = (round(size * units) for size in sites[row.site])
        boxes.append((row.x, row.y,
                      row.x + (row.across - 1) * row.step_x + width,
                      row.y + (row.up - 1) * row.step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def tcl_round(value):
    """Rounds half away from zero, as the layout stage does."""
    fraction, whole = math.modf(value)
    if abs(fraction) >= 0.5:
        whole += math.copysign(1, value)
    return int(whole)


def lattice(core, pitch):
    """Rows and columns, their steps and the points of the staggered lattice, in DEF units."""
    x0, y0, x1, y1 = core
    width, height = x1 - x0, y1 - y0
    row_count = math.ceil(2.0 * height / pitch) + 1
    column_count = math.ceil(width / pitch) + 1
    step_y = height / (row_count - 1)
    step_x = width / (column_count - 1)
    points = []
    for row in range(row_count):
        y = tcl_round(y0 + row * step_y)
        shift = 0.5 if row % 2 else 0.0
        for column in range(column_count - 1 if row % 2 else column_count):
            points.append((tcl_round(x0 + (column + shift) * step_x), y))
    return row_count, step_y, step_x, points


def points_with_logic(points, centres, pitch):
    """Points with a function cell centre within half a pitch, binned as the stage bins them."""
    near = pitch // 2
    bins = defaultdict(list)
    for x, y in centres:
        bins[(x // pitch, y // pitch)].append((x, y))
    found = []
    for x, y in points:
        if any(abs(cx - x) + abs(cy - y) <= near
               for bx in range((x - near) // pitch, (x + near) // pitch + 1)
               for by in range((y - near) // pitch, (y + near) // pitch + 1)
               for cx, cy in bins.get((bx, by), ())):
            found.append((x, y))
    return found


# ----------------------------------------------------------------------------
# Report and list
# ----------------------------------------------------------------------------
def fail_lines(failures):
    lines = []
    causes = Counter(cause for cause, _ in failures)
    listed = Counter()
    for cause, detail in failures:
        listed[cause] += 1
        if listed[cause] <= LISTED_PER_CAUSE:
            lines.append(f"FAIL {cause}: {detail}")
        elif listed[cause] == causes[cause]:
            lines.append(f"FAIL {cause}: {causes[cause] - LISTED_PER_CAUSE} more")
    return lines


def row_span(cells, rows, units, path):
    rows = sorted({row.y for row in rows})
    if len(rows) < 2:
        raise LayoutError(f"{path}: too few ROW statements to number the rows")
    height = min(upper - lower for lower, upper in zip(rows, rows[1:])) / units
    numbers = sorted({round((cell.row_y - rows[0] / units) / height) for cell in cells})
    return f"{numbers[0]}" if numbers[0] == numbers[-1] else f"{numbers[0]}-{numbers[-1]}"


def write_list(path, level, groups, places, spans):
    prefixes = {number: f"``spare_g{number:03d}_``" for number in groups}
    span_width = max(4, *(len(span) for span in spans.values()))
    prefix_width = max(9, *(len(prefix) for prefix in prefixes.values()))
    rule = f"=====  ========  ========  {'=' * span_width}  {'=' * prefix_width}"
    lines = [
        f".. Generated by make spare-list-{level} from the final layout by scripts/spare_report.py",
        "",
        f"The {len(groups)} spare groups of ``{level}`` are listed below, each placed at the mean of its",
        "cells' centres, with the rows it takes counted from the lowest row of the core.",
        "",
        f".. table:: Spare groups of {level}",
        "",
        f"   {rule}",
        f"   {'Group':<5}  {'x (um)':>8}  {'y (um)':>8}  {'Rows':<{span_width}}  Instances",
        f"   {rule}",
    ]
    for number in groups:
        x, y = places[number]
        lines.append(f"   {number:03d}    {x:>8.2f}  {y:>8.2f}  {spans[number]:<{span_width}}  {prefixes[number]}")
    lines.append(f"   {rule}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_taken(path, level, spares, taken):
    cells = sorted((cell for cell in spares if cell.name in taken), key=lambda cell: cell.name)
    name_width = max(13, *(len(cell.name) + 4 for cell in cells)) if cells else 13
    net_width = max(10, *(len(taken[cell.name]) + 4 for cell in cells)) if cells else 10
    rule = f"=====  {'=' * name_width}  ========  {'=' * net_width}"
    groups = sorted({SPARE_NAME.match(cell.name).group(1) for cell in cells})
    lines = [
        f".. Generated by make spare-list-{level} from the final layout by scripts/spare_report.py",
        "",
    ]
    if not cells:
        lines.append(f"No spare of ``{level}`` is taken.")
    else:
        lines += [
            f"The fix takes {len(cells)} spares of ``{level}`` from {len(groups)} groups, listed below with",
            "the net that each drives.",
            "",
            f".. table:: Spares of {level} taken by a fix",
            "",
            f"   {rule}",
            f"   {'Group':<5}  {'Spare':<{name_width}}  {'Kind':<8}  Output net",
            f"   {rule}",
        ]
        for cell in cells:
            number = SPARE_NAME.match(cell.name).group(1)
            lines.append(f"   {number:<5}  {'``' + cell.name + '``':<{name_width}}  {kind(cell.master):<8}  "
                         f"{'``' + taken[cell.name] + '``'}")
        lines.append(f"   {rule}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report(args):
    macros, sites = read_lefs(args.lef)
    try:
        text = open(args.def_path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise LayoutError(f"{args.def_path}: cannot read ({error})")
    design, units = read_header(text, args.def_path)
    if design != args.level:
        raise LayoutError(f"{args.def_path}: DESIGN is {design}, expected {args.level}")
    rows = read_rows(text, args.def_path)
    components = read_components(text, args.def_path)
    spares, function = place_cells(components, macros, units, set(args.macro), args.def_path)
    if not spares:
        raise LayoutError(f"{args.def_path}: no spare cell ({SPARE_PREFIX}*) found")
    if not function:
        raise LayoutError(f"{args.def_path}: no function cell found")
    nets = read_nets(text, args.def_path, {cell.name for cell in spares})
    del text

    failures = []
    groups = group_cells(spares, failures)
    check_mix(groups, failures)
    taken = taken_spares(groups, nets, macros)
    check_ties(groups, nets, macros, {name: master for name, master, *_ in components}, failures, taken)
    left = [cell for cell in spares if cell.name not in taken]

    group_bar = args.pitch / 2 + args.pitch * ANCHOR_SHARE
    point_bar = args.pitch / 2
    pitch = round(args.pitch * units)
    row_count, step_y, step_x, points = lattice(core_box(rows, sites, units, args.def_path), pitch)
    points = points_with_logic(points, [cell.centre for cell in function], pitch)
    spare_area = area(spares, macros)
    function_area = area(function, macros)
    lines = [
        f"Spare cells of {args.level}, read from {args.def_path}",
        f"Pitch {args.pitch:g} um, reach {args.reach:g} um ({args.flop_reach:g} um for the flop), "
        f"nearest-group bar {group_bar:.2f} um "
        f"(P/2 for the lattice and P/4 for a group's move to free sites)",
        f"Lattice of {row_count} rows {step_y / units:.2f} um apart and columns {step_x / units:.2f} um apart, "
        f"{len(points)} points with logic within P/2",
        "Distances are Manhattan, centre to centre, from every function cell; percentile by nearest rank",
        "",
        f"{'Groups':<24} {len(groups):>10}",
        f"{'Spare cells':<24} {len(spares):>10}",
        f"{'Spare area (um2)':<24} {spare_area:>10.3f}",
        f"{'Function cells':<24} {len(function):>10}",
        f"{'Function area (um2)':<24} {function_area:>10.3f}",
        f"{'Spare share (%)':<24} {100 * spare_area / function_area:>10.2f}",
        f"{'Spares taken by a fix':<24} {len(taken):>10}",
        f"{'Spares left':<24} {len(spares) - len(taken):>10}",
        "",
        "Reach is measured to the spares left; the groups and the lattice count every group",
        "",
        f"{'Nearest':<16} {'Count':>6} {'Largest':>8} {f'{PERCENTILE}th pct':>8} {'Bar':>7} {'Beyond':>7}  {'Result':<6}  Farthest cell",
    ]

    # A kind of spare passes where 95% of the function cells lie within its
    # reach; the cells beyond it are counted and the farthest named. The
    # nearest group must lie within its bar for every cell.
    beyond_reach = []

    def add_row(label, count, targets, bar, cause, every_cell):
        if not targets:
            failures.append((cause, f"no {label} in the layout"))
            lines.append(f"{label:<16} {0:>6} {'none':>8} {'none':>8} {bar:>7.2f} {'':>7}  FAIL")
            return
        distances = measure(function, targets)
        largest, farthest = distances[0]
        high = percentile([distance for distance, _ in distances], PERCENTILE)
        beyond = [(distance, name) for distance, name in distances if distance > bar]
        passed = high <= bar and (not every_cell or not beyond)
        if not passed:
            failures.append((cause, f"{farthest} is {largest:.2f} um from the nearest {label}, "
                                    f"95th percentile {high:.2f} um, bar {bar:.2f} um"))
        elif beyond:
            beyond_reach.append((label, bar, beyond))
        lines.append(f"{label:<16} {count:>6} {largest:>8.2f} {high:>8.2f} {bar:>7.2f} {len(beyond):>7}  "
                     f"{'pass' if passed else 'FAIL':<6}  {farthest}")

    for name in GROUP_MIX:
        targets = [(cell.x, cell.y) for cell in left if kind(cell.master) == name]
        reach = args.flop_reach if name == FLOP_KIND else args.reach
        add_row(name, len(targets), targets, reach, "reach", False)
    places = {number: group_place(cells) for number, cells in groups.items()}
    add_row("group", len(places), list(places.values()), group_bar, "nearest group", True)

    # Lattice points with logic
    lines += ["", f"{'Lattice point':<16} {'Count':>6} {'Largest':>8} {'Bar':>7}  {'Result':<6}  Farthest point (um)"]
    if not points or not places:
        failures.append(("lattice point", "no point of the lattice has logic within P/2" if places
                                          else "no group to hold against the lattice"))
        lines.append(f"{'group':<16} {len(points):>6} {'none':>8} {point_bar:>7.2f}  FAIL")
    else:
        farthest = (-1.0, None)
        for x, y in points:
            x, y = x / units, y / units
            distance, number = min((abs(gx - x) + abs(gy - y), number) for number, (gx, gy) in places.items())
            farthest = max(farthest, (distance, (x, y)))
            if distance > point_bar:
                failures.append(("lattice point", f"({x:.3f}, {y:.3f}) has logic within {point_bar:.2f} um, "
                                                  f"its nearest group g{number:03d} is {distance:.2f} um away"))
        distance, (x, y) = farthest
        lines.append(f"{'group':<16} {len(points):>6} {distance:>8.2f} {point_bar:>7.2f}  "
                     f"{'pass' if distance <= point_bar else 'FAIL':<6}  ({x:.3f}, {y:.3f})")

    # Spares taken, by group
    if taken:
        lines += ["", f"{'Taken spare':<24} {'Kind':<8} Output net"]
        for cell in sorted((cell for cell in spares if cell.name in taken), key=lambda cell: cell.name):
            lines.append(f"{cell.name:<24} {kind(cell.master):<8} {taken[cell.name]}")
        used = sorted({SPARE_NAME.match(name).group(1) for name in taken})
        lines.append(f"{len(taken)} spares taken from {len(used)} groups: {', '.join('g' + number for number in used)}")

    # Cells beyond a kind's reach, where the kind still passes
    for label, bar, beyond in beyond_reach:
        lines += ["", f"{len(beyond)} function cells lie beyond the {bar:g} um reach of {label}, the farthest:"]
        lines += [f"  {name} {distance:.2f} um" for distance, name in beyond[:LISTED_BEYOND]]

    lines.append("")
    lines.extend(fail_lines(failures))
    lines.append(f"Spare report of {args.level} {'FAILED' if failures else 'passed'}")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.list and not failures:
        spans = {number: row_span(cells, rows, units, args.def_path) for number, cells in groups.items()}
        write_list(args.list, args.level, groups, places, spans)
        print(f"Wrote {args.list}")
    if args.taken_list and not failures:
        write_taken(args.taken_list, args.level, spares, taken)
        print(f"Wrote {args.taken_list}")
    return 1 if failures else 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Spare groups, reach and ties in the final layout of a level")
    parser.add_argument("--level", required=True, help="design name of the level, as in the DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, repeated")
    parser.add_argument("--macro", action="append", default=[], help="master that is no standard cell, repeated")
    parser.add_argument("--pitch", type=float, required=True, help="lattice pitch P in um")
    parser.add_argument("--reach", type=float, required=True, help="reach of a spare gate in um")
    parser.add_argument("--flop-reach", type=float, required=True, help="reach of a spare flop in um")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--list", help="RST table of the groups, written when the layout passes")
    parser.add_argument("--taken-list", help="RST table of the spares taken, written when the layout passes")
    args = parser.parse_args()

    try:
        return report(args)
    except LayoutError as error:
        message = f"FAIL layout: {error}\nSpare report of {args.level} FAILED"
        if args.out:
            with open(args.out, "w") as handle:
                handle.write(message + "\n")
        print(message, file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
