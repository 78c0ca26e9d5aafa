#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced in a netlist and checked in simulation
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^(SDF[HL]|DFF)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=])
""", re.VERBOSE)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            yield ("name", value[1:])
        else:
            yield (kind if kind != "punct" else value, value)


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position][0] if self.position < len(self.stream) else None

    def take(self, expected=None):
        if self.position >= len(self.stream):
            raise NetlistError("netlist ends early")
        kind, value = self.stream[self.position]
        if expected is not None and kind != expected:
            raise NetlistError(f"expected {expected}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take("name"))
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.assigns.extend(zip(left, right))
            elif word == ";":
                continue
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take("number"))
            self.take(":")
            low = int(self.take("number"))
            self.take("]")
            width = (high, low)
        while True:
            name = self.take("name")
            if width is not None:
                module.widths[name] = width
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{module.name}: parameters on {master} are not read")
        name = self.take("name")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take("name")
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if self.peek() == "number":
            value = self.take()
            return [f"const:{value}"]
        name = self.take("name")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take("number"))
            if self.peek() == ":":
                self.take(":")
                low = int(self.take("number"))
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Level:
    """One module's nets, loads and chains. Blocks are modules instantiated
    in it that carry chains of their own."""

    def __init__(self, module, blocks, mux_suffix):
        self.module = module
        self.blocks = blocks
        self.mux_suffix = mux_suffix
        self.loads = defaultdict(list)
        self.pins = {}
        self.masters = {}
        for master, name, pins in module.instances:
            self.masters[name] = master
            self.pins[name] = {}
            for pin, bits in pins.items():
                for position, net in enumerate(bits):
                    key = pin if len(bits) == 1 else self.pin_bit(master, pin, len(bits), position)
                    self.pins[name][key] = net
                    if not self.is_output(master, pin):
                        self.loads[net].append((name, key))
        for left, right in module.assigns:
            self.loads[right].append(("assign", left))

    def pin_bit(self, master, pin, count, position):
        if master in self.blocks and pin in self.blocks[master].module.widths:
            high, low = self.blocks[master].module.widths[pin]
            index = high - position if high >= low else high + position
        else:
            index = count - 1 - position
        return f"{pin}[{index}]"

    def is_output(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].module.directions.get(pin) == "output"
        return pin in CELL_OUTPUTS

    def flops(self):
        return sorted(name for name, master in self.masters.items() if FLOP.match(master))

    def next_stops(self, net, inverted):
        """Scan inputs reached from a net through buffers, inverters and
        assignments, with the inversion on the way."""
        stops = []
        queue = [(net, inverted)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                stops.append(("port", net, inverted))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    queue.append((pin, inverted))
                    continue
                master = self.masters[name]
                if BUFFER.match(master) and pin == "A":
                    queue.append((self.pins[name].get("Y"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    queue.append((self.pins[name].get("Y"), not inverted))
                elif FLOP.match(master) and pin == "SI":
                    stops.append(("flop", name, inverted))
                elif name.endswith(self.mux_suffix) and pin == "B2":
                    stops.append(("mux", name, inverted))
                elif master in self.blocks and pin.startswith("scan_in["):
                    stops.append(("block", (name, pin), inverted))
        return [stop for stop in stops if stop[1] is not None]

    def mux_flop(self, mux):
        """The flop behind a scan multiplexer: the one load of its output."""
        loads = self.loads.get(self.pins[mux].get("Y"), [])
        flops = [name for name, pin in loads if name != "assign" and pin == "D" and FLOP.match(self.masters[name])]
        if len(loads) != 1 or len(flops) != 1:
            raise NetlistError(f"scan multiplexer {mux} does not drive exactly one flop")
        return flops[0]

    def trace(self, bit):
        """Flops in order from scan_in[bit] to scan_out[bit], and whether
        the chain inverts."""
        net = f"scan_in[{bit}]"
        inverted = False
        order = []
        length = 0
        while True:
            stops = self.next_stops(net, inverted)
            if len(stops) != 1:
                where = order[-1] if order else net
                what = "ends" if not stops else f"forks to {len(stops)} scan inputs"
                raise NetlistError(f"chain {bit} {what} after {where}")
            kind, target, inverted = stops[0]
            if kind == "port":
                if target != f"scan_out[{bit}]":
                    raise NetlistError(f"chain {bit} reaches {target}")
                return order, length, inverted
            if kind == "block":
                name, pin = target
                inner = int(pin[len("scan_in["):-1])
                block = self.blocks[self.masters[name]]
                block_length, block_inverted = block.chains[inner][1:]
                order.append(f"{name}/{inner}")
                length += block_length
                inverted ^= block_inverted
                net = self.pins[name].get(f"scan_out[{inner}]")
                continue
            flop = self.mux_flop(target) if kind == "mux" else target
            order.append(flop)
            length += 1
            inverted = not inverted
            net = self.pins[flop].get("QN")
            if net is None:
                raise NetlistError(f"chain {bit}: flop {flop} has no QN connection")
            if len(order) > len(self.masters):
                raise NetlistError(f"chain {bit} loops")

    def trace_all(self):
        count = len(self.module.bits("scan_in"))
        if "scan_in" not in self.module.widths or count != len(self.module.bits("scan_out")):
            raise NetlistError(f"{self.module.name}: scan_in and scan_out buses missing or unequal")
        self.chains = {}
        for bit in range(count):
            order, length, inverted = self.trace(bit)
            self.chains[bit] = (order, length, inverted)
        return self.chains


def load(paths, top, block_names, mux_suffix):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read()).modules()
        clash = set(found) & set(modules)
        if clash:
            raise NetlistError(f"{path} defines {sorted(clash)[0]} again")
        modules.update(found)
    if top not in modules:
        raise NetlistError(f"no module {top} in {' '.join(paths)}")
    blocks = {}
    for name in block_names:
        if name not in modules:
            raise NetlistError(f"no module {name} for block {name}")
        blocks[name] = Level(modules[name], {}, mux_suffix)
        blocks[name].trace_all()
    return Level(modules[top], blocks, mux_suffix), blocks


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def unchained_flops(text):
    pattern, _, reason = text.partition("=")
    if not pattern or not reason.strip():
        raise argparse.ArgumentTypeError(f"{text!r} is not PATTERN=REASON")
    return pattern, reason.strip()


def trace_command(arguments):
    level, blocks = load(arguments.netlist, arguments.top, arguments.block, arguments.mux_suffix)
    chains = level.trace_all()
    problems = []

    on_chain = {flop for order, _, _ in chains.values() for flop in order}
    left = [flop for flop in level.flops() if flop not in on_chain]
    for name, block in blocks.items():
        on_block = {flop for order, _, _ in block.chains.values() for flop in order}
        left += [f"{name}:{flop}" for flop in block.flops() if flop not in on_block]
    # Flops left off the chains on purpose are named with their reason, and
    # only while their clock is still tied off
    def clock_net(flop):
        owner, _, name = flop.rpartition(":")
        pins = blocks[owner].pins if owner else level.pins
        return pins.get(name, {}).get("CLK")

    named = []
    for pattern, reason in arguments.unchained:
        matched = [flop for flop in left if fnmatch.fnmatchcase(flop.split(":")[-1], pattern)]
        clocked = [flop for flop in matched
                   if not fnmatch.fnmatchcase(clock_net(flop) or "", arguments.unchained_clock)]
        for flop in clocked:
            problems.append(f"{flop} matches {pattern} but its clock is on {clock_net(flop)}, not a tie net")
        named += [(flop, reason) for flop in matched if flop not in clocked]
        left = [flop for flop in left if flop not in matched]
    if left:
        problems.append(f"{len(left)} flops on no chain, first {left[0]}")

    lines = [f"# Scan chains of {arguments.top}, traced by scan_chains.py from {' '.join(arguments.netlist)}",
             f"{'chain':<6} {'length':>7} {'inverted':>9}  first",]
    for bit, (order, length, inverted) in sorted(chains.items()):
        lines.append(f"{bit:<6} {length:>7} {int(inverted):>9}  {order[0] if order else '-'}")
    total = len(level.flops()) + sum(len(blocks[master].flops()) for master in level.masters.values() if master in blocks)
    lines.append(f"# {total} flops, {sum(length for _, length, _ in chains.values())} of them on the chains")
    if named:
        lines.append(f"# {len(named)} flops on no chain, named with their reason:")
        lines += [f"#   {flop}: {reason}" for flop, reason in named]
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    if arguments.shift_cycles:
        longest = max(length for _, length, _ in chains.values())
        with open(arguments.shift_cycles, "w") as handle:
            handle.write(f"{2 * longest + 64}\n")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


def read_traced(path):
    traced = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0].isdigit():
                traced[int(fields[0])] = (int(fields[1]), int(fields[2]))
    return traced


def compare_command(arguments):
    traced = read_traced(arguments.chains)
    shifted = {}
    closed = False
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) length (\d+) inverted (\d)", line)
            if match:
                shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
            elif line.startswith("SCAN chain"):
                print(line.rstrip())
            if line.startswith("SCAN SHIFT END"):
                closed = True

    failures = 0
    passes = 0
    if not traced:
        print(f"FAIL no chains in {arguments.chains}")
        failures += 1
    if not closed:
        print(f"FAIL the simulation did not finish its analysis ({arguments.log})")
        failures += 1
    print(f"{'chain':<6} {'traced':>7} {'inverted':>9} {'shifted':>8} {'inverted':>9}  result")
    for bit in sorted(set(traced) | set(shifted)):
        expected = traced.get(bit, ("-", "-"))
        found = shifted.get(bit, ("-", "-"))
        good = bit in traced and found == expected
        passes += good
        failures += not good
        print(f"{bit:<6} {expected[0]:>7} {expected[1]:>9} {found[0]:>8} {found[1]:>9}  {'pass' if good else 'FAIL'}")
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains traced in a netlist and checked in simulation")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace the chains of a netlist")
    trace.add_argument("--top", required=True)
    trace.add_argument("--block", action="append", default=[], help="module whose chains the top passes through")
    trace.add_argument("--mux-suffix", default="_scan_mux")
    trace.add_argument("--unchained", action="append", default=[], type=unchained_flops, metavar="PATTERN=REASON",
                       help="flops whose instance names match PATTERN may lie on no chain, for REASON")
    trace.add_argument("--unchained-clock", default="spare_g*_lo", metavar="NETPATTERN",
                       help="net that the clock pin of such a flop must still be on")
    trace.add_argument("--out", required=True)
    trace.add_argument("--shift-cycles", help="file for the shift length: twice the longest chain and 64")
    trace.add_argument("netlist", nargs="+")

    compare = commands.add_parser("compare", help="compare simulated chains with traced ones")
    compare.add_argument("chains")
    compare.add_argument("log")

    arguments = parser.parse_args()
    try:
        return trace_command(arguments) if arguments.command == "trace" else compare_command(arguments)
    except (NetlistError, OSError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
