#!/usr/bin/env python3
"""Spare cells of a pwlc layout, checked and mapped with the nets near each cluster."""

import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy

from check_utilization import ParseError, kind_of, read_lefs
from spare_plan import CLUSTER, TIE_HIGH, TIE_LOW, TIE_LOW_COUNT, TIE_PINS, region_of
from used_spares import ListError, read_used

DOMAINS = ("core_clk", "fclk0", "fclk1", "fclk2", "fclk3", "ring_clk")
FANOUT_LIMIT = 8
FLOP = re.compile(r"sg13g2_s?df\w+")
CAPTURE = re.compile(r"u_lane\d[./]capture")
BUFFER = re.compile(r"sg13g2_buf_\d+")
INVERTER = re.compile(r"sg13g2_inv_\d+")
CLOCK_GATE = re.compile(r"sg13g2_[ls]lgcp_\d+")
DIODE = "sg13g2_antennanp"
SPARE_NAME = re.compile(r"(spare_\d+)_(.+)$")
CORE_RESETS = ("u_reset.core_reset", "u_reset.dp_reset")
RECT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
MEMBER = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# LEF pins

def read_lef_pins(paths):
    """Direction, use and shape centre of every pin of every macro, in um from the macro's origin."""
    pins = defaultdict(dict)
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        boxes = []
        info = {}
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
            elif macro and pin is None and words[0] == "ORIGIN" and [float(word) for word in words[1:3]] != [0, 0]:
                raise ParseError(f"{path}: {macro} has its origin off 0 0")
            elif macro and pin is None and words[0] == "PIN" and len(words) == 2:
                pin, boxes, info = words[1], [], {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                info["direction"] = words[1].rstrip(";")
            elif pin and words[0] == "USE":
                info["use"] = words[1].rstrip(";")
            elif pin and words[0] == "RECT":
                values = [float(word) for word in words[1:5]]
                boxes.append(values)
            elif pin and words[0] == "POLYGON":
                values = [float(word) for word in words[1:] if word != ";"]
                boxes.append([min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])])
            elif pin and words == ["END", pin]:
                if info["direction"] is None:
                    raise ParseError(f"{path}: pin {pin} of {macro} has no DIRECTION")
                if not boxes:
                    raise ParseError(f"{path}: pin {pin} of {macro} has no shape")
                info["x"] = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
                info["y"] = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
                pins[macro][pin] = info
                pin = None
            elif macro and words == ["END", macro]:
                macro = None
    if not pins:
        raise ParseError("no pins in the LEFs")
    return pins


# layout

def section(text, name, path, required=True):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise ParseError(f"{path}: no {name} section")
        return 0, ""
    return int(match.group(1)), match.group(2)


def statements(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def read_layout(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")
    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise ParseError(f"{path}: no END DESIGN, the DEF is cut short")
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS line")
    dbu = float(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1)) if match else []
    if len(points) != 2:
        raise ParseError(f"{path}: no rectangular DIEAREA")
    die = tuple(int(value) / dbu for point in points for value in point)

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements(body):
        match = re.match(r"- (\S+) (\S+)((?: \+ .*)?)$", statement)
        if not match:
            raise ParseError(f"{path}: unparsed component {statement[:100]}")
        name, master, options = match.groups()
        name = name.replace("\\", "")
        if name in components:
            raise ParseError(f"{path}: component {name} twice")
        located = PLACE.search(options)
        if not located:
            raise ParseError(f"{path}: component {name} is not placed")
        components[name] = (master, int(located.group(2)) / dbu, int(located.group(3)) / dbu, located.group(4))
    if len(components) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")

    declared, body = section(text, "PINS", path)
    ports = {}
    for statement in statements(body):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise ParseError(f"{path}: unparsed pin {statement[:100]}")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        located = PLACE.search(statement)
        if not direction or not located:
            raise ParseError(f"{path}: pin {match.group(1)} has no direction or place")
        ports[match.group(1).replace("\\", "")] = {
            "direction": direction.group(1), "x": int(located.group(2)) / dbu, "y": int(located.group(3)) / dbu}
    if len(ports) != declared:
        raise ParseError(f"{path}: PINS declares {declared} and holds {len(ports)}")

    regions = []
    declared, body = section(text, "REGIONS", path, required=False)
    for statement in statements(body):
        match = re.match(r"- (\S+) ((?:\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ?)+)(\+ TYPE \S+ )?$", statement + " ")
        if not match:
            raise ParseError(f"{path}: unparsed region {statement[:100]}")
        for box in RECT.findall(match.group(2)):
            regions.append((match.group(1), tuple(int(value) / dbu for value in box)))
    if len({name for name, box in regions}) != declared:
        raise ParseError(f"{path}: REGIONS declares {declared} and holds {len({name for name, box in regions})}")

    blockages = []
    declared, body = section(text, "BLOCKAGES", path, required=False)
    count = 0
    for statement in statements(body):
        count += 1
        match = re.match(r"- (PLACEMENT|LAYER (\S+))(.*?) ((?:RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ?)+)$",
                         statement)
        if not match:
            raise ParseError(f"{path}: unparsed blockage {statement[:100]}")
        kind = "placement" if match.group(1) == "PLACEMENT" else match.group(2)
        for box in RECT.findall(match.group(4)):
            blockages.append((kind, tuple(int(value) / dbu for value in box)))
    if count != declared:
        raise ParseError(f"{path}: BLOCKAGES declares {declared} and holds {count}")

    declared, body = section(text, "NETS", path)
    nets = {}
    routes = {}
    for statement in body.split(";"):
        head, plus, rest = statement.partition("+")
        words = head.split()
        if not words:
            if plus:
                raise ParseError(f"{path}: unparsed net {statement.strip()[:100]}")
            continue
        if words[0] != "-" or len(words) < 2:
            raise ParseError(f"{path}: unparsed net {' '.join(words)[:100]}")
        net = words[1].replace("\\", "")
        if net in nets:
            raise ParseError(f"{path}: net {net} twice")
        connections = " ".join(words[2:])
        if MEMBER.sub("", connections).strip():
            raise ParseError(f"{path}: unparsed connections of net {net}")
        nets[net] = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in MEMBER.findall(connections)]
        routes[net] = rest
    if len(nets) != declared:
        raise ParseError(f"{path}: NETS declares {declared} and holds {len(nets)}")
    return {"dbu": dbu, "die": die, "components": components, "ports": ports, "regions": regions,
            "blockages": blockages, "nets": nets, "routes": routes}


def wire_boxes(route, dbu):
    """Layer and box in um of every wire segment and via of a net's routing."""
    boxes = []
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    for part in re.split(r"\bNEW\b|\+\s*ROUTED\b", route):
        words = part.split()
        if not words or words[0] == "USE":
            continue
        layer = words[0]
        previous = None
        for match in point.finditer(part):
            x = previous[0] if match.group(1) == "*" else int(match.group(1)) / dbu
            y = previous[1] if match.group(2) == "*" else int(match.group(2)) / dbu
            if previous is None:
                boxes.append((layer, (x, y, x, y)))
            else:
                boxes.append((layer, (min(x, previous[0]), min(y, previous[1]), max(x, previous[0]),
                                      max(y, previous[1]))))
            previous = (x, y)
    return boxes


# geometry

def footprint(master, x, y, orient, masters):
    width, height = masters[master]["width"], masters[master]["height"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_point(component, pin, masters, pins):
    master, x, y, orient = component
    shape = pins[master][pin]
    width, height = masters[master]["width"], masters[master]["height"]
    if orient == "N":
        return x + shape["x"], y + shape["y"]
    if orient == "S":
        return x + width - shape["x"], y + height - shape["y"]
    if orient == "FN":
        return x + width - shape["x"], y + shape["y"]
    if orient == "FS":
        return x + shape["x"], y + height - shape["y"]
    raise ParseError(f"orientation {orient} of a {master} is not handled")


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def touches(wire, box):
    """A wire's centre line inside a box, its edges excluded."""
    return wire[0] < box[2] and wire[2] > box[0] and wire[1] < box[3] and wire[3] > box[1]


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def um(box):
    return " ".join(f"{value:.2f}" for value in box)


# netlist view

class Netlist:
    def __init__(self, layout, pins):
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.ports = layout["ports"]
        self.pins = pins
        self.net_of = {}
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.faults = []
        for net, members in self.nets.items():
            for member in members:
                if member in self.net_of:
                    self.faults.append(f"pin {'/'.join(member)} is on nets {self.net_of[member]} and {net}")
                self.net_of[member] = net
                if self.direction(*member) == "OUTPUT":
                    self.drivers[net].append(member)
                else:
                    self.sinks[net].append(member)
        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                listed = ", ".join("/".join(pin) for pin in drivers)
                self.faults.append(f"net {net} has {len(drivers)} drivers: {listed}")

    def master(self, name):
        return self.components[name][0]

    def direction(self, owner, pin):
        """OUTPUT for a pin that drives its net, INPUT for one that loads it."""
        if owner == "PIN":
            if pin not in self.ports:
                raise ParseError(f"net pin {pin} is in no PINS statement")
            return "OUTPUT" if self.ports[pin]["direction"] == "INPUT" else "INPUT"
        if owner not in self.components:
            raise ParseError(f"net pin {owner}/{pin} is of no component")
        master = self.components[owner][0]
        if pin not in self.pins.get(master, {}):
            raise ParseError(f"{owner}/{pin}: {master} has no pin {pin} in the LEFs")
        direction = self.pins[master][pin]["direction"]
        if direction not in ("INPUT", "OUTPUT"):
            raise ParseError(f"{owner}/{pin}: pin {pin} of {master} is {direction}")
        return direction

    def driver(self, net):
        drivers = self.drivers.get(net)
        return drivers[0] if drivers else None

    def driven_by(self, net, pattern):
        driver = self.driver(net)
        return driver is not None and driver[0] != "PIN" and re.fullmatch(pattern, self.master(driver[0]))

    def trace_clock(self, net):
        """Clock port behind a net through buffers, inverters and clock gates, whether gated, and the inversions."""
        gated = False
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None, gated, inversions, f"net {net} has no driver"
            owner, pin = driver
            if owner == "PIN":
                return pin, gated, inversions, None
            master = self.master(owner)
            if BUFFER.fullmatch(master):
                net = self.net_of.get((owner, "A"))
            elif INVERTER.fullmatch(master):
                inversions += 1
                net = self.net_of.get((owner, "A"))
            elif CLOCK_GATE.fullmatch(master):
                gated = True
                net = self.net_of.get((owner, "CLK"))
            else:
                return None, gated, inversions, f"{owner} ({master}) drives net {net}"
        return None, gated, inversions, "an open input or a loop"

    def root(self, net):
        """First net behind a net's buffers."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN" or not BUFFER.fullmatch(self.master(driver[0])):
                return net
            behind = self.net_of.get((driver[0], "A"))
            if behind is None:
                return net
            net = behind
        return net

    def copies(self, root, parents=None):
        """Every net that carries a root net through buffers and inverters, with its inversions modulo 2."""
        found = {root: 0}
        queue = [root]
        while queue:
            net = queue.pop()
            for owner, pin in self.sinks.get(net, []):
                if owner == "PIN":
                    continue
                master = self.master(owner)
                if BUFFER.fullmatch(master):
                    out, step = self.net_of.get((owner, "X")), 0
                elif INVERTER.fullmatch(master):
                    out, step = self.net_of.get((owner, "Y")), 1
                else:
                    continue
                if out is not None and out not in found:
                    found[out] = (found[net] + step) % 2
                    queue.append(out)
                    if parents is not None:
                        parents[out] = net
        return found

    def port_behind(self, net):
        """Input port that a net carries through buffers and inverters, if any."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = self.master(driver[0])
            if not (BUFFER.fullmatch(master) or INVERTER.fullmatch(master)):
                return None
            net = self.net_of.get((driver[0], "A"))
        return None

    def points(self, net, masters):
        spots = []
        for owner, pin in self.nets[net]:
            if owner == "PIN":
                spots.append((self.ports[pin]["x"], self.ports[pin]["y"]))
            else:
                spots.append(pin_point(self.components[owner], pin, masters, self.pins))
        return spots


# spare clusters

def expected_members():
    count = Counter(kind for kind, master in CLUSTER)
    members = {}
    for kind, master in CLUSTER:
        for index in range(count[kind]):
            members[f"{kind}{index}"] = (kind, master)
    for index in range(TIE_LOW_COUNT):
        members[f"tie{index}"] = ("tie", TIE_LOW)
    members[f"tie{TIE_LOW_COUNT}"] = ("tie", TIE_HIGH)
    return members


def read_plan_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ParseError(f"cannot read the plan report {path}: {error.strerror}")
    declared = None
    planned = {}
    table = False
    for line in lines:
        match = re.match(r"clusters: (\d+) \(", line)
        if match:
            declared = int(match.group(1))
        if line.startswith("cluster  region"):
            table = True
            continue
        if table and line.strip():
            match = re.match(r"(spare_\d+)\s+(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+) x\s+([\d.]+)$", line)
            if not match:
                raise ParseError(f"{path}: unparsed cluster line: {line}")
            planned[match.group(1)] = {"region": match.group(2), "x": float(match.group(3)),
                                       "y": float(match.group(4))}
    if declared is None or not table:
        raise ParseError(f"{path}: no cluster count or no cluster table")
    if len(planned) != declared:
        raise ParseError(f"{path}: {declared} clusters declared and {len(planned)} listed")
    return planned


def nearest(points, targets, chunk=4000):
    """Index of and Manhattan distance to the nearest target of every point."""
    index = numpy.empty(len(points), dtype=numpy.int64)
    distance = numpy.empty(len(points))
    for first in range(0, len(points), chunk):
        part = points[first:first + chunk]
        table = (numpy.abs(part[:, None, 0] - targets[None, :, 0])
                 + numpy.abs(part[:, None, 1] - targets[None, :, 1]))
        index[first:first + chunk] = table.argmin(axis=1)
        distance[first:first + chunk] = table.min(axis=1)
    return index, distance


class Faults:
    """Fault lines by rule, with long lists cut short on the screen."""

    def __init__(self):
        self.rules = defaultdict(list)

    def add(self, rule, text):
        self.rules[rule].append(text)

    def lines(self, rule, shown=12):
        found = self.rules.get(rule, [])
        lines = [f"FAIL {text}" for text in found[:shown]]
        if len(found) > shown:
            lines.append(f"FAIL {rule}: {len(found) - shown} more like these")
        return lines

    def total(self):
        return sum(len(found) for found in self.rules.values())


def gather_clusters(layout, masters, planned, faults):
    expected = expected_members()
    clusters = defaultdict(dict)
    members = {}
    for name, (master, x, y, orient) in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in expected:
            faults.add("clusters", f"{name} ({master}) is of no spare kind")
            continue
        cluster, member = match.groups()
        kind, wanted = expected[member]
        if master != wanted:
            faults.add("clusters", f"{name} is a {master}, a {kind} spare is a {wanted}")
            continue
        clusters[cluster][member] = name
        members[name] = (cluster, member, kind)

    if not clusters:
        faults.add("clusters", "no spare clusters in the layout")
    spares = sum(1 for kind, master in CLUSTER)
    ties = TIE_LOW_COUNT + 1
    for cluster in sorted(clusters):
        found = clusters[cluster]
        missing = [member for member in expected if member not in found]
        if missing:
            count = sum(1 for member in found if not member.startswith("tie"))
            faults.add("clusters", f"cluster {cluster} has {count} spares and {len(found) - count} ties, expected "
                                   f"{spares} and {ties}; it lacks {' '.join(missing)}")
    numbers = sorted(int(name.split("_")[1]) for name in clusters)
    width = len(str(numbers[-1])) if numbers else 2
    if planned is not None:
        for cluster in sorted(set(planned) - set(clusters)):
            faults.add("clusters", f"cluster {cluster} of the plan report is not in the layout")
        for cluster in sorted(set(clusters) - set(planned)):
            faults.add("clusters", f"cluster {cluster} is not in the plan report")
    elif numbers:
        for number in sorted(set(range(numbers[-1] + 1)) - set(numbers)):
            faults.add("clusters", f"cluster spare_{number:0{width}d} is missing from the numbering")

    boxes = {}
    for cluster, found in clusters.items():
        shapes = [footprint(*layout["components"][name], masters) for name in found.values()]
        boxes[cluster] = (min(box[0] for box in shapes), min(box[1] for box in shapes),
                          max(box[2] for box in shapes), max(box[3] for box in shapes))
    return clusters, members, boxes


def check_ties(layout, netlist, clusters, members, faults, used=frozenset()):
    components = layout["components"]
    tied = 0
    tie_nets = set()
    for cluster, found in sorted(clusters.items()):
        low_ties = {found[f"tie{index}"] for index in range(TIE_LOW_COUNT) if f"tie{index}" in found}
        for member, name in sorted(found.items()):
            master = components[name][0]
            if member.startswith("tie") or master == DIODE or name in used:
                continue
            for pin, shape in netlist.pins[master].items():
                if shape["direction"] != "INPUT" or shape["use"] != "SIGNAL":
                    continue
                net = netlist.net_of.get((name, pin))
                if net is None:
                    faults.add("ties", f"spare input {name}/{pin} is on no net")
                    continue
                driver = netlist.driver(net)
                if driver is None or driver[0] not in low_ties or driver[1] != "L_LO":
                    source = "/".join(driver) if driver else "nothing"
                    faults.add("ties", f"spare input {name}/{pin} is on net {net}, driven by {source}, "
                                       f"not by a low tie of {cluster}")
                    continue
                tied += 1
                tie_nets.add(net)
        for tie in sorted(low_ties):
            net = netlist.net_of.get((tie, "L_LO"))
            if net is not None:
                tie_nets.add(net)

    widest = 0
    for net in sorted(tie_nets):
        driver = netlist.driver(net)
        cluster = members[driver[0]][0] if driver and driver[0] in members else None
        sinks = netlist.sinks.get(net, [])
        widest = max(widest, len(sinks))
        if len(sinks) > TIE_PINS:
            faults.add("ties", f"tie net {net} has {len(sinks)} sink pins, more than {TIE_PINS}")
        for owner, pin in layout["nets"][net]:
            if (owner, pin) == driver or (driver and driver[0] in used):
                continue
            if owner not in members or members[owner][0] != cluster or members[owner][2] == "tie":
                faults.add("ties", f"tie net {net} reaches {owner}/{pin}, which is no spare of {cluster}")

    for net, net_members in layout["nets"].items():
        for owner, pin in net_members:
            if owner not in members or owner in used:
                continue
            master = components[owner][0]
            direction = netlist.pins[master][pin]["direction"]
            if master == DIODE:
                faults.add("outputs", f"spare diode pin {owner}/{pin} is on net {net}")
            elif master == TIE_HIGH:
                faults.add("outputs", f"tie-high output {owner}/{pin} is on net {net}")
            elif direction == "OUTPUT" and not (master == TIE_LOW and pin == "L_LO"):
                faults.add("outputs", f"spare output {owner}/{pin} is on net {net}")
    return tied, tie_nets, widest


def spare_usage(netlist, clusters):
    """Why each used spare counts as used: an input off its cluster's low ties or an output on a net.

    A diode counts as used once its pin is on a net. A low tie counts as used once its net reaches a cell other than the
    spares of its cluster, and the high tie once its output is on a net.
    """
    usage = {}
    for cluster, found in sorted(clusters.items()):
        low_ties = {found[f"tie{index}"] for index in range(TIE_LOW_COUNT) if f"tie{index}" in found}
        for member, name in sorted(found.items()):
            master = netlist.master(name)
            if member.startswith("tie"):
                pin = "L_LO" if master == TIE_LOW else "L_HI"
                net = netlist.net_of.get((name, pin))
                others = [f"{owner}/{sink}" for owner, sink in netlist.sinks.get(net, [])
                          if master != TIE_LOW or owner not in found.values()]
                if net is not None and (master != TIE_LOW or others):
                    usage[name] = [f"output {pin} on {net}" + (f", which reaches {others[0]}" if others else "")]
                continue
            reasons = []
            for pin, shape in sorted(netlist.pins[master].items()):
                net = netlist.net_of.get((name, pin))
                if shape["use"] != "SIGNAL" or net is None:
                    continue
                if shape["direction"] == "INPUT" and master != DIODE:
                    driver = netlist.driver(net)
                    if driver is None or driver[0] not in low_ties or driver[1] != "L_LO":
                        reasons.append(f"input {pin} on {net}")
                else:
                    reasons.append(f"{'pin' if master == DIODE else 'output'} {pin} on {net}")
            if reasons:
                usage[name] = reasons
    return usage


def check_used(listed, path, usage, netlist, members, faults):
    """The used spare list against the layout; the spares that are used or listed."""
    for name, (cell, use, line) in listed.items():
        if name not in members:
            faults.add("used", f"{path}:{line}: listed spare {name} is no spare cell or tie of the layout")
            continue
        master = netlist.master(name)
        if master != cell:
            faults.add("used", f"{path}:{line}: listed spare {name} is a {master}, the list says {cell}")
        if name not in usage and members[name][2] == "tie":
            faults.add("used", f"{path}:{line}: listed tie {name} drives nothing but the spares of its cluster, "
                               f"so not used")
            continue
        if name not in usage:
            faults.add("used", f"{path}:{line}: listed spare {name} is still wholly tied and open, so not used")
            continue
        for pin, shape in sorted(netlist.pins[master].items()):
            if shape["direction"] == "INPUT" and shape["use"] == "SIGNAL" and master != DIODE \
                    and (name, pin) not in netlist.net_of:
                faults.add("used", f"used spare input {name}/{pin} is on no net")
    for name, reasons in sorted(usage.items()):
        if name not in listed:
            faults.add("used", f"spare {name} is used ({', '.join(reasons[:3])}"
                               f"{', ...' if len(reasons) > 3 else ''}) but not in the used list")
    return set(usage) | {name for name in listed if name in members}


def check_keepouts(layout, masters, members, tie_nets, args, faults):
    components = layout["components"]
    die = layout["die"]
    zones = [("the keep-out", (die[0], die[1], die[0] + args.keepout_um, die[1] + args.keepout_um))]
    for name, (master, x, y, orient) in components.items():
        if kind_of(master, masters) == "macro":
            zones.append((f"the halo of {name}", grown(footprint(master, x, y, orient, masters), args.halo_um)))
    zones += [("a placement blockage", box) for kind, box in layout["blockages"] if kind == "placement"]
    zones += [(f"region {name}", box) for name, box in layout["regions"]]
    for name in sorted(members):
        box = footprint(*components[name], masters)
        for what, zone in zones:
            if overlaps(box, zone):
                faults.add("keep-out", f"{name} ({um(box)}) lies in {what} ({um(zone)})")

    wires = 0
    routing = [(kind, box) for kind, box in layout["blockages"] if kind != "placement"]
    for net in sorted(tie_nets):
        for layer, wire in wire_boxes(layout["routes"].get(net, ""), layout["dbu"]):
            wires += 1
            for kind, box in routing:
                if kind == layer and touches(wire, box):
                    faults.add("keep-out", f"tie net {net} has a {layer} wire ({um(wire)}) in a routing blockage "
                                           f"({um(box)})")
    return len(zones), wires


def check_reach(layout, masters, members, args, faults, used=None):
    """Worst reach of each kind, over the free spares alone once a list of used spares is given.

    With a list, a kind beyond the limit is returned as over, not failed:
    using spares is what a metal-only change is for, and its cost is shown.
    """
    components = layout["components"]
    over = []
    cells = []
    names = []
    for name, (master, x, y, orient) in components.items():
        if name.startswith("spare_") or kind_of(master, masters) in ("fill", "macro"):
            continue
        box = footprint(master, x, y, orient, masters)
        cells.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        names.append(name)
    if not cells:
        faults.add("reach", "no cells of the function in the layout")
        return [], 0, over
    cells = numpy.array(cells)
    rows = []
    for kind in dict.fromkeys(kind for kind, master in CLUSTER):
        spares = sorted(name for name, (cluster, member, found) in members.items()
                        if found == kind and not (used and name in used))
        if not spares:
            if used is None:
                faults.add("reach", f"reach of {kind} spares: there are none")
            else:
                over.append((kind, None))
            rows.append((kind, 0, None, None, None))
            continue
        points = []
        for name in spares:
            box = footprint(*components[name], masters)
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        index, distance = nearest(cells, numpy.array(points))
        worst = int(numpy.argmax(distance))
        rows.append((kind, len(spares), float(distance[worst]), names[worst], spares[index[worst]]))
        if distance[worst] > args.reach_um and used is not None:
            over.append((kind, float(distance[worst])))
        elif distance[worst] > args.reach_um:
            beyond = int((distance > args.reach_um).sum())
            faults.add("reach", f"reach of {kind} spares: {names[worst]} is {distance[worst]:.1f} um from the "
                                f"nearest, {spares[index[worst]]}, above {args.reach_um:g} um ({beyond} cells beyond)")
    return rows, len(cells), over


def inverting(master, pin):
    """Whether a gate of the AND and OR families inverts one input, or None for any other gate."""
    match = re.fullmatch(r"sg13g2_(n?)(and|or)\d+b?_\d+", master)
    if not match:
        return None
    return int((match.group(1) == "n") != pin.endswith("_N"))


def signal_pins(netlist, master, direction):
    return [pin for pin, shape in netlist.pins[master].items()
            if shape["direction"] == direction and shape["use"] == "SIGNAL"]


def core_reset_gates(netlist, faults):
    """Gates that take each core reset register's output with scan_mode, and the polarity of their outputs."""
    sources = {}
    for prefix in CORE_RESETS:
        registers = [name for name, component in netlist.components.items()
                     if name.startswith(prefix + "$") and FLOP.fullmatch(component[0])]
        if len(registers) != 1:
            faults.add("nets", f"{len(registers)} registers named {prefix}, expected one")
            continue
        output = netlist.net_of.get((registers[0], "Q"))
        if output is None:
            faults.add("nets", f"register {registers[0]} drives no net")
            continue
        gates = {}
        for net, parity in netlist.copies(output).items():
            for owner, pin in netlist.sinks.get(net, []):
                if owner == "PIN":
                    continue
                master = netlist.master(owner)
                if FLOP.fullmatch(master) or BUFFER.fullmatch(master) or INVERTER.fullmatch(master):
                    continue
                others = [other for other in signal_pins(netlist, master, "INPUT") if other != pin]
                if not others or any(netlist.port_behind(netlist.net_of.get((owner, other))) != "scan_mode"
                                     for other in others):
                    continue
                inversion = inverting(master, pin)
                outputs = signal_pins(netlist, master, "OUTPUT")
                if inversion is None or len(outputs) != 1:
                    faults.add("nets", f"reset gate {owner} ({master}) after {prefix} is of no known polarity")
                    continue
                gated = netlist.net_of.get((owner, outputs[0]))
                if gated is not None:
                    gates[gated] = (parity + inversion) % 2
        if not gates:
            faults.add("nets", f"no gate takes {prefix} with scan_mode")
            continue
        sources[prefix.split(".")[-1]] = gates
    return sources


def domain_nets(netlist, members, faults):
    """Domain of every flop of the function, and the nets of each domain that a spare flop can take."""
    components = netlist.components
    flops = {}
    for name, component in components.items():
        if name in members or name.startswith("spare_") or not FLOP.fullmatch(component[0]):
            continue
        net = netlist.net_of.get((name, "CLK"))
        if net is None:
            faults.add("nets", f"flop {name} has its clock on no net")
            continue
        port, gated, inversions, problem = netlist.trace_clock(net)
        if port is None:
            faults.add("nets", f"the clock of flop {name} reaches no port: {problem}")
        elif port not in DOMAINS:
            faults.add("nets", f"flop {name} is clocked from port {port}, which is no clock domain")
        else:
            flops[name] = (port, gated)

    found = {domain: {"clock": [], "reset": defaultdict(dict), "scan_en": []} for domain in DOMAINS}
    notes = Counter()

    # clock leaves
    # A lane's capture leaves are left out too: a new sink there would delay
    # half the capture flops against the others and eat the lane's spread.
    for net, sinks in netlist.sinks.items():
        if not any(pin == "CLK" and owner in flops for owner, pin in sinks):
            continue
        port, gated, inversions, problem = netlist.trace_clock(net)
        if port not in DOMAINS:
            continue
        if gated:
            notes[f"{port} gated leaves"] += 1
        elif inversions % 2:
            notes[f"{port} inverted leaves"] += 1
        elif any(pin == "CLK" and CAPTURE.match(owner) for owner, pin in sinks):
            notes[f"{port} capture leaves"] += 1
        else:
            found[port]["clock"].append(net)

    # asynchronous resets, from the flops' RESET_B pins
    # The first stage of a reset synchronizer is told by its D tied high. Its
    # RESET_B carries the reset ahead of synchronization, which no spare flop
    # may take, so that root is left out with every copy.
    roots = defaultdict(set)
    unsynchronized = set()
    for name, (domain, gated) in flops.items():
        net = netlist.net_of.get((name, "RESET_B"))
        if net is None or netlist.driven_by(net, r"sg13g2_tie(hi|lo)"):
            continue
        root = netlist.root(net)
        if netlist.driven_by(netlist.net_of.get((name, "D")), TIE_HIGH):
            unsynchronized.add(root)
        else:
            roots[root].add(domain)
    for root, domains in roots.items():
        if root in unsynchronized:
            notes["reset roots ahead of a synchronizer"] += 1
            continue
        for net, parity in netlist.copies(root).items():
            if parity == 0:
                for domain in domains:
                    found[domain]["reset"][root][net] = "low"

    # synchronous core resets
    for source, gates in core_reset_gates(netlist, faults).items():
        for gated, inversion in gates.items():
            for net, parity in netlist.copies(gated).items():
                found["core_clk"]["reset"][source][net] = "low" if (inversion + parity) % 2 else "high"

    # scan enable copies, by the domains of the flops they serve
    # A copy serves the domains of the flops on its own SCE pins and on those
    # of the copies after it, taken from the tree's ends back to its root.
    root = netlist.net_of.get(("PIN", "scan_en"))
    if root is None:
        faults.add("nets", "no net on the scan_en port")
    else:
        parents = {}
        copies = netlist.copies(root, parents)
        served = {net: {flops[owner][0] for owner, pin in netlist.sinks.get(net, []) if pin == "SCE" and owner in flops}
                  for net in copies}
        for net in reversed(list(copies)):
            if net in parents:
                served[parents[net]] |= served[net]
        for net, parity in copies.items():
            if parity:
                continue
            for domain in served[net]:
                found[domain]["scan_en"].append(net)
            if not served[net]:
                notes["scan_en copies that serve no flop"] += 1
    return flops, found, notes


def nearest_nets(nets, netlist, masters, centres, limit):
    """For every centre, the nearest net with room, and its distance to the net's nearest pin."""
    # Port nets are left to their port buffers.
    roomy = [net for net in sorted(nets) if len(netlist.sinks.get(net, [])) < limit
             and not any(owner == "PIN" for owner, pin in netlist.nets[net])]
    if not roomy:
        return roomy, []
    points = []
    owners = []
    for number, net in enumerate(roomy):
        for point in netlist.points(net, masters):
            points.append(point)
            owners.append(number)
    index, distance = nearest(centres, numpy.array(points))
    return roomy, [(roomy[owners[spot]], float(length)) for spot, length in zip(index, distance)]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout with spare cells")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--plan-report", help="report of the spare plan, for the clusters' regions")
    parser.add_argument("--reach-um", type=float, default=200.0, help="worst distance to a spare of each kind")
    parser.add_argument("--keepout-um", type=float, default=200.0,
                        help="side of the keep-out square at the die's south-west corner")
    parser.add_argument("--halo-um", type=float, default=10.0, help="halo around each macro")
    parser.add_argument("--fanout", type=int, default=FANOUT_LIMIT, help="sink pins a net may have")
    parser.add_argument("--map", required=True, help="spare map to write")
    parser.add_argument("--target", default="check-spares", help="make target, for the title line")
    parser.add_argument("--run", default="", help="layout run, for the title line")
    parser.add_argument("--used", help="list of the spares a metal-only change uses")
    args = parser.parse_args()

    start = time.monotonic()
    if os.path.exists(args.map):
        os.remove(args.map)
    faults = Faults()
    try:
        listed = read_used(args.used) if args.used else None
    except ListError as error:
        print(f"FAIL {error}")
        print("FAIL spares: the used spare list could not be read")
        return 1
    try:
        masters, _ = read_lefs(args.lef)
        pins = read_lef_pins(args.lef)
        layout = read_layout(args.def_path)
        planned = read_plan_report(args.plan_report) if args.plan_report else None
        unknown = sorted({component[0] for component in layout["components"].values()} - set(masters))
        if unknown:
            raise ParseError(f"masters in no LEF: {' '.join(unknown)}")
        netlist = Netlist(layout, pins)
        for fault in netlist.faults:
            faults.add("layout", fault)
        clusters, members, boxes = gather_clusters(layout, masters, planned, faults)
        used = None
        if listed is not None:
            used = check_used(listed, args.used, spare_usage(netlist, clusters), netlist, members, faults)
        tied, tie_nets, widest = check_ties(layout, netlist, clusters, members, faults, used or frozenset())
        zones, wires = check_keepouts(layout, masters, members, tie_nets, args, faults)
        reach, function, over = check_reach(layout, masters, members, args, faults, used)
        flops, found, notes = domain_nets(netlist, members, faults)

        names = sorted(clusters)
        centres = numpy.array([((boxes[name][0] + boxes[name][2]) / 2, (boxes[name][1] + boxes[name][3]) / 2)
                               for name in names]) if names else numpy.zeros((0, 2))
        columns = {}
        counts = {}
        for domain in DOMAINS:
            kinds = [("clock", None, found[domain]["clock"]), ("scan_en", None, found[domain]["scan_en"])]
            if not found[domain]["reset"]:
                kinds.append(("reset", None, []))
            for source, nets in sorted(found[domain]["reset"].items()):
                kinds.append(("reset", source, list(nets)))
            for kind, source, nets in kinds:
                what = f"{kind} net" + (f" of {source}" if source else "")
                roomy, nearby = nearest_nets(nets, netlist, masters, centres, args.fanout) if len(names) else ([], [])
                counts[(domain, kind, source)] = (len(nets), len(roomy))
                if not nets:
                    faults.add("nets", f"domain {domain} has no {what}")
                elif not roomy:
                    faults.add("nets", f"domain {domain} has no {what} with fewer than {args.fanout} sink pins "
                                       f"({len(nets)} at the limit)")
                columns[(domain, kind, source)] = nearby
    except ParseError as error:
        print(f"FAIL {error}")
        print("FAIL spares: the layout could not be read")
        return 1
    elapsed = time.monotonic() - start

    # spare map
    on = f" on {args.run}" if args.run else ""
    lines = [f"generated by make {args.target} (scripts/check_spares.py) from {args.def_path}{on}; not edited by hand",
             f"layout {args.def_path} (sha256 {digest(args.def_path)})"]
    if args.used:
        lines.append(f"used spares from {args.used} (sha256 {digest(args.used)})")
    if args.plan_report:
        lines.append(f"regions from {args.plan_report}")
    else:
        lines.append("regions by geometry: west or east of the macro column, or the channel between macro pairs")
    lines += ["", "Clusters", "",
              f"{'cluster':<10}{'region':<10}{'box x0, y0, x1, y1 (um)':<38}{'size (um)':<16}{'centre (um)':<20}"
              f"{'spares':>7}{'ties':>6}"]
    macros = [footprint(*component, masters) for component in layout["components"].values()
              if kind_of(component[0], masters) == "macro"]
    sizes = []
    for number, name in enumerate(names):
        box = boxes[name]
        if planned and name in planned:
            region = planned[name]["region"]
        else:
            region = region_of(*centres[number], macros) if macros else "-"
        spares = sum(1 for member in clusters[name] if not member.startswith("tie"))
        sizes.append((box[2] - box[0], box[3] - box[1], name))
        ties = len(clusters[name]) - spares
        lines.append(f"{name:<10}{region:<10}{um(box):<38}{box[2] - box[0]:6.1f} x {box[3] - box[1]:5.1f}   "
                     f"{centres[number][0]:8.1f} {centres[number][1]:8.1f}   {spares:>7}{ties:>6}")

    lines += ["", "Nets with room for a spare flop, nearest to each cluster's centre", "",
              f"A net has room with fewer than {args.fanout} sink pins and no port. Distance is from the centre to "
              f"the net's nearest pin.",
              "Clock leaves are ungated. Resets are the RESET_B nets of a domain's flops with their buffer copies,",
              "and for core_clk the copies of the gates that take core_reset and dp_reset with scan_mode, with the",
              "polarity in which each asserts. Scan enable copies are those of even inversion that serve the",
              "domain's flops.", ""]
    lines.append(f"{'cluster':<10}{'domain':<10}{'clock leaf':<30}{'um':>7}  {'reset of':<12}{'reset net':<22}"
                 f"{'pol':<6}{'um':>7}  {'scan_en copy':<22}{'um':>7}")

    def cell(nearby, number, width):
        if not nearby:
            return f"{'none':<{width}}{'-':>7}"
        net, length = nearby[number]
        return f"{net:<{width}}{length:7.1f}"

    for number, name in enumerate(names):
        for domain in DOMAINS:
            sources = [key for key in columns if key[0] == domain and key[1] == "reset"]
            for row, key in enumerate(sources):
                nearby = columns[key]
                polarity = found[domain]["reset"][key[2]][nearby[number][0]] if nearby else "-"
                head = f"{name if domain == DOMAINS[0] and row == 0 else '':<10}{domain if row == 0 else '':<10}"
                clock = cell(columns[(domain, "clock", None)], number, 30) if row == 0 else " " * 37
                scan = cell(columns[(domain, "scan_en", None)], number, 22) if row == 0 else ""
                lines.append(f"{head}{clock}  {key[2] or '-':<12}{cell(nearby, number, 22)[:-7]}{polarity:<6}"
                             f"{cell(nearby, number, 22)[-7:]}  {scan}".rstrip())

    lines += ["", "Worst distance over the clusters to the nearest net with room", "",
              f"{'domain':<10}{'kind':<9}{'of':<14}{'nets':>6}{'room':>6}{'worst um':>10}  cluster"]
    summary = []
    for key, nearby in columns.items():
        domain, kind, source = key
        total, roomy = counts[key]
        if nearby:
            worst = max(range(len(nearby)), key=lambda number: nearby[number][1])
            summary.append((domain, kind, source, nearby[worst][1], names[worst]))
            lines.append(f"{domain:<10}{kind:<9}{source or '-':<14}{total:>6}{roomy:>6}{nearby[worst][1]:10.1f}  "
                         f"{names[worst]}")
        else:
            lines.append(f"{domain:<10}{kind:<9}{source or '-':<14}{total:>6}{roomy:>6}{'-':>10}")
    if notes:
        lines += ["", "Left out: " + ", ".join(f"{text} {count}" for text, count in sorted(notes.items()))]

    free = "free " if listed is not None else ""
    lines += ["", f"Reach from the {function} cells of the function to the nearest {free}spare of each kind", "",
              f"{'kind':<8}{'spares':>7}{'worst um':>10}  {'cell':<48}spare"]
    for kind, count, distance, cell_name, spare in reach:
        if distance is None:
            lines.append(f"{kind:<8}{count:>7}{'-':>10}")
        else:
            lines.append(f"{kind:<8}{count:>7}{distance:10.1f}  {cell_name:<48}{spare}")
    over_lines = [f"REACH OVER kind {kind} " + (f"{distance:.1f} um" if distance is not None else "with no free spare")
                  + f" (limit {args.reach_um:g} um)" for kind, distance in over]
    if over_lines:
        lines += [""] + over_lines

    # used spares
    if listed is not None:
        lines += ["", "Used spares, left out of the tie and output rules and of the reach", "",
                  f"{'spare':<20}{'cell':<20}use"]
        for name, (cell, use, line) in listed.items():
            lines.append(f"{name:<20}{cell:<20}{use}")

    with open(args.map, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # verdicts
    out = [f"spares of {args.def_path}: {len(names)} clusters, {len(members)} spares and ties, "
           f"{function} cells of the function, read and checked in {elapsed:.1f} s"]
    if sizes:
        widest_box = max(sizes)
        tallest = max(sizes, key=lambda size: size[1])
        out.append(f"cluster boxes up to {widest_box[0]:.1f} um wide ({widest_box[2]}) and {tallest[1]:.1f} um "
                   f"tall ({tallest[2]})")
    for kind, count, distance, cell_name, spare in reach:
        if distance is not None:
            out.append(f"  reach {kind:<6} {distance:6.1f} um, {f'{count} free, ' if listed is not None else ''}"
                       f"{cell_name} to {spare}")
    if listed is not None:
        out.append(f"used spares: {len(listed)} listed in {args.used}")
        for name, (cell, use, line) in listed.items():
            out.append(f"  used {name:<16} {cell:<18} {use}")
    out += over_lines
    for domain, kind, source, distance, cluster in summary:
        out.append(f"  {domain:<9}{kind:<8}{source or '':<12}worst {distance:6.1f} um, at {cluster}")
    out.append(f"map in {args.map}")
    checks = [
        ("layout", "every net has one driver and every pin one net"),
        ("clusters", f"{len(names)} clusters of {len(CLUSTER)} spares and {TIE_LOW_COUNT + 1} ties"
                     + (", as planned" if planned else ", numbered without a gap")),
        ("ties", f"{tied} {free}spare inputs on {len(tie_nets)} low ties of their own clusters, at most {widest} "
                 f"sink pins a net"),
        ("outputs", f"no {free}spare output, tie-high output or {free}diode pin is on a net"),
        ("keep-out", f"no spare or tie in the keep-out, a macro halo, a placement blockage or a region "
                     f"({zones} zones), and none of the {wires} tie net wires and vias in a routing blockage"),
        ("reach", f"every cell of the function within {args.reach_um:g} um of a spare of each kind" if listed is None
         else f"free spares of every kind measured from every cell of the function, {len(over)} "
              f"kind{'s' if len(over) != 1 else ''} over {args.reach_um:g} um reported"),
        ("nets", f"every domain has a clock leaf, a reset and a scan enable copy with fewer than {args.fanout} "
                 f"sink pins"),
    ]
    if listed is not None:
        checks.append(("used", f"{len(listed)} listed spares are used, and every used spare is listed"))
    for rule, text in checks:
        out += faults.lines(rule) if faults.rules.get(rule) else [f"PASS {rule}: {text}"]
    total = faults.total()
    verdict = (f"FAIL spares: {total} fault{'s' if total != 1 else ''}" if total else
               f"PASS spares: {len(checks)} rules hold")
    if listed is not None:
        verdict += f", {len(over)} kind{'s' if len(over) != 1 else ''} of spare over the {args.reach_um:g} um reach"
    out.append(verdict)
    print("\n".join(out))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
