#!/usr/bin/env python3
# ============================================================================
# flat_checks.py  Flat timing and clock reports against the limits
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter, defaultdict


class Unreadable(Exception):
    pass


# ============================================================================
# Timing
# ============================================================================
SCALAR_KEYS = {
    "design": str, "mode": str, "corner": str, "time_unit": str,
    "endpoints": int, "unannotated_loads": int, "seconds": int,
    "setup_wns": float, "setup_tns": float, "setup_failing": int,
    "hold_wns": float, "hold_tns": float, "hold_failing": int,
}
LIST_KEYS = {"unannotated_pin", "setup_path", "hold_path"}
RULE = re.compile(r"^-{20,}$")


def read_timing_report(path):
    header = {}
    lists = defaultdict(list)
    body = []
    in_header = True
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if in_header:
                if RULE.match(line):
                    in_header = False
                    continue
                if not line.strip():
                    continue
                found = re.match(r"^(\w+)\s+(\S.*)$", line)
                if not found:
                    raise Unreadable(f"{path}:{number}: line not understood: {line!r}")
                key, value = found.groups()
                if key in LIST_KEYS:
                    lists[key].append(value)
                elif key in SCALAR_KEYS:
                    if key in header:
                        raise Unreadable(f"{path}:{number}: {key} given twice")
                    try:
                        header[key] = SCALAR_KEYS[key](value)
                    except ValueError:
                        raise Unreadable(f"{path}:{number}: {key} is not a number: {value!r}")
                else:
                    raise Unreadable(f"{path}:{number}: unknown field {key}")
            elif line.strip():
                body.append(line)
    missing = sorted(set(SCALAR_KEYS) - set(header))
    if missing:
        raise Unreadable(f"{path}: fields missing: {', '.join(missing)}")
    if in_header:
        raise Unreadable(f"{path}: no ruled line after the figures")
    if not body:
        raise Unreadable(f"{path}: no path reports after the figures")
    paths = {}
    for check in ("setup", "hold"):
        paths[check] = []
        for value in lists[f"{check}_path"]:
            found = re.match(r"^(-?[0-9.]+) (\S+) (\S+)$", value)
            if not found:
                raise Unreadable(f"{path}: {check}_path not understood: {value!r}")
            paths[check].append((float(found.group(1)), found.group(2), found.group(3)))
    header["paths"] = paths
    header["unannotated_pins"] = lists["unannotated_pin"]
    return header


def check_timing(arguments):
    failures = []
    reports = {}
    for path in arguments.reports:
        report = read_timing_report(path)
        key = (report["mode"], report["corner"])
        if key in reports:
            raise Unreadable(f"{path}: mode {key[0]} at {key[1]} given twice")
        reports[key] = report

    judged = [("setup", arguments.setup_corner), ("hold", arguments.hold_corner)]
    for mode, corner in sorted(reports):
        if mode not in arguments.modes or corner not in (arguments.setup_corner, arguments.hold_corner):
            failures.append(f"report of mode {mode} at {corner} is not among those judged")
    rows = []
    for mode in arguments.modes:
        for check, corner in judged:
            report = reports.get((mode, corner))
            if report is None:
                failures.append(f"no report of mode {mode} at the {corner} corner")
                continue
            where = f"{mode} {check} at {corner}"
            if report["time_unit"] != "ps":
                failures.append(f"{where}: time unit {report['time_unit']}, not ps")
            if report["endpoints"] <= 0:
                failures.append(f"{where}: no endpoint was timed")
            if report["unannotated_loads"]:
                pins = ", ".join(report["unannotated_pins"])
                failures.append(f"{where}: {report['unannotated_loads']} loaded drivers without parasitics ({pins})")
            wns = report[f"{check}_wns"]
            tns = report[f"{check}_tns"]
            failing = report[f"{check}_failing"]
            paths = report["paths"][check]
            if not paths:
                failures.append(f"{where}: no worst path listed")
            elif abs(min(slack for slack, _, _ in paths) - wns) > 0.01:
                failures.append(f"{where}: worst path slack {min(paths)[0]} differs from WNS {wns}")
            if (wns < 0) != (failing > 0) or (tns < 0) != (failing > 0):
                failures.append(f"{where}: WNS {wns}, TNS {tns} and {failing} failing endpoints disagree")
            if wns < 0:
                failures.append(f"{where}: WNS {wns:.2f} ps, TNS {tns:.2f} ps, {failing} failing endpoints")
            rows.append((mode, check, corner, wns, tns, failing, report["endpoints"], report["seconds"], paths))

    print("Flat timing, worst slack by mode (limit: no negative slack)")
    print()
    print(f"{'Mode':<7} {'Check':<6} {'Corner':<7} {'WNS ps':>9} {'TNS ps':>10} {'Failing':>8} {'Endpoints':>10} {'Run s':>6}")
    for mode, check, corner, wns, tns, failing, endpoints, seconds, paths in rows:
        print(f"{mode:<7} {check:<6} {corner:<7} {wns:9.2f} {tns:10.2f} {failing:8d} {endpoints:10d} {seconds:6d}")
    print()
    print("Worst paths (slack ps, startpoint, endpoint)")
    for mode, check, corner, _, _, _, _, _, paths in rows:
        for slack, start, end in paths[: arguments.paths]:
            print(f"  {mode:<6} {check:<5} {slack:8.2f}  {start}  ->  {end}")
    return failures


# ============================================================================
# Clock
# ============================================================================
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_netlist_modules(paths):
    modules = {}
    for path in paths:
        module = None
        with open(path) as text:
            for line in text:
                found = re.match(r"^\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    modules[module] = []
                    continue
                if re.match(r"^\s*endmodule", line):
                    module = None
                    continue
                found = INSTANCE.match(line)
                if module and found and found.group(1) not in KEYWORDS:
                    modules[module].append((found.group(1), found.group(2).lstrip("\\")))
    return modules


def expected_sinks(arguments):
    modules = read_netlist_modules([arguments.netlist] + arguments.block_netlist)
    if arguments.top not in modules:
        raise Unreadable(f"module {arguments.top} not found in {arguments.netlist}")
    register = re.compile(arguments.register_cells)

    def counts(module):
        cells = Counter(cell for cell, _ in modules[module])
        registers = sum(number for cell, number in cells.items() if register.search(cell))
        srams = cells[arguments.sram_cell] * len(arguments.sram_pins)
        return {"register": registers, "sram": srams}

    expected = {"top": counts(arguments.top)}
    for cell, name in modules[arguments.top]:
        if cell in modules:
            expected[name] = counts(cell)
    others = set(modules) - {arguments.top} - {cell for cell, _ in modules[arguments.top]}
    if others:
        raise Unreadable(f"modules not instantiated by {arguments.top}: {', '.join(sorted(others))}")
    instances = sum(1 for cell, _ in modules[arguments.top] if cell in modules)
    if instances != len(expected) - 1 or "top" in [name for cell, name in modules[arguments.top] if cell in modules]:
        raise Unreadable(f"partition instances of {arguments.top} not understood")
    if arguments.block_netlist and not instances:
        raise Unreadable(f"{arguments.top} instantiates no partition")
    return expected


def read_sinks(path):
    with open(path, newline="") as text:
        reader = csv.reader(text, delimiter="\t")
        header = next(reader, None)
        if header != ["pin", "level", "kind", "clock", "arrival_ps"]:
            raise Unreadable(f"{path}: header not understood: {header}")
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != 5 or fields[2] not in ("register", "sram"):
                raise Unreadable(f"{path}:{number}: row not understood: {fields}")
            pin, level, kind, clock, arrival = fields
            if arrival == "-":
                value = None
            else:
                try:
                    value = float(arrival)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: arrival not understood: {arrival!r}")
            rows.append((pin, level, kind, clock, value))
    return rows


def instance_leaf(pin):
    parts = re.split(r"(?<!\\)/", pin)
    return parts[-2] if len(parts) > 1 else ""


def check_clock(arguments):
    failures = []
    expected = expected_sinks(arguments)
    rows = read_sinks(arguments.sinks)

    found = Counter((level, kind) for _, level, kind, _, _ in rows)
    for level in sorted(set(expected) | {level for level, _ in found}):
        for kind in ("register", "sram"):
            want = expected.get(level, {}).get(kind, 0)
            have = found[(level, kind)]
            if have != want:
                failures.append(f"{level}: {have} {kind} clock pins listed, the netlist has {want}")

    # A register left off the tree on purpose is named with its reason. One
    # that a fix has joined to a clock is judged as any other.
    sinks = []
    other_clocks = Counter()
    unclocked = []
    for pin, level, kind, clock, arrival in rows:
        reason = next((reason for pattern, reason in arguments.unclocked
                       if fnmatch.fnmatchcase(instance_leaf(pin), pattern)), None)
        if kind == "register" and clock == "none" and reason:
            unclocked.append((pin, reason))
        elif clock == arguments.clock:
            if arrival is None:
                failures.append(f"{pin}: on {clock} without an arrival")
            else:
                sinks.append((arrival, pin, level, kind))
        elif clock == "none":
            failures.append(f"{pin}: reached by no clock")
        elif kind == "sram":
            failures.append(f"{pin}: SRAM clock pin on {clock}, not {arguments.clock}")
        else:
            other_clocks[clock] += 1
    if not sinks:
        failures.append(f"no sink of {arguments.clock}")
        return failures

    sinks.sort()
    least, most = sinks[0], sinks[-1]
    spread = most[0] - least[0]
    if most[0] > arguments.insertion_max:
        failures.append(f"insertion {most[0]:.1f} ps at {most[1]} exceeds {arguments.insertion_max:g} ps")
    if spread > arguments.skew_max:
        failures.append(f"skew {spread:.1f} ps ({least[0]:.1f} to {most[0]:.1f} ps) exceeds {arguments.skew_max:g} ps")

    groups = defaultdict(list)
    for arrival, pin, level, kind in sinks:
        groups[f"{level} registers" if kind == "register" else "SRAM pins"].append((arrival, pin, level))
    order = sorted(groups, key=lambda name: (name == "SRAM pins", name != "top registers", name))

    print(f"Flat clock insertion and skew of {arguments.clock} (limits {arguments.insertion_max:g} ps and {arguments.skew_max:g} ps)")
    print()
    print(f"  sinks      {len(sinks)} ({sum(1 for s in sinks if s[3] == 'register')} registers, "
          f"{sum(1 for s in sinks if s[3] == 'sram')} SRAM pins)")
    print(f"  earliest   {least[0]:7.1f} ps  {least[2]}  {least[1]}")
    print(f"  latest     {most[0]:7.1f} ps  {most[2]}  {most[1]}")
    print(f"  skew       {spread:7.1f} ps")
    for clock, number in sorted(other_clocks.items()):
        print(f"  on {clock:<7} {number} registers, not judged")
    if unclocked:
        print(f"  unclocked  {len(unclocked)} registers left out, named below")
    print()
    print(f"{'Group':<18} {'Sinks':>6} {'Min ps':>8} {'Mean ps':>8} {'Max ps':>8} {'Spread':>7}  Earliest / latest")
    for name in order:
        values = sorted(groups[name])
        mean = sum(value for value, _, _ in values) / len(values)
        print(f"{name:<18} {len(values):6d} {values[0][0]:8.1f} {mean:8.1f} {values[-1][0]:8.1f} "
              f"{values[-1][0] - values[0][0]:7.1f}  {values[0][1]} / {values[-1][1]}")
    print()
    width = arguments.bin
    start = int(least[0] // width) * width
    print(f"Sinks by arrival, {width:g} ps bins")
    print(f"{'From ps':>8} " + " ".join(f"{name:>18}" for name in order))
    bin_start = start
    while bin_start <= most[0]:
        counts = [sum(1 for value, _, _ in groups[name] if bin_start <= value < bin_start + width) for name in order]
        print(f"{bin_start:8g} " + " ".join(f"{count:18d}" for count in counts))
        bin_start += width

    if unclocked:
        print()
        print(f"Registers on no clock, left out ({len(unclocked)})")
        for pin, reason in unclocked:
            print(f"  {pin}: {reason}")
    return failures


# ============================================================================
# Command line
# ============================================================================
def unclocked_registers(text):
    pattern, _, reason = text.partition("=")
    if not pattern or not reason.strip():
        raise argparse.ArgumentTypeError(f"{text!r} is not PATTERN=REASON")
    return pattern, reason.strip()


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing and clock reports")
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("reports", nargs="*")
    timing.add_argument("--mode", dest="modes", action="append", required=True)
    timing.add_argument("--setup-corner", default="slow")
    timing.add_argument("--hold-corner", default="fast")
    timing.add_argument("--paths", type=int, default=3)

    clock = commands.add_parser("clock")
    clock.add_argument("sinks")
    clock.add_argument("--netlist", required=True)
    clock.add_argument("--block-netlist", action="append", default=[])
    clock.add_argument("--top", required=True)
    clock.add_argument("--clock", default="clk")
    clock.add_argument("--register-cells", required=True)
    clock.add_argument("--sram-cell", required=True)
    clock.add_argument("--sram-pins", nargs="+", required=True)
    clock.add_argument("--insertion-max", type=float, required=True)
    clock.add_argument("--skew-max", type=float, required=True)
    clock.add_argument("--unclocked", action="append", default=[], type=unclocked_registers, metavar="PATTERN=REASON",
                       help="registers whose instance names match PATTERN may be on no clock, for REASON")
    clock.add_argument("--bin", type=float, default=20.0)

    arguments = parser.parse_args()
    try:
        failures = check_timing(arguments) if arguments.command == "timing" else check_clock(arguments)
    except (Unreadable, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"flat {arguments.command}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
