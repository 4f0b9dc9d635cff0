#!/usr/bin/env python3
"""Plan of the metal-only change on release 1.4's routed layout."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

FANOUT_LIMIT = 8
FIRST_STAGE = re.compile(r"(^|\.)u_\w*(sync|reset)\w*\.(meta|stage1)(\\\[\d+\\\])?(\$|$)")
SPARE = re.compile(r"spare_(\d+)_([a-z]+)(\d+)$")
REPEAT_UM = 350.0


class PlanError(Exception):
    pass


# Liberty: pin directions and output functions

def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        depth = 1
        index = match.end()
        while depth:
            next_open = text.find("{", index)
            next_close = text.find("}", index)
            if next_open != -1 and next_open < next_close:
                depth += 1
                index = next_open + 1
            else:
                depth -= 1
                index = next_close + 1
        body = text[match.end():index]
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            head = body[pin.end():pin.end() + 4000]
            head = re.split(r'\bpin\s*\(|\btiming\s*\(|\binternal_power\s*\(', head)[0]
            direction = re.search(r'direction\s*:\s*"?(\w+)', head)
            function = re.search(r'function\s*:\s*"([^"]*)"', head)
            pins[pin.group(1)] = (direction.group(1) if direction else None,
                                  function.group(1) if function else None)
        sequential = bool(re.search(r'\b(ff|latch)\s*\(', body))
        cells[name] = (pins, sequential)
    return cells


# DEF: components and nets

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = {}
    for match in re.finditer(r"- (\S+) (\S+)\s+(?:\+ SOURCE \S+\s+)?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end]):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", text[start:end]):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[match.group(1)] = pins
    if not components or not nets:
        raise PlanError(f"{path}: no components or nets")
    return components, nets


class Layout:
    def __init__(self, components, nets, cells):
        self.components = components
        self.nets = nets
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        for net, pins in nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                direction = self.direction(inst, pin)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                elif direction == "input":
                    self.sinks[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst][0]

    def direction(self, inst, pin):
        cell = self.cells.get(self.master(inst))
        if cell is None or pin not in cell[0]:
            return None
        return cell[0][pin][0]

    def function(self, inst, pin):
        return self.cells[self.master(inst)][0][pin][1]

    def is_flop(self, inst):
        cell = self.cells.get(self.master(inst))
        return bool(cell and cell[1] and "CLK" in cell[0])

    def place(self, inst):
        return self.components[inst][1:]

    def find_one(self, pattern):
        found = [name for name in self.components if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise PlanError(f"pattern {pattern} matches {len(found)} instances: {found[:5]}")
        return found[0]

    def room(self, net, added):
        if any(inst == "PIN" for inst, _ in self.nets[net]):
            return False
        return len(self.sinks[net]) + added <= FANOUT_LIMIT

    def source_port(self, net, depth=0):
        """Port that reaches the net through buffers and inverters, with the inversion count."""
        inversions = 0
        while depth < 40:
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                return None, 0
            if inst == "PIN":
                return pin, inversions
            function = self.function(inst, pin)
            if function == "A":
                net = self.net_of[(inst, "A")]
            elif function == "!(A)":
                net = self.net_of[(inst, "A")]
                inversions += 1
            else:
                return None, 0
            depth += 1
        return None, 0


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# truth tables over the ring node's frame registers

def truth_tables(layout, variables):
    count = len(variables)
    mask = (1 << (1 << count)) - 1
    tables = {}
    for index, net in enumerate(variables):
        value = 0
        for row in range(1 << count):
            if (row >> index) & 1:
                value |= 1 << row
        tables[net] = value
    memo = {}

    def evaluate(net, depth=0):
        if net in tables:
            return tables[net]
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PIN" or depth > 14 or layout.is_flop(driver[0]):
            return None
        inst, pin = driver
        function = layout.function(inst, pin)
        if not function or function in ("0", "1"):
            return None
        values = {}
        for name in set(re.findall(r"[A-Za-z_]\w*", function)):
            value = evaluate(layout.net_of.get((inst, name)), depth + 1)
            if value is None:
                return None
            values[name] = value
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        memo[net] = eval(expression, {}, values) & mask
        return memo[net]

    for net in list(layout.driver):
        evaluate(net)
    return {net: value for net, value in memo.items() if value is not None}, mask


def table_of(count, predicate):
    value = 0
    for row in range(1 << count):
        if predicate([(row >> index) & 1 for index in range(count)]):
            value |= 1 << row
    return value


# plan

class Plan:
    def __init__(self, layout):
        self.layout = layout
        self.lines = []
        self.report = []
        self.used = []
        self.new_nets = []
        self.load_added = defaultdict(int)
        self.taken = set()
        self.touched = set()

    def expect(self, inst, pin, open_pin=False):
        net = self.layout.net_of.get((inst, pin))
        if net is None and not open_pin:
            raise PlanError(f"{inst}/{pin} has no net")
        self.lines.append(f"expect {inst} {pin} {net or '-'}")
        return net

    def new_net(self, name):
        if name in self.layout.nets:
            raise PlanError(f"net {name} exists already")
        self.new_nets.append(name)
        self.lines.append(f"net {name}")
        return name

    def join(self, inst, pin, net):
        old = self.expect(inst, pin, self.layout.direction(inst, pin) == "output")
        self.touched.update(name for name in (old, net) if name)
        self.lines.append(f"join {inst} {pin} {net}")
        if net in self.layout.nets:
            self.load_added[net] += 1

    def use(self, inst, purpose):
        self.taken.add(inst)
        self.lines.append(f"used {inst} {self.layout.master(inst)} {purpose}")
        self.used.append((inst, self.layout.master(inst), purpose))

    def spare(self, kind, near, clusters=None):
        best = None
        for name in self.layout.components:
            match = SPARE.match(name)
            if not match or match.group(2) != kind or name in self.taken:
                continue
            if clusters is not None and int(match.group(1)) not in clusters:
                continue
            span = distance(self.layout.place(name), near)
            if best is None or span < best[0]:
                best = (span, name)
        if best is None:
            raise PlanError(f"no free spare {kind} near {near}")
        return best[1]


def nearest_net(layout, nets, place, added):
    best = None
    for net in nets:
        if not layout.room(net, added):
            continue
        pins = [layout.place(inst) for inst, _ in layout.sinks[net] + [layout.driver[net]] if inst != "PIN"]
        span = min(distance(pin, place) for pin in pins)
        if best is None or span < best[0]:
            best = (span, net)
    if best is None:
        raise PlanError("no net with room")
    return best


def build(layout, args):
    plan = Plan(layout)
    clusters = defaultdict(list)
    for name in layout.components:
        match = SPARE.match(name)
        if match and match.group(2) != "tie":
            clusters[int(match.group(1))].append(name)
    centre = {}
    for cluster, names in clusters.items():
        places = [layout.place(name) for name in names]
        centre[cluster] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    # ring node cluster
    regions = {}
    for line in open(args.plan_report):
        words = line.split()
        if len(words) > 2 and words[0].startswith("spare_") and words[1] == "ring":
            regions[int(words[0].split("_")[1])] = "ring"
    if len(regions) != 1:
        raise PlanError(f"{args.plan_report}: {len(regions)} ring clusters")
    ring_cluster = next(iter(regions))
    first = f"spare_{ring_cluster}_flop0"
    second = f"spare_{ring_cluster}_flop1"
    for flop in (first, second):
        if flop not in layout.components:
            raise PlanError(f"{flop} not found")
    plan.report.append(f"ring node cluster spare_{ring_cluster}, centre {centre[ring_cluster][0]:.1f} {centre[ring_cluster][1]:.1f} um")

    # ring domain's flops, leaves, resets and scan enables
    ring_flops = [inst for inst in layout.components if layout.is_flop(inst) and not SPARE.match(inst)
                  and layout.source_port(layout.net_of.get((inst, "CLK")))[0] == "ring_clk"]
    leaves = {layout.net_of[(inst, "CLK")] for inst in ring_flops}
    leaves = {net for net in leaves if layout.source_port(net)[0] == "ring_clk" and layout.source_port(net)[1] % 2 == 0
              and all(layout.is_flop(inst) and pin == "CLK" for inst, pin in layout.sinks[net])}
    resets = {layout.net_of[(inst, "RESET_B")] for inst in ring_flops
              if inst.startswith("u_ring.") and (inst, "RESET_B") in layout.net_of}
    resets = {net for net in resets if layout.driver.get(net, ("PIN",))[0] != "PIN"
              and not layout.master(layout.driver[net][0]).startswith("sg13g2_tie")}
    enables = {layout.net_of[(inst, "SCE")] for inst in ring_flops if (inst, "SCE") in layout.net_of}
    enables = {net for net in enables if layout.source_port(net)[0] == "scan_en" and layout.source_port(net)[1] % 2 == 0}
    if not ring_flops or not leaves or not resets or not enables:
        raise PlanError("ring flops, leaves, resets or scan enables not found")
    flop_place = layout.place(first)
    choice = {}
    for label, nets in (("CLK", leaves), ("RESET_B", resets), ("SCE", enables)):
        span, net = nearest_net(layout, nets, flop_place, 2)
        choice[label] = net
        plan.report.append(f"{label:8s} {net}  {len(layout.sinks[net])} sinks, {span:.1f} um from {first}")

    # chain: A, first stage, second stage, B
    pairs = []
    for inst in ring_flops:
        scan_net = layout.net_of.get((inst, "SCD"))
        driver = layout.driver.get(scan_net)
        hops = 0
        while driver and driver[0] != "PIN" and not layout.is_flop(driver[0]) and layout.function(*driver) == "A" and hops < 8:
            driver = layout.driver.get(layout.net_of[(driver[0], "A")])
            hops += 1
        if not driver or driver[0] == "PIN" or not layout.is_flop(driver[0]) or driver[0] not in ring_flops:
            continue
        previous = driver[0]
        if FIRST_STAGE.search(previous):
            continue
        span = distance(layout.place(previous), flop_place) + distance(layout.place(inst), layout.place(second))
        pairs.append((span, previous, inst, scan_net))
    if not pairs:
        raise PlanError("no neighbouring ring flops on a chain")
    span, chain_a, chain_b, scan_net = min(pairs)
    plan.report.append(f"chain    {chain_a} -> {first} -> {second} -> {chain_b}, {span:.1f} um of added scan wire")
    plan.lines.append(f"chain {chain_a} {first} {second} {chain_b}")

    # source flag and its route
    source = layout.find_one(args.source)
    source_net = layout.net_of[(source, "Q")]
    if not layout.room(source_net, 1):
        raise PlanError(f"{source_net} has no room for the tap")
    source_place = layout.place(source)
    plan.report.append(f"source   {source} Q {source_net}, {len(layout.sinks[source_net])} sinks, at {source_place[0]:.1f} {source_place[1]:.1f} um")

    # The tap is a buffer of the cluster nearest the source, so that the
    # source's own net gains one short load. From there the route takes the
    # fewest hops of at most REPEAT_UM between spare buffers, then the
    # shortest of those.
    with_buffers = [cluster for cluster in clusters if cluster != ring_cluster
                    and any(SPARE.match(name).group(2) == "buf" for name in clusters[cluster])]
    tap = min(with_buffers, key=lambda cluster: distance(centre[cluster], source_place))
    nodes = {"sink": flop_place}
    for cluster in with_buffers:
        nodes[cluster] = centre[cluster]
    best = {tap: (0, 0.0, [tap])}
    frontier = [tap]
    while frontier:
        following = []
        for node in frontier:
            hops, length, path = best[node]
            for other, place in nodes.items():
                if other in path:
                    continue
                step = distance(nodes[node], place)
                if step > REPEAT_UM:
                    continue
                candidate = (hops + 1, length + step, path + [other])
                if other not in best or candidate[:2] < best[other][:2]:
                    best[other] = candidate
                    if other != "sink":
                        following.append(other)
        frontier = following
    if "sink" not in best:
        raise PlanError("no route of repeaters reaches the ring node cluster")
    route = best["sink"][2][:-1]
    driver_net = source_net
    plan.report.append(f"route    {len(route)} spare buffers, {best['sink'][1]:.0f} um Manhattan")
    previous_place = source_place
    for index, cluster in enumerate(route):
        buffer = plan.spare("buf", nodes[cluster], clusters={cluster})
        plan.use(buffer, "raw flag tap" if index == 0 else f"raw flag repeater {index}")
        plan.join(buffer, "A", driver_net)
        driver_net = plan.new_net(f"metal_raw_flag_{index}")
        plan.join(buffer, "X", driver_net)
        step = distance(previous_place, layout.place(buffer))
        plan.report.append(f"segment  {index}: to {buffer}, {step:.0f} um")
        previous_place = layout.place(buffer)
    plan.report.append(f"segment  {len(route)}: to {first}, {distance(previous_place, flop_place):.0f} um")

    # synchronizer
    first_q = plan.new_net("metal_raw_meta")
    second_q = plan.new_net("metal_raw_active")
    plan.use(first, "raw flag synchronizer, first stage")
    plan.use(second, "raw flag synchronizer, second stage")
    for flop in (first, second):
        for pin in ("CLK", "RESET_B", "SCE"):
            plan.join(flop, pin, choice[pin])
    plan.join(first, "D", driver_net)
    plan.join(first, "SCD", scan_net)
    plan.join(first, "Q", first_q)
    plan.join(second, "D", first_q)
    plan.join(second, "SCD", first_q)
    plan.join(second, "Q", second_q)
    plan.join(chain_b, "SCD", second_q)
    plan.load_added[scan_net] -= 1

    # read data terms, found by function on the frame registers
    names = [f"position\\[{bit}\\]" for bit in range(3)] + ["in_valid", "selected", "write_frame"] + \
        [f"reg_addr\\[{bit}\\]" for bit in range(8)]
    variables = [layout.net_of[(layout.find_one(re.escape("u_ring." + name) + r"\$\S*"), "Q")] for name in names]
    tables, mask = truth_tables(layout, variables)
    count = len(variables)
    position = lambda bits: bits[0] | bits[1] << 1 | bits[2] << 2
    address = lambda bits: sum(bits[6 + bit] << bit for bit in range(8))
    read_frame = lambda bits: bits[3] and bits[4] and not bits[5]
    wanted = {
        "status_read": table_of(count, lambda bits: read_frame(bits) and position(bits) == 3),
        "status_address": table_of(count, lambda bits: address(bits) == 2),
        "id_read": table_of(count, lambda bits: read_frame(bits) and position(bits) == 4),
        "id_address": table_of(count, lambda bits: address(bits) == 0),
    }

    def term(label, near):
        """Net that is low when the term holds, with a spare inverter if only the term itself exists."""
        low = [net for net, value in tables.items() if value == (~wanted[label] & mask)]
        high = [net for net, value in tables.items() if value == wanted[label]]
        low_room = [net for net in low if layout.room(net, plan.load_added[net] + 1)]
        if low_room:
            span, net = nearest_net(layout, low_room, near, plan.load_added[low_room[0]] + 1)
            plan.report.append(f"term     not {label}: {net}, {len(layout.sinks[net])} sinks, {span:.0f} um")
            return net
        high_room = [net for net in high if layout.room(net, plan.load_added[net] + 1)]
        if not high_room:
            raise PlanError(f"no net gives {label} or its complement with room")
        span, net = nearest_net(layout, high_room, near, 1)
        inverter = plan.spare("inv", near)
        plan.use(inverter, "inverse of the " + label.replace("_", " ") + " decode")
        plan.join(inverter, "A", net)
        out = plan.new_net(f"metal_not_{label}")
        plan.join(inverter, "Y", out)
        plan.report.append(f"term     {label}: {net} through {inverter}")
        return out

    outputs = {}
    for bit in (0, 1, 4):
        flop = layout.find_one(r"u_ring\.out_data\\\[%d\\\]\$\S*" % bit)
        outputs[bit] = flop
    status_place = layout.place(outputs[4])
    id_place = ((layout.place(outputs[0])[0] + layout.place(outputs[1])[0]) / 2,
                (layout.place(outputs[0])[1] + layout.place(outputs[1])[1]) / 2)

    selects = {}
    for label, near, uses in (("status", status_place, "STATUS read of bit 12"), ("id", id_place, "ID read of bits 0 and 1")):
        read_term = term(f"{label}_read", near)
        address_term = term(f"{label}_address", near)
        gate = plan.spare("nor", near)
        plan.use(gate, f"select of the {uses}")
        plan.join(gate, "A", read_term)
        plan.join(gate, "B", address_term)
        selects[label] = plan.new_net(f"metal_{label}_select")
        plan.join(gate, "Y", selects[label])

    # bit 12 of STATUS is byte 3's bit 4; ID's bits 0 and 1 are byte 4's
    for bit, label, high, uses in ((4, "status", second_q, "STATUS bit 12 raw_active"),
                                   (0, "id", None, "ID bit 0, now 0"), (1, "id", "select", "ID bit 1, now 1")):
        flop = outputs[bit]
        mux = plan.spare("mux", layout.place(flop))
        plan.use(mux, uses)
        old = plan.expect(flop, "D")
        plan.join(mux, "A0", old)
        plan.load_added[old] -= 1
        plan.join(mux, "S", selects[label])
        if high == "select":
            # A1 on the select itself gives 1 when selected, without the
            # cluster's tiehi, which has no signal pin in the start.
            plan.join(mux, "A1", selects[label])
        elif high is not None:
            plan.join(mux, "A1", high)
        else:
            plan.expect(mux, "A1")
            plan.report.append(f"mux      {mux} A1 stays on its tie (constant 0)")
        out = plan.new_net(f"metal_out_data_{bit}")
        plan.join(mux, "X", out)
        plan.join(flop, "D", out)
        plan.report.append(f"output   {flop} D from {mux}, {distance(layout.place(mux), layout.place(flop)):.0f} um")

    for net, added in sorted(plan.load_added.items()):
        if net in layout.nets and not layout.room(net, added):
            raise PlanError(f"{net} would exceed the fanout limit")
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.4's final DEF")
    parser.add_argument("--lib", required=True, help="standard cell Liberty")
    parser.add_argument("--plan-report", required=True, help="spare plan report, for the ring cluster")
    parser.add_argument("--source", default=r"u_interp0\.y_raw\$\S*", help="raw flag register, a pattern")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", required=True, help="list of the spares used")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        layout = Layout(*read_def(args.def_path), read_liberty(args.lib))
        plan = build(layout, args)
    except (PlanError, KeyError, OSError) as error:
        print(f"PLAN ERROR {error}")
        return 1
    digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()[:12]
    title = f"# generated by scripts/metal_plan.py from {args.def_path} (sha256 {digest}); not edited by hand"
    with open(args.out, "w") as out:
        out.write(title + "\n" + "\n".join(plan.lines) + "\n")
    with open(args.used, "w") as out:
        out.write(title + "\n")
        for inst, master, purpose in plan.used:
            out.write(f"{inst} {master} {purpose}\n")
    plan.report.append(f"spares used {len(plan.used)}, new nets {len(plan.new_nets)}, nets touched {len(plan.touched)}")
    with open(args.report, "w") as out:
        out.write(title + "\n" + "\n".join(plan.report) + "\n")
    print("\n".join(plan.report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
