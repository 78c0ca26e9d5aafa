#!/usr/bin/env python3
# ============================================================================
# mask_diff.py  Layer by layer compare of two GDS layouts
# ============================================================================

import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, namedtuple
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

# A layer is in the metal stack when the first word of its name is M1 to M9
# or V1 to V9, whatever its purpose (drawing, pin, label, net, blockage).
# Every other layer counts as base, the outline, marker and VT layers among
# them, because a metal-only revision must leave them alone as well. The GDS
# numbers cannot draw the line, since SDT (88) lies between M8 and M9.
METAL_STACK = re.compile(r"^[MV][1-9]$")
NUMBER_PREFIX = re.compile(r"^\s*\d+\s*/\s*\d+\s*")
SOURCE = re.compile(r"(\d+)/(\d+)")

CASE_TOP = "mask_case"
CASE_CELLS = ["TAPCELL_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R",
              "DFFHQNx1_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"]
CASE_ROWS = 2
# One placement site and one row of the kit, in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CASE_GAP_SITES = 3
M2 = (20, 0)
M2_WIDTH = 0.018
UNNAMED = (63, 0)

Layer = namedtuple("Layer", "key name stack")
Compared = namedtuple("Compared", "old_count new_count xor_area")
Labels = namedtuple("Labels", "old_count new_count differing")


class CompareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
def read_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer properties {path} ({error})")
    names = {}
    for entry in root.iter():
        if entry.tag not in ("properties", "group-members"):
            continue
        source = (entry.findtext("source") or "").strip()
        if not source or source.startswith("*"):
            continue
        match = SOURCE.search(source)
        if not match:
            raise CompareError(f"{path}: cannot parse layer source '{source}'")
        key = (int(match.group(1)), int(match.group(2)))
        name = NUMBER_PREFIX.sub("", entry.findtext("name") or "").strip()
        if name and key not in names:
            names[key] = name
    if not names:
        raise CompareError(f"{path}: no named layer")
    return names


def add_flow_names(names, extra, path):
    for item in extra:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", item)
        if not match:
            raise CompareError(f"cannot parse --name '{item}' (LAYER/DATATYPE=NAME)")
        key = (int(match.group(1)), int(match.group(2)))
        if key in names:
            raise CompareError(f"{key[0]}/{key[1]} is named {names[key]} in {path} already")
        names[key] = match.group(3)


def in_stack(name):
    return bool(METAL_STACK.match(name.split()[0]))


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def read_layout(path, top):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if not layout.has_cell(top):
        raise CompareError(f"top cell {top} is missing from {path}")
    return layout


def layer_keys(layout):
    keys = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
    return keys


def placements(layout, top):
    """Number of times each cell is placed under the top, arrays expanded."""
    counts = {layout.cell(top).cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.cell_inst.size()
    return counts


def shape_counts(layout, placed, key):
    """Flat counts of polygons and of texts on a layer under the top."""
    index = layout.find_layer(*key)
    polygons = texts = 0
    for cell_index, count in placed.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        cell_texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
        polygons += count * (shapes.size() - cell_texts)
        texts += count * cell_texts
    return polygons, texts


def flat_texts(layout, top, key):
    shapes = layout.cell(top).begin_shapes_rec(layout.find_layer(*key))
    shapes.shape_flags = db.Shapes.STexts
    found = Counter()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# ----------------------------------------------------------------------------
# Deep XOR, one layer a worker
# ----------------------------------------------------------------------------
# The workers are forked after both layouts are read, so they share them
# without reading again. Each builds its own shape store, because a store
# is not safe to share between processes.
PAIR = {}


def xor_area(key):
    store = db.DeepShapeStore()
    regions = []
    for layout in (PAIR["old"], PAIR["new"]):
        top = layout.cell(PAIR["top"])
        regions.append(db.Region(top.begin_shapes_rec(layout.find_layer(*key)), store))
    difference = regions[0] ^ regions[1]
    return key, difference.area(), difference.is_empty()


def compare_polygons(keys, jobs, meanwhile):
    """XOR of every layer in keys, and the result of meanwhile, run while the workers XOR."""
    # Largest layers first, so that no worker starts a long layer last
    ordered = sorted(keys, key=lambda key: -keys[key])
    if jobs <= 1:
        return [xor_area(key) for key in ordered], meanwhile()
    with ProcessPoolExecutor(jobs, mp_context=multiprocessing.get_context("fork")) as pool:
        pending = [pool.submit(xor_area, key) for key in ordered]
        other = meanwhile()
        return [future.result() for future in pending], other


# ----------------------------------------------------------------------------
# Report and list
# ----------------------------------------------------------------------------
def layer_label(layer):
    return f"{layer.name} ({layer.key[0]}/{layer.key[1]})"


def write_list(path, top, changed):
    name_width = max(10, *(len(layer.name) for layer, _ in changed)) if changed else 10
    rule = f"{'=' * name_width}  ======  ==============="
    lines = [
        f".. Generated by make mask-list-{top} from the old and new final layouts by scripts/mask_diff.py",
        "",
    ]
    if not changed:
        lines.append(f"No mask of ``{top}`` changes between the two layouts.")
    else:
        lines += [
            f"Between the two layouts of ``{top}``, only the layers of the metal stack listed below",
            "change, and no layer below M1. The area given is that of the XOR of the old and new layer.",
            "",
            f".. table:: Changed masks of {top}",
            "",
            f"   {rule}",
            f"   {'Layer':<{name_width}}  {'GDS':<6}  {'XOR area (um2)':>15}",
            f"   {rule}",
        ]
        for layer, area in changed:
            gds = f"{layer.key[0]}/{layer.key[1]}"
            lines.append(f"   {layer.name:<{name_width}}  {gds:<6}  {area:>15.6f}")
        lines.append(f"   {rule}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare(args, started, lines):
    names = read_names(args.layers)
    add_flow_names(names, args.name, args.layers)
    old = read_layout(args.old, args.top)
    new = read_layout(args.new, args.top)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise CompareError(f"database units differ, {old.dbu:g} um in {args.old} and {new.dbu:g} um in {args.new}")
    area_unit = old.dbu * old.dbu

    # Every layer of either file, made present in both
    keys = layer_keys(old) | layer_keys(new)
    for layout in (old, new):
        for key in keys:
            if layout.find_layer(*key) is None:
                layout.layer(*key)
    layers = {key: Layer(key, names.get(key, ""), in_stack(names[key]) if key in names else False)
              for key in sorted(keys)}
    placed = placements(old, args.top), placements(new, args.top)
    counts = {key: (shape_counts(old, placed[0], key), shape_counts(new, placed[1], key)) for key in keys}
    for side, path in enumerate((args.old, args.new)):
        if not any(count[side][0] for count in counts.values()):
            raise CompareError(f"no polygon under {args.top} in {path}")

    PAIR.update(old=old, new=new, top=args.top)
    with_polygons = {key: old_count[0] + new_count[0] for key, (old_count, new_count) in counts.items()
                     if old_count[0] or new_count[0]}

    # Labels, compared flat while the workers XOR
    def compare_labels():
        labels = {}
        for key, (old_count, new_count) in sorted(counts.items()):
            if old_count[1] or new_count[1]:
                old_texts = flat_texts(old, args.top, key)
                new_texts = flat_texts(new, args.top, key)
                differing = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
                labels[key] = Labels(old_count[1], new_count[1], differing)
        return labels

    try:
        results, labels = compare_polygons(with_polygons, args.jobs, compare_labels)
    except BrokenProcessPool:
        raise CompareError("a worker of the XOR stopped, perhaps for want of memory (try fewer --jobs)")
    except RuntimeError as error:
        raise CompareError(f"XOR failed: {str(error).splitlines()[0]}")
    polygons = {}
    for key, area, empty in results:
        polygons[key] = Compared(counts[key][0][0], counts[key][1][0], None if empty else area * area_unit)

    # Shapes table
    name_width = max(16, *(len(layer.name or "(no name)") for layer in layers.values()))
    lines += [
        "",
        "Polygons, flat under the top. A layer differs where the XOR of old and new is not empty.",
        "",
        f"{'Layer':<{name_width}}  {'GDS':<7}  {'Class':<5}  {'Old':>10}  {'New':>10}  {'XOR area (um2)':>15}  Result",
    ]
    for key, result in sorted(polygons.items()):
        layer = layers[key]
        area = 0.0 if result.xor_area is None else result.xor_area
        lines.append(f"{layer.name or '(no name)':<{name_width}}  {f'{key[0]}/{key[1]}':<7}  "
                     f"{'metal' if layer.stack else 'base':<5}  {result.old_count:>10}  {result.new_count:>10}  "
                     f"{area:>15.6f}  {'same' if result.xor_area is None else 'DIFFERS'}")

    # Labels table
    lines += [
        "",
        "Labels, flat under the top, compared by text and place. Labels are not mask data and do not decide the result.",
        "",
        f"{'Layer':<{name_width}}  {'GDS':<7}  {'Class':<5}  {'Old':>10}  {'New':>10}  {'Differing':>15}  Result",
    ]
    for key, result in sorted(labels.items()):
        layer = layers[key]
        lines.append(f"{layer.name or '(no name)':<{name_width}}  {f'{key[0]}/{key[1]}':<7}  "
                     f"{'metal' if layer.stack else 'base':<5}  {result.old_count:>10}  {result.new_count:>10}  "
                     f"{result.differing:>15}  {'DIFFERS' if result.differing else 'same'}")
    if not labels:
        lines.append("(no label in either file)")

    layers_with_shapes = sorted(set(polygons) | set(labels))
    empty = sorted(key for key in keys if key not in layers_with_shapes)
    if empty:
        lines += ["", "Present in a file but empty under the top: "
                  + ", ".join(f"{key[0]}/{key[1]}" for key in empty)]
    lines += ["", f"Run time {time.monotonic() - started:.0f} s, --jobs {args.jobs}"]

    failures = []
    unnamed = [key for key in sorted(keys) if not layers[key].name]
    if unnamed:
        failures.append(f"FAIL no name in {args.layers} for "
                        + ", ".join(f"{key[0]}/{key[1]}" for key in unnamed))
    changed = [(layers[key], result.xor_area) for key, result in sorted(polygons.items())
               if result.xor_area is not None]
    base = [layer for layer, _ in changed if layer.name and not layer.stack]
    if base:
        failures.append("FAIL base layers differ: " + ", ".join(layer_label(layer) for layer in base))
    metal = [(layer, area) for layer, area in changed if layer.stack]
    if args.metal is not None:
        allowed = set(args.metal.replace(",", " ").split())
        outside = [layer for layer, _ in metal if layer.name.split()[0] not in allowed]
        if outside:
            failures.append(f"FAIL metal layers outside the change's stack ({' '.join(sorted(allowed))}) differ: "
                            + ", ".join(layer_label(layer) for layer in outside))
    return failures, metal


# ----------------------------------------------------------------------------
# Self-test cases
# ----------------------------------------------------------------------------
def case_layout(library, variant):
    layout = db.Layout()
    layout.read(library)
    for name in CASE_CELLS:
        if not layout.has_cell(name):
            raise CompareError(f"{library} has no cell {name}")
    top = layout.create_cell(CASE_TOP)
    site = round(SITE_WIDTH / layout.dbu)
    height = round(ROW_HEIGHT / layout.dbu)

    # Rows of cells, every second row mirrored
    instances = []
    for row in range(CASE_ROWS):
        x = 0
        for name in CASE_CELLS:
            cell = layout.cell(name)
            if row % 2:
                place = db.Trans(db.Trans.M0, x, (row + 1) * height)
            else:
                place = db.Trans(x, row * height)
            instances.append(top.insert(db.CellInstArray(cell.cell_index(), place)))
            x += cell.bbox().width() + CASE_GAP_SITES * site
    width = x

    # M2 tracks across the rows
    m2 = layout.layer(*M2)
    wire = round(M2_WIDTH / layout.dbu)
    tracks = [height // 2, height + height // 2]
    if variant == "metal":
        tracks.append(height)
    for y in tracks:
        top.shapes(m2).insert(db.Box(0, y - wire // 2, width, y + wire // 2))

    if variant == "metal":
        for name in set(CASE_CELLS):
            layout.cell(name).name = "new_" + name
    elif variant == "moved":
        moved = instances[len(CASE_CELLS) + 2]
        moved.transform(db.Trans(site, 0))
    elif variant == "unnamed":
        top.shapes(layout.layer(*UNNAMED)).insert(db.Box(0, 0, width, height))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    return layout, options


def make_cases(folder, library):
    if not os.path.isfile(library):
        raise CompareError(f"cannot read {library}: no such file")
    os.makedirs(folder, exist_ok=True)
    for variant in ("base", "metal", "moved", "unnamed"):
        layout, options = case_layout(library, variant)
        path = os.path.join(folder, f"{variant}.gds")
        layout.write(path, options)
        print(f"Wrote {path}")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare two GDS layouts layer by layer, flat under the top")
    parser.add_argument("--old", help="GDS of the released layout")
    parser.add_argument("--new", help="GDS of the revised layout")
    parser.add_argument("--top", help="top cell, the same in both files")
    parser.add_argument("--layers", help="layer properties of the kit (.lyp), which name the layers")
    parser.add_argument("--name", action="append", default=[],
                        help="LAYER/DATATYPE=NAME of a layer the flow adds and the kit leaves unnamed, repeated")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--list", help="RST table of the changed masks, written when the check passes")
    parser.add_argument("--metal", help="metal and via layers that the change may use (M1 V1 ...); any other "
                                        "layer of the stack that differs fails")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1), help="worker processes")
    parser.add_argument("--make-cases", metavar="FOLDER", help="write the self-test layouts to FOLDER and stop")
    parser.add_argument("--cells", help="kit GDS of standard cells for --make-cases")
    args = parser.parse_args()

    if args.make_cases:
        if not args.cells:
            parser.error("--make-cases needs --cells")
        try:
            return make_cases(args.make_cases, args.cells)
        except CompareError as error:
            print(f"FAIL {error}", file=sys.stderr)
            return 1
    missing = [option for option in ("old", "new", "top", "layers", "out") if not getattr(args, option)]
    if missing:
        parser.error("missing " + ", ".join(f"--{option}" for option in missing))

    started = time.monotonic()
    lines = [
        f"Mask compare of {args.top}",
        f"Old     {args.old}",
        f"New     {args.new}",
        f"Names   {args.layers}" + (f", and {' '.join(args.name)}" if args.name else ""),
    ]
    try:
        failures, metal = compare(args, started, lines)
    except CompareError as error:
        failures, metal = [f"FAIL {error}"], []

    lines.append("")
    lines.extend(failures)
    if failures:
        lines.append(f"Result: FAIL, mask compare of {args.top}")
    elif metal:
        lines.append("Result: PASS, no base layer differs, changed masks: "
                     + ", ".join(layer_label(layer) for layer, _ in metal))
    else:
        lines.append("Result: PASS, no layer differs")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1 - len(failures):]))

    if args.list and not failures:
        write_list(args.list, args.top, metal)
        print(f"Wrote {args.list}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
