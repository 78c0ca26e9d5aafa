#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch between two synthesized netlists
# ============================================================================

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import Counter

import numpy as np

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
MASTER = re.compile(r"^(?P<function>.*?)x(?:p?\d+)(?:p\d+)?[a-z]*_ASAP7_75t_(?P<vt>\w+)$")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[bB][01xXzZ]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)
  | (?P<punct>[()\[\]{}:;,.])
""", re.VERBOSE)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:]
        elif kind == "punct":
            yield value, value
        else:
            yield kind, value


class Netlist:
    """One flat module: ports, and cells with their pins' nets."""

    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self._read(path)

    def _read(self, path):
        tokens = list(tokenize(open(path).read()))
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(value):
            kind, text = take()
            if text != value:
                raise NetlistError(f"{path}: expected '{value}', read '{text}'")

        modules = 0
        while position < len(tokens):
            kind, text = take()
            if text == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{path}: more than one module")
                while take()[1] != ";":
                    pass
            elif text in ("input", "output", "wire"):
                bits = None
                if tokens[position][1] == "[":
                    take()
                    high = int(take()[1])
                    expect(":")
                    low = int(take()[1])
                    expect("]")
                    bits = range(min(high, low), max(high, low) + 1)
                names = []
                while True:
                    names.append(take()[1])
                    separator = take()[1]
                    if separator == ";":
                        break
                if text != "wire":
                    for name in names:
                        expanded = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                        (self.inputs if text == "input" else self.outputs).extend(expanded)
            elif text == "endmodule":
                continue
            elif kind == "name":
                master = text
                name = take()[1]
                expect("(")
                pins = {}
                while tokens[position][1] != ")":
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    if tokens[position][1] == "{":
                        take()
                        nets = []
                        while True:
                            nets.append(take()[1])
                            separator = take()[1]
                            if separator == "}":
                                break
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                    elif tokens[position][1] == ")":
                        pass
                    else:
                        pins[pin] = take()[1]
                    expect(")")
                    if tokens[position][1] == ",":
                        take()
                expect(")")
                expect(";")
                if name in self.cells:
                    raise NetlistError(f"{path}: cell {name} twice")
                self.cells[name] = (master, pins)
            else:
                raise NetlistError(f"{path}: unparsed '{text}'")
        if modules != 1:
            raise NetlistError(f"{path}: no module")

        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    if net in self.driver:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver[port] = ("", port)


def function_of(master):
    match = MASTER.match(master)
    return match.group("function") if match else master


def base_name(cell):
    """A register's name without the suffix that synthesis gives its kind."""
    return re.sub(r"\$_[A-Z0-9]+(_[A-Z0-9]+)*_$", "", cell)


def is_sequential(master):
    return bool(SEQUENTIAL.match(master)) or not MASTER.match(master)


# ----------------------------------------------------------------------------
# Simulation signatures
# ----------------------------------------------------------------------------
# Every register output, macro output and input port takes the same random
# words in every netlist, so a net's signature is the function that builds
# it from them. Test ports are held at 0, as in functional mode. Keypoints
# whose signatures differ are changed; a new net whose signature a net of
# the layout shares, and not a rare one, is taken from the layout instead of
# being copied.
WORDS = 1024
RARE = 64
HELD_PORTS = {"scan_en", "test_mode"}
INSERTED_PORTS = ["scan_out*"]


def leaf_words(name, seed):
    generator = np.random.default_rng(int.from_bytes(hashlib.sha256(f"{seed}:{name}".encode()).digest()[:8], "little"))
    return generator.integers(0, 2**64, size=WORDS, dtype=np.uint64)


def evaluate(function, pin, inputs):
    ones = np.full(WORDS, np.uint64(2**64 - 1))
    values = [value for _, value in inputs]
    if function in ("INV",):
        return ~values[0]
    if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return values[0]
    if function == "TIELO":
        return np.zeros(WORDS, dtype=np.uint64)
    if function == "TIEHI":
        return ones
    family = re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$", function)
    if family:
        operator = {"AND": np.bitwise_and, "NAND": np.bitwise_and, "OR": np.bitwise_or,
                    "NOR": np.bitwise_or, "XOR": np.bitwise_xor, "XNOR": np.bitwise_xor}[family.group(1)]
        result = values[0]
        for value in values[1:]:
            result = operator(result, value)
        return ~result if family.group(1) in ("NAND", "NOR", "XNOR") else result
    family = re.match(r"^(AO|OA|AOI|OAI)\d+$", function)
    if family:
        groups = {}
        for name, value in inputs:
            groups.setdefault(name[0], []).append(value)
        inner, outer = (np.bitwise_and, np.bitwise_or) if family.group(1) in ("AO", "AOI") else (np.bitwise_or, np.bitwise_and)
        terms = []
        for members in groups.values():
            term = members[0]
            for value in members[1:]:
                term = inner(term, value)
            terms.append(term)
        result = terms[0]
        for term in terms[1:]:
            result = outer(result, term)
        return ~result if family.group(1) in ("AOI", "OAI") else result
    if function == "FA":
        a, b, c = (dict(inputs)[name] for name in ("A", "B", "CI"))
        if pin == "CON":
            return ~((a & b) | (a & c) | (b & c))
        return ~(a ^ b ^ c)
    raise NetlistError(f"no model of cell function {function}")


class Signatures:
    def __init__(self, netlist, seed):
        self.netlist = netlist
        self.seed = seed
        self.values = {}

    def leaf(self, net):
        if net == "1'b0" or net in HELD_PORTS:
            return np.zeros(WORDS, dtype=np.uint64)
        if net == "1'b1":
            return np.full(WORDS, np.uint64(2**64 - 1))
        cell, pin = self.netlist.driver[net]
        return leaf_words(f"{base_name(cell)}/{pin}" if cell else net, self.seed)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None and current not in ("1'b0", "1'b1"):
                raise NetlistError(f"{self.netlist.path}: net {current} has no driver")
            if current in ("1'b0", "1'b1") or not driver[0] or is_sequential(self.netlist.cells[driver[0]][0]):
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
            self.values[current] = evaluate(function_of(master), pin, [(p, self.values[n]) for p, n in inputs])
        return self.values[net]


def fingerprint(words):
    return hashlib.sha256(words.tobytes()).hexdigest()


def ones(words):
    return int(sum(bin(int(word)).count("1") for word in words[:64])) * (WORDS // 64)


def keypoints(netlist):
    """Inputs of registers, clock gates and macros, and output ports."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not is_sequential(master):
            continue
        for pin, net in pins.items():
            if pin.split("[")[0] not in OUTPUT_PINS:
                points[(base_name(name), pin)] = net
    for port in netlist.outputs:
        points[("", port)] = port
    return points


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    """New logic for the changed keypoints, on the nets of the base layout.

    The base is the netlist of the released layout where one is given, since
    timing repair there may have rebuilt the logic under the same names.
    """

    def __init__(self, old, new, prefix, seed, base=None):
        self.old = old
        self.new = new
        self.base = base or old
        self.prefix = prefix
        self.old_values = Signatures(old, seed)
        self.new_values = Signatures(new, seed)
        self.base_values = Signatures(self.base, seed)
        self.reuse = {}
        for net in sorted(self.base.driver):
            cell, pin = self.base.driver[net]
            if not cell or re.match(r"^(clk|clock)", cell) or re.match(r"^clknet", net):
                continue
            if function_of(self.base.cells[cell][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                continue
            words = self.base_values.of(net)
            self.reuse.setdefault(fingerprint(words), net)
        self.old_registers = {base_name(name): name for name, (master, _) in old.cells.items() if is_sequential(master)}
        self.base_registers = {base_name(name): name for name, (master, _) in self.base.cells.items()
                               if is_sequential(master)}
        missing = sorted(set(self.old_registers) - set(self.base_registers))
        if missing:
            raise NetlistError(f"register or macro {missing[0]} of the old netlist is not in the layout")
        self.cells = {}
        self.registers = {}
        self.references = {}
        self.reused = set()
        self.inverted = 0

    def old_reference(self, net):
        """A net of the base, as the driver that finds it in the layout."""
        cell, pin = self.base.driver[net]
        if not cell:
            return ("port", net)
        return ("pin", cell, pin)

    def net(self, net):
        """The patch's source for a net of the new netlist."""
        if net in self.references:
            return self.references[net]
        cell, pin = self.new.driver.get(net, ("", net))
        master = self.new.cells[cell][0] if cell else ""
        if net in ("1'b0", "1'b1") or function_of(master) in ("TIELO", "TIEHI"):
            reference = ("const", "0" if net == "1'b0" or function_of(master) == "TIELO" else "1")
        elif not cell:
            reference = ("port", net)
        elif is_sequential(master):
            if base_name(cell) in self.base_registers:
                reference = ("pin", self.base_registers[base_name(cell)], pin)
            else:
                reference = ("new", self.prefix + net)
                self.references[net] = reference
                self.add_register(cell)
        else:
            words = self.new_values.of(net)
            count = ones(words)
            common = RARE <= count <= 64 * WORDS - RARE
            if common and fingerprint(words) in self.reuse:
                old_net = self.reuse[fingerprint(words)]
                reference = self.old_reference(old_net)
                self.reused.add(old_net)
            elif common and fingerprint(~words) in self.reuse and function_of(master) != "INV":
                old_net = self.reuse[fingerprint(~words)]
                self.reused.add(old_net)
                self.inverted += 1
                reference = ("new", self.prefix + net)
                self.references[net] = reference
                self.cells[f"{cell}_inverter"] = ("INVx1_ASAP7_75t_R",
                                                 {"Y": reference, "A": self.old_reference(old_net)})
            else:
                reference = ("new", self.prefix + net)
                self.references[net] = reference
                self.add_cell(cell)
        self.references[net] = reference
        return reference

    def add_cell(self, cell):
        if cell in self.cells:
            return
        master, pins = self.new.cells[cell]
        self.cells[cell] = None
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                connections[pin] = ("new", self.prefix + net)
                self.references.setdefault(net, ("new", self.prefix + net))
        for pin, net in sorted(pins.items()):
            if pin not in OUTPUT_PINS:
                connections[pin] = self.net(net)
        self.cells[cell] = (master, connections)

    def add_register(self, cell):
        if cell in self.registers:
            return
        master, pins = self.new.cells[cell]
        if not re.match(r"^DFF[HL]QNx\d_ASAP7_75t_\w+$", master):
            raise NetlistError(f"new register {cell} is a {master}, which has no scan twin")
        self.registers[cell] = None
        connections = {}
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                connections[pin] = ("new", self.prefix + net)
                self.references.setdefault(net, ("new", self.prefix + net))
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                driver, driver_pin = self.new.driver[net]
                if driver and not is_sequential(self.new.cells[driver][0]):
                    raise NetlistError(f"new register {cell} is clocked through logic ({net})")
                if driver and base_name(driver) not in self.old_registers:
                    raise NetlistError(f"new register {cell} is clocked by a new clock gate ({driver})")
                connections[pin] = ("clock", self.base_registers.get(base_name(driver), ""), driver_pin)
            elif pin not in OUTPUT_PINS:
                connections[pin] = self.net(net)
        self.registers[cell] = (master, connections)


# ----------------------------------------------------------------------------
# Check of the patched netlist
# ----------------------------------------------------------------------------
# The old netlist with the patch applied is simulated against the new one on
# words drawn afresh, at every keypoint of the new netlist.
def check_patch(old, new, patch, reconnect, seed):
    old_values = Signatures(old, seed)
    new_values = Signatures(new, seed)
    values = {}

    def value(reference):
        kind = reference[0]
        if kind == "const":
            return old_values.leaf("1'b" + reference[1])
        if kind == "port":
            return old_values.of(reference[1])
        if kind == "pin":
            cell, pin = reference[1], reference[2]
            master, pins = old.cells[cell]
            net = pins[pin]
            return old_values.of(net)
        if kind == "clock":
            return value(("pin",) + tuple(reference[1:]) if reference[1] else ("port", reference[2]))
        if kind == "new":
            if reference[1] not in values:
                raise NetlistError(f"patch net {reference[1]} is used before it is built")
            return values[reference[1]]
        raise NetlistError(f"unknown reference {reference}")

    for name, (master, connections) in patch.registers.items():
        for pin, reference in connections.items():
            if pin in OUTPUT_PINS:
                values[reference[1]] = leaf_words(f"{base_name(name)}/{pin}", seed)
    pending = dict(patch.cells)
    while pending:
        progress = False
        for name, (master, connections) in list(pending.items()):
            inputs = [(pin, reference) for pin, reference in connections.items() if pin not in OUTPUT_PINS]
            if any(reference[0] == "new" and reference[1] not in values for _, reference in inputs):
                continue
            arguments = [(pin, value(reference)) for pin, reference in sorted(inputs)]
            for pin, reference in connections.items():
                if pin in OUTPUT_PINS:
                    values[reference[1]] = evaluate(function_of(master), pin, arguments)
            del pending[name]
            progress = True
        if not progress:
            raise NetlistError(f"the patch has a loop through {next(iter(pending))}")

    patched = {point: value(reference) for point, reference in reconnect}
    for name, (master, connections) in patch.registers.items():
        for pin, reference in connections.items():
            if pin not in OUTPUT_PINS:
                patched[(base_name(name), pin)] = value(reference)
    old_points = keypoints(old)
    mismatches = []
    for point, net in sorted(keypoints(new).items()):
        if not point[0] and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in INSERTED_PORTS):
            continue
        if point in patched:
            got = patched[point]
        elif point in old_points:
            got = old_values.of(old_points[point])
        else:
            mismatches.append(point)
            continue
        if not np.array_equal(got, new_values.of(net)):
            mismatches.append(point)
    return mismatches


def tcl_word(value):
    if re.fullmatch(r"[A-Za-z0-9_.\[\]$:/-]+", value) and not re.search(r"[\[\]$]", value):
        return value
    return "{" + value + "}"


def tcl_list(items):
    return " ".join(tcl_item(item) for item in items)


def tcl_item(item):
    if isinstance(item, (tuple, list)):
        return "{" + tcl_list(item) + "}"
    return tcl_word(str(item))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="functional patch from an old to a new synthesized netlist")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True, help="summary of the difference")
    parser.add_argument("--layout", help="netlist of the layout that the patch goes into")
    parser.add_argument("--seed", type=int, default=1, help="seed of the signatures; the check takes the next")
    parser.add_argument("--max-cells", type=int, default=2000,
                        help="fail if the patch needs more new cells than this")
    args = parser.parse_args()

    try:
        old = Netlist(args.old)
        new = Netlist(args.new)
        layout = Netlist(args.layout) if args.layout else None
    except (NetlistError, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 2
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        print("eco_patch: the netlists have different ports", file=sys.stderr)
        return 1

    old_points = keypoints(old)
    new_points = keypoints(new)
    patch = Patch(old, new, args.prefix, args.seed, layout)
    new_registers = {base_name(name) for name, (master, _) in new.cells.items() if is_sequential(master)}
    removed = sorted(set(patch.old_registers) - new_registers)

    changed = []
    added = []
    try:
        for point, net in sorted(new_points.items()):
            if point[0] and point[0] not in patch.old_registers:
                added.append(point)
                continue
            if point not in old_points:
                raise NetlistError(f"pin {point[0]}/{point[1]} is new on an old cell")
            if not np.array_equal(patch.new_values.of(net), patch.old_values.of(old_points[point])):
                changed.append(point)
        for point in changed:
            if point[0] and point[1] != "D":
                raise NetlistError(f"{point[0]}/{point[1]} changed: the patch mends data inputs and output ports only")
        reconnect = [(point, patch.net(new_points[point])) for point in changed]
        new_names = {base_name(name): name for name in new.cells}
        for point in added:
            patch.add_register(new_names[point[0]])
        mismatches = check_patch(patch.base, new, patch, reconnect, args.seed + 1)
    except NetlistError as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1
    if mismatches:
        print(f"eco_patch: the patched netlist differs from the new one at {len(mismatches)} keypoints,"
              f" such as {mismatches[0][0]}/{mismatches[0][1]}", file=sys.stderr)
        return 1
    if removed:
        print(f"eco_patch: {len(removed)} registers removed, such as {removed[0]}; a patch only adds", file=sys.stderr)
        return 1

    cells = sorted(patch.cells.items())
    registers = sorted(patch.registers.items())
    with open(args.tcl, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {args.old} and {args.new}\n")
        out.write("set patch_cells {\n")
        for name, (master, connections) in cells:
            out.write("    " + tcl_item([args.prefix + name, master, [[pin, list(ref)] for pin, ref in connections.items()]]) + "\n")
        out.write("}\nset patch_registers {\n")
        for name, (master, connections) in registers:
            out.write("    " + tcl_item([name, master, [[pin, list(ref)] for pin, ref in connections.items()]]) + "\n")
        out.write("}\nset patch_reconnect {\n")
        for (cell, pin), reference in reconnect:
            out.write("    " + tcl_item([patch.base_registers.get(cell, ""), pin, list(reference)]) + "\n")
        out.write("}\n")

    functions = Counter(function_of(master) for _, (master, _) in cells)
    lines = [
        f"old netlist                 {args.old}",
        f"new netlist                 {args.new}",
        f"keypoints compared          {len(new_points) - len(added)}",
        f"keypoints changed           {len(changed)}",
        f"registers added             {len(registers)}",
        f"registers removed           {len(removed)}",
        f"logic cells added           {len(cells)}",
        f"layout nets reused          {len(patch.reused)}",
        f"inverters on reused nets    {patch.inverted}",
        f"check on fresh signatures   {len(new_points)} keypoints equal",
        "changed keypoints:",
    ]
    lines += [f"  {cell or 'port'} {pin}" for cell, pin in changed]
    lines.append("cells added by function:")
    lines += [f"  {function:<12} {count}" for function, count in sorted(functions.items())]
    text = "\n".join(lines) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    if len(cells) + len(registers) > args.max_cells:
        print(f"eco_patch: {len(cells) + len(registers)} new cells, above --max-cells {args.max_cells}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
