#!/usr/bin/env python3
"""Scan rules check of a layout netlist."""

import argparse
import re
import sys
from collections import defaultdict

from used_spares import ListError, first_stage, read_used

CHAIN_CLOCKS = ["fclk0", "fclk1", "fclk2", "fclk3", "ring_clk"] + ["core_clk"] * 8
CORE_CHAINS = range(5, 13)
MAX_FANOUT = 8
FIRST_STAGE = re.compile(r"(^|\.)u_\w*(sync|reset)\w*\.(meta|stage1)(\[\d+\])?(\$|$)")
DETAILS = 6


class ReadError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'\n|[ \t\r\f\v]+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class LibCell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.functions = {}
        self.clock_pin = None
        self.gate_out_pin = None
        self.kind = None
        self.tristate = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def liberty_groups(path):
    """Nested groups of a Liberty file as (name, args, attributes, children)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read Liberty {path}: {error.strerror}")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ReadError(f"{path}:{line}: cannot read the Liberty text")
        token = match.group(0)
        if token == "\n" or not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append(token)
        position = match.end()

    root = ("", [], {}, [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise ReadError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token in (";", "\n"):
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            value = []
            index += 2
            while index < count and tokens[index] not in (";", "}", "\n"):
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1][2][token] = " ".join(value)
        elif following == "(":
            args = []
            index += 2
            while index < count and tokens[index] != ")":
                if tokens[index] not in (",", "\n"):
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            while index < count and tokens[index] == "\n":
                index += 1
            if index < count and tokens[index] == "{":
                group = (token, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
        else:
            raise ReadError(f"{path}: unexpected '{token}' in the Liberty text")
    if len(stack) != 1:
        raise ReadError(f"{path}: unbalanced braces")
    return root


def read_liberty(paths):
    cells = {}
    for path in paths:
        root = liberty_groups(path)
        for library in root[3]:
            bus_types = {}
            for group in library[3]:
                if group[0] == "type" and group[1]:
                    attributes = group[2]
                    bus_types[group[1][0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            for group in library[3]:
                if group[0] != "cell" or not group[1]:
                    continue
                cell = LibCell(group[1][0])
                for pin in group[3]:
                    if pin[0] not in ("pin", "bus") or not pin[1]:
                        continue
                    direction = pin[2].get("direction")
                    if direction not in ("input", "output", "inout"):
                        continue
                    for name in pin[1]:
                        cell.directions[name] = direction
                        if pin[0] == "bus":
                            bus_type = pin[2].get("bus_type")
                            if bus_type not in bus_types:
                                raise ReadError(f"{path}: bus {cell.name}.{name} has no known bus type")
                            cell.widths[name] = bus_types[bus_type]
                        if "function" in pin[2]:
                            cell.functions[name] = pin[2]["function"].replace(" ", "")
                        if pin[2].get("clock_gate_clock_pin") == "true":
                            cell.clock_pin = name
                        if pin[2].get("clock_gate_out_pin") == "true":
                            cell.gate_out_pin = name
                        if "three_state" in pin[2]:
                            cell.tristate = True
                inputs = cell.inputs()
                outputs = cell.outputs()
                if len(inputs) == 1 and len(outputs) == 1 and not cell.tristate:
                    function = cell.functions.get(outputs[0], "")
                    if function in (inputs[0], f"({inputs[0]})"):
                        cell.kind = "buffer"
                    elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'", f"({inputs[0]})'"):
                        cell.kind = "inverter"
                cells[cell.name] = cell
    return cells


# netlist

NETLIST_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]", re.S)


class Instance:
    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def display(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    digits = match.group(3).replace("_", "").lower()
    base = match.group(2).lower()
    if any(digit in "xz" for digit in digits):
        raise ReadError(f"line {line}: constant {token} with x or z")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError(f"cannot read netlist {path}: {error.strerror}")
        self.tokens = []
        position = 0
        line = 1
        while position < len(text):
            match = NETLIST_TOKEN.match(text, position)
            if not match:
                raise ReadError(f"{path}:{line}: cannot read '{text[position:position + 30].splitlines()[0]}'")
            token = match.group(0)
            if not (token.isspace() or token.startswith("//") or token.startswith("/*")):
                self.tokens.append((token, line))
            line += token.count("\n")
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ReadError(f"{self.path}: the netlist ends early")
        token = self.tokens[self.index][0]
        if expected is not None and token != expected:
            raise ReadError(f"{self.path}:{self.line()}: expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if not (token.startswith("\\") or re.fullmatch(r"[A-Za-z_][\w$]*", token)):
            raise ReadError(f"{self.path}:{self.line()}: expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ReadError(f"{self.path}:{self.line()}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def names(self):
        names = [self.identifier()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.identifier())
        self.take(";")
        return names

    def bits(self, netlist):
        """Net bits of one expression, most significant first."""
        token = self.peek()
        line = self.line()
        if token == "{":
            self.take("{")
            bits = self.bits(netlist)
            while self.peek() == ",":
                self.take(",")
                bits += self.bits(netlist)
            self.take("}")
            return bits
        if token is not None and "'" in token:
            self.take()
            return constant_bits(token, line)
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
        elif name in netlist.ranges and netlist.ranges[name] is not None:
            msb, lsb = netlist.ranges[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def parse(self):
        netlist = Netlist()
        while self.peek() is not None:
            line = self.line()
            keyword = self.take()
            if keyword == "module":
                if netlist.module is not None:
                    raise ReadError(f"{self.path}:{line}: a second module; the check reads one flat module")
                netlist.module = self.identifier()
                self.take("(")
                if self.peek() != ")":
                    self.identifier()
                    while self.peek() == ",":
                        self.take(",")
                        self.identifier()
                self.take(")")
                self.take(";")
            elif netlist.module is None:
                raise ReadError(f"{self.path}:{line}: '{keyword}' before any module")
            elif keyword in ("input", "output", "inout"):
                if self.peek() == "wire":
                    self.take()
                width = self.range()
                for name in self.names():
                    netlist.ports[name] = keyword
                    netlist.ranges[name] = width
            elif keyword == "wire":
                width = self.range()
                for name in self.names():
                    netlist.ranges.setdefault(name, width)
            elif keyword == "assign":
                left = self.bits(netlist)
                self.take("=")
                right = self.bits(netlist)
                self.take(";")
                if len(left) != len(right):
                    raise ReadError(f"{self.path}:{line}: assignment of {len(right)} bits to {len(left)}")
                netlist.assigns.extend(zip(left, right))
            elif keyword == "endmodule":
                if self.peek() is not None:
                    raise ReadError(f"{self.path}:{self.line()}: text after endmodule")
                return netlist
            elif re.fullmatch(r"[A-Za-z_][\w$]*", keyword):
                instance = Instance(self.identifier(), keyword, line)
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.bits(netlist)
                    self.take(")")
                    if pin in instance.pins:
                        raise ReadError(f"{self.path}:{line}: pin {pin} of {display(instance.name)} given twice")
                    instance.pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                    elif self.peek() != ")":
                        raise ReadError(f"{self.path}:{self.line()}: expected ',' or ')', found '{self.peek()}'")
                self.take(")")
                self.take(";")
                netlist.instances.append(instance)
            else:
                raise ReadError(f"{self.path}:{line}: cannot read a statement starting '{keyword}'")
        raise ReadError(f"{self.path}: no endmodule")


# connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for left, right in netlist.assigns:
            self.union(left, right)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.instances = {}
        for name, direction in netlist.ports.items():
            for bit in self.port_bits(name):
                if direction == "input":
                    self.drivers[self.net(bit)].append(("port", bit))
                else:
                    self.loads[self.net(bit)].append(("port", bit))
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                raise ReadError(f"line {instance.line}: cell {instance.cell} of {display(instance.name)} is in no Liberty file")
            if instance.name in self.instances:
                raise ReadError(f"line {instance.line}: instance {display(instance.name)} appears twice")
            self.instances[instance.name] = instance
            for pin, bits in instance.pins.items():
                if pin not in cell.directions:
                    raise ReadError(f"line {instance.line}: {instance.cell} has no pin {pin}")
                width = cell.widths.get(pin)
                size = abs(width[0] - width[1]) + 1 if width else 1
                if bits and len(bits) != size:
                    raise ReadError(f"line {instance.line}: {len(bits)} bits on {display(instance.name)}.{pin}, which has {size}")
                for bit in bits:
                    net = self.net(bit)
                    if cell.directions[pin] == "output":
                        self.drivers[net].append(("pin", instance, pin))
                    else:
                        self.loads[net].append(("pin", instance, pin))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                raise ReadError(f"net {display(net)} has {len(drivers)} drivers")
        for net in list(self.loads):
            if net.startswith("1'b") and not self.drivers[net]:
                self.drivers[net].append(("const", net))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right

    def net(self, bit):
        return self.find(bit)

    def port_bits(self, name):
        width = self.netlist.ranges.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        return self.net(bits[0]) if bits else None

    def kind(self, instance):
        return self.cells[instance.cell].kind

    def is_flop(self, instance):
        return "SCD" in self.cells[instance.cell].directions

    def driver(self, net):
        drivers = self.drivers.get(net)
        return drivers[0] if drivers else None

    def forward(self, net, wanted):
        """Loads with a pin in wanted, and output ports, reached through buffers and inverters."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "port":
                    found.append((load, inverted))
                    continue
                instance, pin = load[1], load[2]
                if pin in wanted and self.is_flop(instance):
                    found.append((load, inverted))
                elif self.kind(instance) in ("buffer", "inverter"):
                    output = self.cells[instance.cell].outputs()[0]
                    following = self.pin_net(instance, output)
                    if following is not None:
                        stack.append((following, inverted ^ (self.kind(instance) == "inverter")))
        return found


# rules

class Report:
    def __init__(self):
        self.held = 0
        self.broken = 0

    def rule(self, title, problems, summary, context=""):
        if problems:
            self.broken += 1
            print(f"BROKEN {title}: {len(problems)} {'fault' if len(problems) == 1 else 'faults'}{context}")
            for problem in problems[:DETAILS]:
                print(f"  {problem}")
            if len(problems) > DETAILS:
                print(f"  and {len(problems) - DETAILS} more")
        else:
            self.held += 1
            print(f"HOLD   {title}: {summary}")


def trace_chains(design):
    chains = []
    for chain in range(len(CHAIN_CLOCKS)):
        flops = []
        end = None
        fault = None
        net = design.net(f"scan_in[{chain}]")
        visited = set()
        while True:
            sinks = design.forward(net, {"SCD"})
            scan_sinks = [(load, inverted) for load, inverted in sinks
                          if load[0] == "pin" or load[1].startswith("scan_out[")]
            last = display(flops[-1].name) if flops else f"scan_in[{chain}]"
            if not scan_sinks:
                fault = f"chain {chain} stops after {len(flops)} flops at {last}, which reaches no scan input"
                break
            if len(scan_sinks) > 1:
                names = ", ".join(load[1] if load[0] == "port" else display(load[1].name) for load, _ in scan_sinks[:3])
                fault = f"chain {chain} forks after {last} into {len(scan_sinks)} scan inputs ({names})"
                break
            load, inverted = scan_sinks[0]
            if inverted:
                fault = f"chain {chain} is inverted after {last}"
                break
            if load[0] == "port":
                end = load[1]
                if end != f"scan_out[{chain}]":
                    fault = f"chain {chain} ends at {end}"
                break
            flop = load[1]
            if flop.name in visited:
                fault = f"chain {chain} loops back to {display(flop.name)}"
                break
            visited.add(flop.name)
            flops.append(flop)
            net = design.pin_net(flop, "Q")
            if net is None:
                fault = f"chain {chain} stops at {display(flop.name)}, whose Q is open"
                break
        chains.append((flops, end, fault))
    return chains


def clock_root(design, net, memo):
    path = []
    root = None
    while True:
        if net in memo:
            root = memo[net]
            break
        if net in path:
            root = "a loop"
            break
        path.append(net)
        driver = design.driver(net)
        if driver is None:
            root = "no driver"
            break
        if driver[0] == "port":
            root = driver[1]
            break
        if driver[0] == "const":
            root = "a constant"
            break
        instance, pin = driver[1], driver[2]
        cell = design.cells[instance.cell]
        if cell.kind in ("buffer", "inverter"):
            net = design.pin_net(instance, cell.inputs()[0])
        elif cell.gate_out_pin == pin and cell.clock_pin:
            net = design.pin_net(instance, cell.clock_pin)
        else:
            root = f"{display(instance.name)} ({instance.cell})"
            break
        if net is None:
            root = f"an open input of {display(instance.name)}"
            break
    for item in path:
        memo[item] = root
    return root


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeatable")
    parser.add_argument("--include", help="write chain lengths and probes for the testbench")
    parser.add_argument("--probe", action="append", default=[],
                        help="LABEL=FLOP[:PIN], a flop pin the testbench watches")
    parser.add_argument("--core-spread", type=int, default=1,
                        help="most flops by which the core chains may differ in length")
    parser.add_argument("--spare-flops", metavar="PATTERN",
                        help="name pattern of spare flops, which must be on no chain and are counted apart")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spares a metal-only change uses; a listed spare flop is a flop of the function")
    args = parser.parse_args()
    if args.used_spares and not args.spare_flops:
        parser.error("--used-spares needs --spare-flops")

    try:
        spare_pattern = re.compile(args.spare_flops) if args.spare_flops else None
    except re.error as error:
        print(f"ERROR spare flop pattern {args.spare_flops}: {error}")
        print("scan rules: not checked, the inputs could not be read")
        return 2

    try:
        used = read_used(args.used_spares) if args.used_spares else {}
        cells = read_liberty(args.lib)
        netlist = Parser(args.netlist).parse()
        design = Design(netlist, cells)
    except (ListError, ReadError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        print("scan rules: not checked, the inputs could not be read")
        return 2

    missing = [port for port in ["scan_en"] + sorted(set(CHAIN_CLOCKS))
               if netlist.ports.get(port) != "input"]
    for chain in range(len(CHAIN_CLOCKS)):
        for port, direction in ((f"scan_in[{chain}]", "input"), (f"scan_out[{chain}]", "output")):
            name = port.split("[")[0]
            if netlist.ports.get(name) != direction or port not in design.port_bits(name):
                missing.append(port)
    if missing:
        print(f"ERROR ports missing from {args.netlist}: {', '.join(missing)}")
        print("scan rules: not checked, the inputs could not be read")
        return 2

    # A spare flop is counted apart only while its clock and scan enable are
    # still tied low. A fix that clocks it makes it a flop of the function,
    # which must then be on a chain of its domain.
    def tied_low(flop, pin):
        bits = flop.pins.get(pin) or [None]
        drivers = design.drivers.get(design.net(bits[0]), []) if bits[0] else []
        return any(driver[0] == "pin" and driver[1].cell == "sg13g2_tielo" for driver in drivers) \
            or any(driver[0] == "const" and driver[1] == "1'b0" for driver in drivers)

    # A listed spare flop is a flop of the function whatever its pins, so a
    # listed flop still tied low is reported as on no chain.
    def is_spare(flop):
        return bool(spare_pattern and spare_pattern.search(display(flop.name))
                    and display(flop.name) not in used
                    and tied_low(flop, "CLK") and tied_low(flop, "SCE"))

    scan_cells = [instance for instance in netlist.instances if design.is_flop(instance)]
    spares = [flop for flop in scan_cells if is_spare(flop)]
    flops = [flop for flop in scan_cells if not is_spare(flop)]
    gates = [instance for instance in netlist.instances if design.cells[instance.cell].gate_out_pin]
    print(f"netlist {args.netlist}: module {netlist.module}, {len(netlist.instances)} cells, "
          f"{len(scan_cells)} scan flops, {len(gates)} clock gates")
    if spare_pattern:
        print(f"spare flops: {len(spares)} named by {args.spare_flops}, counted apart from the "
              f"{len(flops)} flops of the function")
    by_name = {display(instance.name): instance for instance in netlist.instances}
    used_flops = [by_name[name] for name in used if name in by_name and design.is_flop(by_name[name])]
    if used:
        print(f"used spares: {len(used)} listed in {args.used_spares}, {len(used_flops)} of them scan flops, "
              f"counted with the flops of the function")

    chains = trace_chains(design)
    memo = {}
    for chain, (members, end, fault) in enumerate(chains):
        roots = sorted({clock_root(design, design.pin_net(flop, "CLK"), memo) for flop in members})
        state = f"to {end}" if end and not fault else "not complete"
        print(f"chain {chain:2d}: {len(members):4d} flops, clocks {', '.join(roots) or 'none'}, {state}")

    position = {}
    for chain, (members, _, _) in enumerate(chains):
        for index, flop in enumerate(members):
            position[flop.name] = (chain, index)
    for flop in used_flops:
        name = display(flop.name)
        where = position.get(flop.name)
        if where is None:
            print(f"used spare flop {name}: on no chain, {used[name][1]}")
            continue
        chain, index = where
        members = chains[chain][0]
        before = display(members[index - 1].name) if index else f"scan_in[{chain}]"
        after = display(members[index + 1].name) if index + 1 < len(members) else chains[chain][1] or "nothing"
        print(f"used spare flop {name}: chain {chain}, flop {index + 1} of {len(members)} from scan_in[{chain}], "
              f"between {before} and {after}, {used[name][1]}")

    report = Report()

    # every chain from its scan_in to its scan_out
    problems = [fault for _, _, fault in chains if fault]
    report.rule("chains", problems, f"{len(chains)} chains, each from scan_in[k] to scan_out[k]")

    # every flop on exactly one chain
    count = defaultdict(int)
    for members, _, _ in chains:
        for flop in members:
            count[flop.name] += 1
    problems = [f"{display(flop.name)} is on no chain" for flop in flops if count[flop.name] == 0]
    problems += [f"{display(name)} is on {times} chains" for name, times in count.items() if times > 1]
    report.rule("flops", problems, f"all {len(flops)} scan flops{' of the function' if spare_pattern else ''} "
                f"on exactly one chain")

    # spare flops on no chain
    if spare_pattern:
        spare_names = {flop.name for flop in spares}
        problems = []
        for chain, (members, _, _) in enumerate(chains):
            problems += [f"spare flop {display(flop.name)} is on chain {chain}"
                         for flop in members if flop.name in spare_names]
        if not spares:
            problems.append(f"no scan flop matches {args.spare_flops}")
        report.rule("spare flops", problems, f"{len(spares)} spare flops, none on a chain")

    # used spares as listed
    if used:
        problems = []
        for name, (cell, use, line) in used.items():
            instance = by_name.get(name)
            if instance is None:
                problems.append(f"{args.used_spares}:{line}: {name} is not in the netlist")
            elif instance.cell != cell:
                problems.append(f"{args.used_spares}:{line}: {name} is a {instance.cell}, the list says {cell}")
            elif design.is_flop(instance) and not spare_pattern.search(name):
                problems.append(f"{args.used_spares}:{line}: {name} is no spare flop by {args.spare_flops}")
        report.rule("used spares", problems,
                    f"{len(used)} listed spares in the netlist as listed, {len(used_flops)} scan flops among them")

    # one clock domain a chain
    problems = []
    for chain, (members, _, _) in enumerate(chains):
        for flop in members:
            root = clock_root(design, design.pin_net(flop, "CLK"), memo)
            if root != CHAIN_CLOCKS[chain]:
                problems.append(f"chain {chain} holds {display(flop.name)}, clocked from {root}, not {CHAIN_CLOCKS[chain]}")
    report.rule("clock domains", problems, "chains 0 to 3 on fclk0 to fclk3, chain 4 on ring_clk, 5 to 12 on core_clk")

    # synchronizer pairs
    # A spare flop keeps its spare name, so the list's use tells its first stages.
    first_stages = [flop for flop in flops if FIRST_STAGE.search(display(flop.name))
                    or (display(flop.name) in used and first_stage(used[display(flop.name)][1]))]
    problems = []
    ends = []
    for flop in first_stages:
        name = display(flop.name)
        seconds = [load[1] for load, inverted in design.forward(design.pin_net(flop, "Q"), {"D"})
                   if load[0] == "pin" and not inverted]
        if len(seconds) != 1:
            problems.append(f"{name} drives {len(seconds)} flops at D, not one")
            continue
        if flop.name not in position:
            problems.append(f"{name} is on no chain")
            continue
        chain, index = position[flop.name]
        members = chains[chain][0]
        if index == len(members) - 1:
            ends.append(f"chain {chain} ends on {name}")
            problems.append(f"{name} is the last flop of chain {chain}")
        elif members[index + 1] is not seconds[0]:
            problems.append(f"{name} is followed on chain {chain} by {display(members[index + 1].name)}, "
                            f"not by {display(seconds[0].name)}")
    if not first_stages:
        problems.append("no first stage found by name")
    report.rule("chain ends", ends, "no chain ends on a synchronizer's first stage")
    report.rule("synchronizers", problems,
                f"{len(first_stages)} first stages, each followed on its chain by its own second stage",
                f" among {len(first_stages)} first stages")

    # core chains balanced
    lengths = [len(chains[chain][0]) for chain in CORE_CHAINS]
    problems = []
    incomplete = [chain for chain in CORE_CHAINS if chains[chain][2]]
    if incomplete:
        problems.append(f"chain {', '.join(map(str, incomplete))} not complete")
    elif max(lengths) - min(lengths) > args.core_spread:
        problems.append(f"core chains hold {min(lengths)} to {max(lengths)} flops, "
                        f"more than {args.core_spread} apart")
    report.rule("core lengths", problems, f"chains 5 to 12 hold {min(lengths)} to {max(lengths)} flops")

    # scan enable tree
    # Repair buffers scan_en with inverter pairs as well as buffers, so an
    # inverter is taken as part of the tree as long as every SCE sees scan_en
    # at its own polarity.
    problems = []
    enabled = set()
    repeaters = defaultdict(int)
    largest = 0
    stack = [(design.net("scan_en"), False)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        loads = design.loads.get(net, [])
        driver = design.driver(net)
        source = "nothing" if driver is None else driver[1] if driver[0] in ("port", "const") else display(driver[1].name)
        largest = max(largest, len(loads))
        if len(loads) > MAX_FANOUT:
            problems.append(f"{source} drives {len(loads)} loads on the scan enable tree")
        for load in loads:
            if load[0] == "port":
                problems.append(f"the scan enable tree reaches port {load[1]}")
                continue
            instance, pin = load[1], load[2]
            kind = design.kind(instance)
            if pin == "SCE" and design.is_flop(instance):
                enabled.add(instance.name)
                if inverted:
                    problems.append(f"SCE of {display(instance.name)} sees scan_en inverted")
            elif kind in ("buffer", "inverter"):
                repeaters[kind] += 1
                output = design.pin_net(instance, design.cells[instance.cell].outputs()[0])
                if output is not None:
                    stack.append((output, inverted ^ (kind == "inverter")))
            else:
                problems.append(f"the scan enable tree reaches {display(instance.name)}.{pin} ({instance.cell})")
    for flop in flops:
        if flop.name not in enabled:
            net = design.pin_net(flop, "SCE")
            driver = design.driver(net) if net is not None else None
            source = "nothing" if driver is None else driver[1] if driver[0] in ("port", "const") else display(driver[1].name)
            problems.append(f"SCE of {display(flop.name)} is driven by {source}, outside the tree of scan_en")
    report.rule("scan enable", problems,
                f"{len(enabled)} SCE pins reached from scan_en through {repeaters['buffer']} buffers and "
                f"{repeaters['inverter']} inverters, largest fanout {largest}")

    # testbench include
    unknown_probes = 0
    if args.include:
        probes = []
        for probe in args.probe:
            label, _, target = probe.partition("=")
            flop_name, _, pin = target.partition(":")
            pin = pin or "Q"
            matches = [flop for flop in flops
                       if re.fullmatch(re.escape(flop_name) + r"(\$.*)?", display(flop.name))]
            if len(matches) != 1 or pin not in matches[0].pins:
                print(f"ERROR probe {probe} matches {len(matches)} flops")
                unknown_probes += 1
                continue
            probes.append((label, matches[0].name, pin))
        with open(args.include, "w") as include:
            include.write(f"// scan chains of {args.netlist}\n")
            include.write(f"localparam int SCAN_CHAINS = {len(chains)};\n")
            include.write("localparam int SCAN_LENGTH [SCAN_CHAINS] = '{"
                          + ", ".join(str(len(members)) for members, _, _ in chains) + "};\n")
            include.write(f"localparam int SCAN_TRACED = {int(all(not fault for _, _, fault in chains))};\n")
            for label, name, pin in probes:
                include.write(f"wire probe_{label} = dut.{name} .{pin};\n")
                include.write(f"localparam string PROBE_{label.upper()} = \"{display(name)}.{pin}\";\n")
                place = [(chain, index) for chain, (members, _, _) in enumerate(chains)
                         for index, member in enumerate(members) if member.name == name]
                chain, index = place[0] if place else (-1, -1)
                include.write(f"localparam int PROBE_{label.upper()}_CHAIN = {chain};\n")
                include.write(f"localparam int PROBE_{label.upper()}_POSITION = {index};\n")

    print(f"scan rules: {report.held} hold, {report.broken} broken")
    if unknown_probes:
        return 2
    return 1 if report.broken else 0


if __name__ == "__main__":
    sys.exit(main())
