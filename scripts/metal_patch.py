#!/usr/bin/env python3
# ============================================================================
# metal_patch.py  Metal-only patch on spare cells, from a written change
# ============================================================================

import argparse
import os
import re
import sys
import tempfile

import numpy as np

import eco_patch
from eco_patch import OUTPUT_PINS, Netlist, NetlistError, base_name, evaluate, function_of, is_sequential

HELD_PORTS = {"scan_en", "test_mode"}
MAX_SUPPORT = 22
RANDOM_WORDS = 256

# Inputs of each gate kind of the spare mix. A patch gate names every one,
# because the stage leaves an unnamed input on the group's tie net.
GATE_INPUTS = {
    "INV":   ("A",),
    "BUF":   ("A",),
    "NAND2": ("A", "B"),
    "NOR2":  ("A", "B"),
    "AO22":  ("A1", "A2", "B1", "B2"),
}


class PatchError(Exception):
    pass


def evaluate_cell(function, pin, inputs):
    if function in ("MAJ", "MAJI"):
        a, b, c = (dict(inputs)[name] for name in ("A", "B", "C"))
        majority = (a & b) | (a & c) | (b & c)
        return ~majority if function == "MAJI" else majority
    return evaluate(function, pin, inputs)


# ----------------------------------------------------------------------------
# Netlist with assigns
# ----------------------------------------------------------------------------
# A layout netlist may end in assigns of output ports to nets; each becomes
# a buffer, so that the port has a driver like any net.
def read_netlist(path):
    text = open(path).read()
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, flags=re.M)
    stripped = re.sub(r"^\s*assign\s+[^;]*;", "", text, flags=re.M)
    with tempfile.TemporaryDirectory() as folder:
        scratch = os.path.join(folder, os.path.basename(path))
        with open(scratch, "w") as out:
            out.write(stripped)
        netlist = Netlist(scratch)
    netlist.path = path
    for index, (target, source) in enumerate(assigns):
        target = target.lstrip("\\")
        source = source.lstrip("\\")
        name = f"assign_{index}"
        netlist.cells[name] = ("BUFx2_ASAP7_75t_R", {"A": source, "Y": target})
        netlist.driver[target] = (name, "Y")
        netlist.loads.setdefault(source, []).append((name, "A"))
    return netlist


def register_cells(netlist):
    """Registers by the names of the RTL, without synthesis's suffix."""
    registers = {}
    for name, (master, pins) in netlist.cells.items():
        if master.startswith(("SDF", "DFF")):
            registers[base_name(name)] = name
    return registers


# ----------------------------------------------------------------------------
# Truth tables
# ----------------------------------------------------------------------------
class Tables:
    """Functions of nets over named variables: register states and ports.

    With an order of variables given, every net whose support lies in it
    is evaluated on all patterns, which proves what it computes. Without
    one, each variable takes random words.
    """

    def __init__(self, netlist, order=None, seed=1, cuts=None):
        self.netlist = netlist
        self.cuts = cuts or {}
        self.order = order
        if order is not None:
            if len(order) > MAX_SUPPORT:
                raise PatchError(f"support of {len(order)} variables is above {MAX_SUPPORT}")
            self.words = max(1, (1 << len(order)) // 64)
        else:
            self.words = RANDOM_WORDS
        self.generator = np.random.default_rng(seed)
        self.variables = {}
        self.values = {}
        self.mask = None
        if order is not None and len(order) < 6:
            self.mask = np.uint64((1 << (1 << len(order))) - 1)

    def variable(self, name):
        if name in self.variables:
            return self.variables[name]
        if self.order is None:
            value = self.generator.integers(0, 2**64, size=self.words, dtype=np.uint64)
        else:
            if name not in self.order:
                raise PatchError(f"variable {name} is outside the support {self.order}")
            index = self.order.index(name)
            if index < 6:
                pattern = 0
                for bit in range(64):
                    if (bit >> index) & 1:
                        pattern |= 1 << bit
                value = np.full(self.words, np.uint64(pattern), dtype=np.uint64)
            else:
                block = 1 << (index - 6)
                value = np.array([np.uint64(2**64 - 1) if (word // block) & 1 else np.uint64(0)
                                  for word in range(self.words)], dtype=np.uint64)
        self.variables[name] = value
        return value

    def leaf(self, net):
        if net == "1'b0" or net in HELD_PORTS:
            return np.zeros(self.words, dtype=np.uint64)
        if net == "1'b1":
            return np.full(self.words, np.uint64(2**64 - 1))
        cell, pin = self.netlist.driver[net]
        if not cell:
            return self.variable(f"port:{net}")
        master = self.netlist.cells[cell][0]
        if master.startswith(("SDF", "DFF")):
            state = self.variable(f"reg:{base_name(cell)}")
            return ~state if pin == "QN" else state
        return self.variable(f"out:{base_name(cell)}/{pin}")

    def of(self, net):
        eco_patch.WORDS = self.words
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.cuts:
                self.values[current] = self.variable(self.cuts[current])
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None and current not in ("1'b0", "1'b1") and current not in HELD_PORTS:
                if current not in self.netlist.loads:
                    raise PatchError(f"net {current} is not in the netlist")
                self.values[current] = self.variable(f"net:{current}")
                stack.pop()
                continue
            if current in ("1'b0", "1'b1") or current in HELD_PORTS or not driver[0] \
                    or is_sequential(self.netlist.cells[driver[0]][0]):
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            cell, pin = driver
            master, pins = self.netlist.cells[cell]
            inputs = [(p, n) for p, n in sorted(pins.items()) if p not in OUTPUT_PINS]
            pending = [n for _, n in inputs if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.values[current] = evaluate_cell(function_of(master), pin, [(p, self.values[n]) for p, n in inputs])
        return self.trim(self.values[net])

    def trim(self, value):
        return value & self.mask if self.mask is not None else value


def supports(netlist, cuts=None):
    """Variables that each combinational net depends on."""
    found = {net: frozenset([name]) for net, name in (cuts or {}).items()}

    def leaf_name(net):
        if net in ("1'b0", "1'b1") or net in HELD_PORTS:
            return None
        cell, pin = netlist.driver[net]
        if not cell:
            return f"port:{net}"
        master = netlist.cells[cell][0]
        if master.startswith(("SDF", "DFF")):
            return f"reg:{base_name(cell)}"
        return f"out:{base_name(cell)}/{pin}"

    def of(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in found:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if current in ("1'b0", "1'b1") or current in HELD_PORTS or driver is None or not driver[0] \
                    or is_sequential(netlist.cells[driver[0]][0]):
                name = leaf_name(current) if driver is not None or current in ("1'b0", "1'b1") else f"net:{current}" 
                found[current] = frozenset([name]) if name else frozenset()
                stack.pop()
                continue
            master, pins = netlist.cells[driver[0]]
            inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS]
            pending = [n for n in inputs if n not in found]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            found[current] = frozenset().union(*(found[n] for n in inputs))
        return found[net]

    return of


# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------
# define NAME = EXPR          an expression, for later lines
# signal NAME = EXPR          a net of the layout with this function
# tap NAME REGISTER           the net on the register's D pin in the layout
# gate NAME KIND PIN=SIGNAL   a spare gate; its output net is NAME
# register NAME D=SIGNAL      a spare flop; its QN net is NAME_n
# rewire REGISTER OLD NEW     in the fan-in of the register's D pin, the one
#                             input on signal OLD moves to signal NEW; OLD
#                             D moves the D pin itself
# expect REGISTER = EXPR      next state of a register after the patch
#
# An expression uses ~ & | on Q(register), P(port) and EQ(prefix, bits,
# value), the last an equality of a register vector with a constant.
class Patch:
    def __init__(self, path):
        self.path = path
        self.defines = {}
        self.signals = []
        self.gates = []
        self.registers = []
        self.rewires = []
        self.expects = []
        self.taps = []
        for number, raw in enumerate(open(path), start=1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            where = f"{path}:{number}"
            words = line.split()
            keyword = words[0]
            if keyword in ("define", "signal", "expect"):
                match = re.match(r"^\w+\s+(\S+)\s*=\s*(.+)$", line)
                if not match:
                    raise PatchError(f"{where}: expected '{keyword} NAME = EXPR'")
                name, expression = match.groups()
                if keyword == "define":
                    self.defines[name] = expression
                elif keyword == "signal":
                    self.signals.append((name, expression, where))
                else:
                    self.expects.append((name, expression, where))
            elif keyword == "gate":
                if len(words) < 4:
                    raise PatchError(f"{where}: expected 'gate NAME KIND PIN=SIGNAL ...'")
                self.gates.append((words[1], words[2], dict(pair.split("=", 1) for pair in words[3:]), where))
            elif keyword == "register":
                if len(words) != 3 or not words[2].startswith("D="):
                    raise PatchError(f"{where}: expected 'register NAME D=SIGNAL'")
                self.registers.append((words[1], words[2][2:], where))
            elif keyword == "tap":
                if len(words) != 3:
                    raise PatchError(f"{where}: expected 'tap NAME REGISTER'")
                self.taps.append((words[1], words[2], where))
            elif keyword == "rewire":
                if len(words) != 4:
                    raise PatchError(f"{where}: expected 'rewire REGISTER OLD NEW'")
                self.rewires.append((words[1], words[2], words[3], where))
            else:
                raise PatchError(f"{where}: unknown line '{keyword}'")


class Expression:
    """An expression of the patch file, with the variables it reads."""

    def __init__(self, text, defines, registers):
        self.text = text
        self.defines = defines
        self.registers = registers
        self.variables = []
        self.collect(text)

    def expand(self, text, depth=0):
        if depth > 8:
            raise PatchError(f"defines nest too deep in '{text}'")
        for name, body in self.defines.items():
            pattern = rf"\b{re.escape(name)}\b"
            if re.search(pattern, text):
                text = re.sub(pattern, lambda match: f"({self.expand(body, depth + 1)})", text)
        return text

    def collect(self, text):
        self.expanded = self.expand(text)
        for kind, argument in re.findall(r"\b(Q|P)\(([^)]*)\)", self.expanded):
            name = f"reg:{argument}" if kind == "Q" else f"port:{argument}"
            if kind == "Q" and argument not in self.registers:
                raise PatchError(f"no register {argument} in the layout")
            if name not in self.variables:
                self.variables.append(name)
        for prefix, bits, _ in re.findall(r"\bEQ\(([^,]+),\s*(\d+),\s*([^)]+)\)", self.expanded):
            for bit in range(int(bits)):
                register = f"{prefix.strip()}[{bit}]"
                if register not in self.registers:
                    raise PatchError(f"no register {register} in the layout")
                if f"reg:{register}" not in self.variables:
                    self.variables.append(f"reg:{register}")

    def value(self, tables, old=None):
        def q(name):
            return tables.variable(f"reg:{name}")

        def p(name):
            return tables.variable(f"port:{name}")

        def eq(prefix, bits, value):
            result = np.full(tables.words, np.uint64(2**64 - 1))
            for bit in range(bits):
                state = tables.variable(f"reg:{prefix.strip()}[{bit}]")
                result = result & (state if (value >> bit) & 1 else ~state)
            return result

        text = re.sub(r"\bEQ\(([^,]+),", lambda m: f"EQ('{m.group(1).strip()}',", self.expanded)
        text = re.sub(r"\b(Q|P)\(([^)']*)\)", lambda m: f"{m.group(1)}('{m.group(2)}')", text)
        try:
            value = eval(text, {"__builtins__": {}}, {"Q": q, "P": p, "EQ": eq, "OLD": old})
        except Exception as error:
            raise PatchError(f"cannot evaluate '{self.text}': {error}") from error
        return tables.trim(value)


# ----------------------------------------------------------------------------
# Signals of the layout
# ----------------------------------------------------------------------------
def find_signal(netlist, support_of, name, expression):
    """The layout's net that computes the expression, proved on all patterns."""
    order = sorted(expression.variables)
    tables = Tables(netlist, order)
    target = expression.value(tables)
    allowed = frozenset(order)
    matches = []
    for net in netlist.driver:
        support = support_of(net)
        if not support or not support <= allowed:
            continue
        if np.array_equal(tables.of(net), target):
            cell = netlist.driver[net][0]
            depth = 0 if not cell or is_sequential(netlist.cells[cell][0]) else 1
            matches.append((depth, len(netlist.loads.get(net, [])), net))
    if not matches:
        complement = [net for net in netlist.driver
                      if support_of(net) and support_of(net) <= allowed and np.array_equal(tables.of(net), tables.trim(~target))]
        hint = f"; its complement is on {complement[0]}" if complement else ""
        raise PatchError(f"signal {name}: no net of the layout computes {expression.text}{hint}")
    matches.sort()
    return [net for _, _, net in matches]


# ----------------------------------------------------------------------------
# Patch on the netlist
# ----------------------------------------------------------------------------
def spare_kinds(path):
    """Kinds of the spare group, by cell function, from the stage's settings."""
    text = open(path).read()
    body = re.search(r"set SPARE_GROUP \{(.*?)\n\}", text, flags=re.S)
    if not body:
        raise PatchError(f"{path}: no SPARE_GROUP")
    kinds = {}
    for kind, master, count in re.findall(r"\{(\w+)\s+(\S+)\s+(\d+)\}", body.group(1)):
        kinds[function_of(master)] = master
    if not kinds:
        raise PatchError(f"{path}: SPARE_GROUP lists no cell")
    return kinds


def probe_signals(netlist, patch, registers):
    support_of = supports(netlist)
    for name, text, where in patch.signals:
        try:
            nets = find_signal(netlist, support_of, name, Expression(text, patch.defines, registers))
            print(f"{name:24s} {nets[0]}  ({len(nets)} nets)")
        except PatchError as error:
            print(f"{name:24s} -- {error}")


def apply_patch(netlist, patch, kinds, registers):
    resolved = {}
    alternatives = {}
    report = []
    support_of = supports(netlist)

    for name, text, where in patch.signals:
        expression = Expression(text, patch.defines, registers)
        nets = find_signal(netlist, support_of, name, expression)
        resolved[name] = nets[0]
        alternatives[nets[0]] = nets
        report.append(f"signal {name:24s} {nets[0]}  ({len(nets)} nets compute it)")

    for name, register, where in patch.taps:
        if register not in registers:
            raise PatchError(f"{where}: no register {register}")
        resolved[name] = netlist.cells[registers[register]][1]["D"]
        report.append(f"tap    {name:24s} {resolved[name]}  (D of {register})")

    new_nets = {}
    for name, kind, pins, where in patch.gates:
        if kind not in kinds:
            raise PatchError(f"{where}: gate {name} needs a {kind}, which no spare gives (the mix has {', '.join(sorted(kinds))})")
        if kind not in GATE_INPUTS:
            raise PatchError(f"{where}: gate {name} is a {kind}, whose inputs the script does not know")
        if sorted(pins) != sorted(GATE_INPUTS[kind]):
            raise PatchError(f"{where}: gate {name} names pins {' '.join(sorted(pins))}, where {kind} has "
                             f"{' '.join(GATE_INPUTS[kind])}; tie an unused input to 0 by name")
        new_nets[name] = f"metal_{name}"
    for name, data, where in patch.registers:
        if "SDFH" not in kinds:
            raise PatchError(f"{where}: register {name} needs a spare flop, which no spare gives")
        new_nets[name + "_n"] = f"metal_{name}_n"

    def net_of(signal, where):
        if signal in resolved:
            return resolved[signal]
        if signal in new_nets:
            return new_nets[signal]
        if signal == "0":
            return "1'b0"
        if signal == "1":
            raise PatchError(f"{where}: an input tied to 1, which no spare gives (the groups tie low only)")
        raise PatchError(f"{where}: no signal {signal}")

    gates = []
    for name, kind, pins, where in patch.gates:
        master = kinds[kind]
        connections = {pin: net_of(signal, where) for pin, signal in pins.items()}
        cell_pins = dict(connections)
        cell_pins["Y"] = new_nets[name]
        netlist.cells[f"metal_{name}"] = (master, cell_pins)
        netlist.driver[new_nets[name]] = (f"metal_{name}", "Y")
        for pin, net in connections.items():
            netlist.loads.setdefault(net, []).append((f"metal_{name}", pin))
        gates.append((name, kind, master, connections))
    new_registers = []
    for name, data, where in patch.registers:
        cell = f"{name}$_DFF_P_"
        netlist.cells[cell] = (kinds["SDFH"], {"D": net_of(data, where), "QN": new_nets[name + "_n"]})
        netlist.driver[new_nets[name + "_n"]] = (cell, "QN")
        netlist.loads.setdefault(net_of(data, where), []).append((cell, "D"))
        registers[name] = cell
        new_registers.append((name, net_of(data, where)))

    rewires = []
    for register, old, new, where in patch.rewires:
        if register not in registers:
            raise PatchError(f"{where}: no register {register}")
        cell = registers[register]
        new_net = net_of(new, where)
        found = []
        if old == "D":
            old_net = netlist.cells[cell][1]["D"]
            found.append((cell, "D"))
        else:
            old_net = net_of(old, where)
            seen = set()
            stack = [netlist.cells[cell][1]["D"]]
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                driver = netlist.driver.get(net)
                if not driver or not driver[0] or is_sequential(netlist.cells[driver[0]][0]):
                    continue
                for pin, input_net in netlist.cells[driver[0]][1].items():
                    if pin in OUTPUT_PINS:
                        continue
                    if input_net == old_net:
                        found.append((driver[0], pin))
                    else:
                        stack.append(input_net)
        if len(found) != 1:
            raise PatchError(f"{where}: {len(found)} inputs on {old_net} in the fan-in of {register}, not one")
        target, pin = found[0]
        netlist.cells[target][1][pin] = new_net
        netlist.loads[old_net].remove((target, pin))
        netlist.loads.setdefault(new_net, []).append((target, pin))
        rewires.append((target, pin, old_net, new_net))
    return alternatives, gates, new_registers, rewires, report


def keypoint_nets(netlist):
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_sequential(master):
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] not in OUTPUT_PINS and pin not in ("CLK", "SE", "SI"):
                points[(base_name(name), pin)] = net
    for port in netlist.outputs:
        points[("", port)] = port
    return points


# ----------------------------------------------------------------------------
# Tcl for the layout stage
# ----------------------------------------------------------------------------
def tcl_list(items):
    return "{" + " ".join(items) + "}"


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--patch", required=True, help="the written change")
    parser.add_argument("--spares", required=True, help="settings that give the spare group's mix")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--probe", action="store_true", help="only list the nets that the signals find")
    arguments = parser.parse_args()

    try:
        patch = Patch(arguments.patch)
        kinds = spare_kinds(arguments.spares)
        start = read_netlist(arguments.layout)
        netlist = read_netlist(arguments.layout)
        registers = register_cells(netlist)
        if arguments.probe:
            probe_signals(netlist, patch, registers)
            return 0
        alternatives, gates, new_registers, rewires, report = apply_patch(netlist, patch, kinds, registers)

        # Each register named in an expect computes it: on all patterns
        # where its support is small enough, else on random ones. OLD is
        # the register's next state before the patch.
        proved = set()
        new_support = supports(netlist)
        start_support = supports(start)
        gate_names = {name for name, _, _, _ in gates}
        for register, text, where in patch.expects:
            if register in gate_names:
                expression = Expression(text, patch.defines, registers)
                net = f"metal_{register}"
                order = sorted(set(expression.variables) | set(new_support(net)))
                if len(order) > MAX_SUPPORT:
                    raise PatchError(f"{where}: gate {register} has a support of {len(order)} variables, too many to prove")
                tables = Tables(netlist, order)
                if not np.array_equal(tables.of(net), expression.value(tables)):
                    raise PatchError(f"{where}: gate {register} differs from {text}")
                report.append(f"expect {register:24s} proved on all {2 ** len(order)} patterns of {len(order)} variables")
                continue
            if register not in registers:
                raise PatchError(f"{where}: no register {register}")
            expression = Expression(text, patch.defines, registers)
            d_net = netlist.cells[registers[register]][1]["D"]
            start_cell = register_cells(start).get(register)
            uses_old = re.search(r"\bOLD\b", expression.expanded) is not None
            if uses_old and start_cell is None:
                raise PatchError(f"{where}: OLD of {register}, which the layout lacks")
            start_d = start.cells[start_cell][1]["D"] if uses_old else None
            # Where the old D net still stands beside the patch, unchanged,
            # it is cut and taken as a variable of its own
            cuts = {}
            if uses_old and start_d != d_net and start_d in netlist.driver:
                cuts = {start_d: "cut:OLD"}
            order = set(expression.variables) | set(supports(netlist, cuts)(d_net))
            if uses_old:
                order |= set(supports(start, cuts)(start_d))
            order = sorted(order)
            exhaustive = len(order) <= MAX_SUPPORT
            tables = Tables(netlist, order if exhaustive else None, cuts=cuts)
            old_tables = Tables(start, order if exhaustive else None, cuts=cuts)
            old_tables.variables = tables.variables
            old = old_tables.of(start_d) if uses_old else None
            if not np.array_equal(tables.of(d_net), expression.value(tables, old)):
                raise PatchError(f"{where}: the patched next state of {register} differs from {text}")
            proved.add(register)
            if exhaustive:
                report.append(f"expect {register:24s} proved on all {2 ** len(order)} patterns of {len(order)} variables")
            else:
                report.append(f"expect {register:24s} held on {64 * RANDOM_WORDS} random patterns of {len(order)} variables")

        # Every other keypoint keeps its function, on random patterns
        before = Tables(start)
        after = Tables(netlist)
        after.variables = before.variables
        changed = []
        start_points = keypoint_nets(start)
        for point, net in keypoint_nets(netlist).items():
            if point[0] in proved or point[0] in {r for r, _ in new_registers}:
                continue
            if point not in start_points:
                changed.append(point)
                continue
            if not np.array_equal(before.of(start_points[point]), after.of(net)):
                changed.append(point)
        if changed:
            raise PatchError(f"the patch changes keypoints that no expect names: {changed[:5]}")
        for register in registers_without_expect(patch, new_registers, proved):
            raise PatchError(f"new register {register} has no expect")
        report.append(f"keypoints outside the change: {len(start_points)} compared on {64 * RANDOM_WORDS} random patterns, none differs")
    except (PatchError, NetlistError) as error:
        print(f"metal patch: {error}", file=sys.stderr)
        return 1

    with open(arguments.tcl, "w") as out:
        out.write(f"# Generated by scripts/metal_patch.py from {arguments.patch} and {arguments.layout}\n")
        out.write("set metal_gates {\n")
        for name, kind, master, connections in gates:
            pins = " ".join(f"{{{pin} {{{' '.join(tcl_name(choice) for choice in alternatives.get(net, [net]))}}}}}"
                            for pin, net in sorted(connections.items()))
            out.write(f"    {{{name} {kind} {master} {tcl_name('metal_' + name)} {{{pins}}}}}\n")
        out.write("}\nset metal_registers {\n")
        for name, net in new_registers:
            out.write(f"    {{{name} {tcl_name(net)} {tcl_name('metal_' + name + '_n')}}}\n")
        out.write("}\nset metal_rewires {\n")
        for cell, pin, old_net, new_net in rewires:
            out.write(f"    {{{tcl_name(cell)} {pin} {tcl_name(old_net)} {tcl_name(new_net)}}}\n")
        out.write("}\n")
    with open(arguments.report, "w") as out:
        out.write(f"Metal-only patch {arguments.patch} on {arguments.layout}\n\n")
        out.write("\n".join(report) + "\n\n")
        for name, kind, master, connections in gates:
            out.write(f"gate {name:16s} {kind:5s} " + " ".join(f"{p}={n}" for p, n in sorted(connections.items())) + "\n")
        for name, net in new_registers:
            out.write(f"register {name:12s} D={net}\n")
        for cell, pin, old_net, new_net in rewires:
            out.write(f"rewire {cell}/{pin}: {old_net} -> {new_net}\n")
        out.write(f"\n{len(gates)} gates, {len(new_registers)} registers, {len(rewires)} inputs rewired\n")
    print(f"metal patch: {len(gates)} gates, {len(new_registers)} registers, {len(rewires)} inputs rewired; {len(proved)} next states proved")
    return 0


def registers_without_expect(patch, new_registers, proved):
    return [name for name, _ in new_registers if name not in proved]


if __name__ == "__main__":
    sys.exit(main())
