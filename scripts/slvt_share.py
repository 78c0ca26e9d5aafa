#!/usr/bin/env python3
# ============================================================================
# slvt_share.py  SLVT share per level and over the unit
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 32.0
CELL_PATTERN = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
MACROS = ("fakeregfile_128x64",)
FLAVOURS = ("SL", "L", "R")
SPARE_PATTERN = "spare_g*"


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------
def read_components(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"{path}: cannot read ({error})")
    text = re.sub(r"(^|\s)#.*$", "", text, flags=re.M)

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not design:
        raise DefError(f"{path}: no DESIGN statement")
    if not section:
        raise DefError(f"{path}: no complete COMPONENTS section")

    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: cannot read component '{' '.join(words[:6])}'")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        components.append((words[1], words[2], status))

    declared = int(section.group(1))
    if declared != len(components):
        raise DefError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return design.group(1), components


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------
def count_level(path, design, block, block_copies):
    name, components = read_components(path)
    if name != design:
        raise DefError(f"{path}: DESIGN is {name}, expected {design}")

    logic = Counter()
    physical = Counter()
    spares = Counter()
    blocks = []
    for instance, master, status in components:
        if status not in ("PLACED", "FIXED", "COVER"):
            raise DefError(f"{path}: {instance} ({master}) is not placed")
        if master == block:
            blocks.append(instance)
            continue
        if master in MACROS:
            continue
        flavour = CELL_PATTERN.search(master)
        if not flavour:
            raise DefError(f"{path}: {instance} has master {master}, neither a standard cell nor a known macro")
        if fnmatch.fnmatchcase(instance.rsplit("/", 1)[-1], SPARE_PATTERN):
            spares[flavour.group(1)] += 1
        elif master.startswith(PHYSICAL_PREFIXES):
            physical[flavour.group(1)] += 1
        else:
            logic[flavour.group(1)] += 1

    if len(blocks) != block_copies:
        raise DefError(f"{path}: {len(blocks)} instances of {block}, expected {block_copies}")
    if sum(logic.values()) == 0:
        raise DefError(f"{path}: no logic cell counted")
    return logic, physical, spares


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else float("nan")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="SLVT share of logic cells per level and over the unit")
    parser.add_argument("--partition", required=True, help="final DEF of the partition")
    parser.add_argument("--top", required=True, help="final DEF of the top")
    parser.add_argument("--partition-design", default="cidr_host")
    parser.add_argument("--top-design", default="cidr")
    parser.add_argument("--copies", type=int, default=4, help="partition instances in the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        partition = count_level(args.partition, args.partition_design, args.partition_design, 0)
        top = count_level(args.top, args.top_design, args.partition_design, args.copies)
    except DefError as error:
        print(f"SLVT share FAILED: {error}", file=sys.stderr)
        return 1

    unit = [top[index] + Counter({key: args.copies * value for key, value in partition[index].items()})
            for index in range(3)]
    rows = [
        (args.partition_design, *partition),
        (args.top_design, *top),
        (f"unit ({args.top_design} + {args.copies} x {args.partition_design})", *unit),
    ]

    lines = [
        "Fill, tap and decap cells (FILLER*, TAPCELL*, DECAP*) are physical only and do not count toward",
        "the share. The share with them is given for reference only.",
        f"Limit {SLVT_LIMIT_PCT:.0f}% of logic cells, per level and over the unit.",
        "",
        f"{'Level':<28} {'Logic':>8} {'SL':>7} {'L':>7} {'R':>7} {'SLVT %':>7} {'With fill':>10} {'SLVT %':>7}  Result",
    ]
    failures = []
    for level, logic, physical, _ in rows:
        every = logic + physical
        logic_share = share(logic)
        passed = logic_share <= SLVT_LIMIT_PCT
        if not passed:
            failures.append(f"{level} at {logic_share:.2f}%")
        lines.append(
            f"{level:<28} {sum(logic.values()):>8} {logic['SL']:>7} {logic['L']:>7} {logic['R']:>7} "
            f"{logic_share:>6.2f}% {sum(every.values()):>10} {share(every):>6.2f}%  {'pass' if passed else 'FAIL'}"
        )

    # Spares
    lines += [
        "",
        f"Spare cells (instances {SPARE_PATTERN}) are counted apart and are in neither share above.",
        "",
        f"{'Level':<28} {'Spares':>8} {'SL':>7} {'L':>7} {'R':>7}",
    ]
    for level, _, _, spares in rows:
        lines.append(f"{level:<28} {sum(spares.values()):>8} {spares['SL']:>7} {spares['L']:>7} {spares['R']:>7}")

    lines.append("")
    lines.append(f"Read {args.partition} and {args.top}.")
    lines.append(f"SLVT share {'FAILED: ' + ', '.join(failures) + ' above the limit' if failures else 'passed'}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
