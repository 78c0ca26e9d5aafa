#!/usr/bin/env python3
# ============================================================================
# cell_stages.py  Cells that each layout stage added, from its DEF
# ============================================================================
"""Counts the cells of each stage's DEF that the stage before it lacked,
by kind, so that the cells after synthesis are told by the stage that
added them."""

import argparse
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KINDS = [
    ("spare cells", re.compile(r"^spare_g")),
    ("port buffers", re.compile(r"^(input|output)\d+$|_port_buffer$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(load_slew|rebuffer|max_length|max_cap|fanout|wire|split|buffer|gain)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clock_|cts)|_(w|r)clk_buffer|_delay\d+$")),
    ("scan", re.compile(r"_scan_mux$|^scan")),
]


class StageError(Exception):
    pass


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise StageError(f"{path}: cannot read ({error})")
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise StageError(f"{path}: no COMPONENTS section")
    cells = {}
    for line in match.group(2).splitlines():
        found = COMPONENT.match(line)
        if found:
            cells[found.group(1).replace("\\", "")] = found.group(2)
    if len(cells) != int(match.group(1)):
        raise StageError(f"{path}: {len(cells)} components read of {match.group(1)}")
    return cells


def kind(name, master):
    for label, pattern in KINDS:
        if pattern.search(name):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="netlist of synthesis")
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=DEF",
                        help="stage DEFs in flow order")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        text = open(args.synth).read()
    except OSError as error:
        sys.stderr.write(f"cell stages: {args.synth}: cannot read ({error})\n")
        return 1
    names = set(name.replace("\\", "").strip()
                for keyword, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)
                if keyword not in ("module", "input", "output", "inout", "wire", "assign"))
    previous = {name: None for name in names}
    lines = [f"Cells after synthesis, by the stage that added them (synthesis: {len(names)} instances)", ""]
    lines.append(f"{'Stage':24s} {'Added':>8s} {'Removed':>8s}  Added by kind")
    try:
        for entry in args.stage:
            if "=" not in entry:
                raise StageError(f"--stage {entry}: LABEL=DEF expected")
            label, path = entry.split("=", 1)
            cells = {name: master for name, master in components(path).items() if not PHYSICAL.match(master)}
            added = [name for name in cells if name not in previous]
            removed = [name for name in previous if name not in cells]
            kinds = Counter(kind(name, cells[name]) for name in added)
            detail = ", ".join(f"{label_} {count}" for label_, count in kinds.most_common())
            lines.append(f"{label:24s} {len(added):8d} {len(removed):8d}  {detail}")
            previous = cells
    except StageError as error:
        sys.stderr.write(f"cell stages: {error}\n")
        return 1
    lines.append(f"{'Final':24s} {len(previous):8d}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
