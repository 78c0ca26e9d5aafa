#!/usr/bin/env python3
# ============================================================================
# make_wiring_check.py  Port control check of a rewired consumer in cidr.sv
# ============================================================================

import argparse
import re
import sys

CONNECTION   = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
PORT         = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*,?\s*$")
LOOP         = re.compile(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*0\s*;\s*\1\s*<\s*(\w+)\s*;\s*\1\s*\+\+\s*\)\s*begin\b")
LITERAL      = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|'[01xXzZ]|\b\d+\b")
IDENTIFIER   = re.compile(r"\b[A-Za-z_]\w*\b")
INSTANCE     = "cidr_port_ctrl u_port_ctrl ("
CHECK_INPUTS = ["clk", "rst_n", "traffic_en", "bist_en", "credit_start", "overflow"]


def fail(message):
    sys.exit(f"make_wiring_check: {message}")


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error})")


def control_ports(lines):
    ports = {}
    for line in lines:
        match = PORT.match(line)
        if match:
            ports[match.group(3)] = (match.group(1), match.group(2).strip())
        if line.strip().startswith(");"):
            break
    return ports


def instance_connections(lines):
    starts = [number for number, line in enumerate(lines) if INSTANCE in line]
    if len(starts) != 1:
        fail(f"'{INSTANCE}' found {len(starts)} times in the top, expected once")
    connections = {}
    for line in lines[starts[0] + 1:]:
        if line.strip().startswith(");"):
            return starts[0], connections
        match = CONNECTION.match(line)
        if not match:
            fail(f"port control connection not understood: {line.strip()}")
        connections[match.group(1)] = match.group(2).strip()
    fail("no end to the port control instance")


def declaration(lines, name):
    pattern = re.compile(r"^\s*logic\b\s*((?:\[[^\]]*\]\s*)*)" + name + r"\s*;")
    found = [line.strip() for line in lines if pattern.match(line)]
    if len(found) != 1:
        fail(f"declaration of {name} found {len(found)} times in the top, expected once")
    return found[0]


# Generate loops around a line, innermost last
def enclosing_loops(lines, number):
    loops = []
    depth = 0
    for line in reversed(lines[:number]):
        if re.match(r"^\s*module\b", line):
            return list(reversed(loops))
        depth += len(re.findall(r"\bend\b", line)) - len(re.findall(r"\bbegin\b", line))
        if depth < 0:
            match = LOOP.search(line)
            if not match:
                fail(f"the changed line stands in a block other than a generate loop: {line.strip()}")
            loops.append((match.group(1), match.group(2)))
            depth = 0
    fail("the changed line stands outside a module")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="rtl/top/cidr.sv")
    parser.add_argument("mutant", help="copy of the top with one consumer rewired")
    parser.add_argument("control", help="rtl/top/cidr_port_ctrl.sv")
    parser.add_argument("output", help="check module to write")
    args = parser.parse_args()

    design = read_lines(args.design)
    mutant = read_lines(args.mutant)
    control = read_lines(args.control)

    # Exactly one changed line, else the check would not cover the mutant
    if len(design) != len(mutant):
        fail("the mutant adds or removes lines")
    changed = [number for number, (old, new) in enumerate(zip(design, mutant)) if old != new]
    if len(changed) != 1:
        fail(f"{len(changed)} lines changed, expected one")
    number = changed[0]
    old = CONNECTION.match(design[number])
    new = CONNECTION.match(mutant[number])
    if not old or not new or old.group(1) != new.group(1):
        fail(f"line {number + 1} is not the same port connection in both: {mutant[number].strip()}")

    # The port control's outputs, by the names the top gives them
    ports = control_ports(control)
    start, connections = instance_connections(design)
    if start <= number <= start + len(connections) + 1:
        fail("the changed line is a connection of the port control itself")
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    if sorted(inputs) != sorted(CHECK_INPUTS):
        fail(f"port control inputs {', '.join(inputs)}, the check drives {', '.join(CHECK_INPUTS)}")
    outputs = {}
    for name, (direction, _) in ports.items():
        if direction == "output":
            signal = connections.get(name, "")
            if not re.fullmatch(r"\w+", signal):
                fail(f"output {name} is connected to '{signal}', not to a signal")
            outputs[name] = signal

    # Each expression reads port control outputs, loop indices and constants
    loops = enclosing_loops(design, number)
    allowed = set(outputs.values()) | {name for name, _ in loops}
    for expression in (old.group(2), new.group(2)):
        for name in IDENTIFIER.findall(LITERAL.sub(" ", expression)):
            if name not in allowed and not name.isupper():
                fail(f"'{expression}' reads {name}, which is not a port control output")

    text = [
        f"// Generated by make_wiring_check.py: line {number + 1} of {args.mutant}",
        "module wiring_check",
        "  import cidr_pkg::*;",
        "(",
    ]
    for name in CHECK_INPUTS:
        width = ports[name][1]
        text.append(f"  input  logic {width + ' ' if width else ''}{name},")
    text += [
        "  output logic connections_equal,",
        "  output logic closed",
        ");",
        "",
    ]
    text += [f"  {declaration(design, signal)}" for signal in outputs.values()]
    text += ["", "  cidr_port_ctrl u_port_ctrl ("]
    pairs = [(name, name) for name in CHECK_INPUTS] + list(outputs.items())
    text += [f"    .{port} ({signal})" + ("," if index < len(pairs) - 1 else "")
             for index, (port, signal) in enumerate(pairs)]
    text += ["  );", "", "  always_comb begin", "    connections_equal = 1'b1;"]
    indent = "    "
    for name, bound in loops:
        text.append(f"{indent}for (int {name} = 0; {name} < {bound}; {name}++) begin")
        indent += "  "
    text.append(f"{indent}connections_equal = connections_equal && (({old.group(2)}) == ({new.group(2)}));")
    for _ in loops:
        indent = indent[:-2]
        text.append(f"{indent}end")
    text += ["  end", "", f"  assign closed = {outputs['ports_closed']};", "", "endmodule", ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"line {number + 1}: .{old.group(1)} ({old.group(2)}) against ({new.group(2)})"
          + "".join(f", {name} below {bound}" for name, bound in loops))


if __name__ == "__main__":
    main()
