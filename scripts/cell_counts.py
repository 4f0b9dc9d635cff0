#!/usr/bin/env python3
"""Cells of pwlc by unit after synthesis and by kind in the routed layout, and where the updater sits."""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

from check_utilization import ParseError, core_box, kind_of, read_lefs
from used_spares import ListError, read_used

UNIT_GROUPS = [
    ("lanes", r"u_lane[0-3]"),
    ("align", r"u_align"),
    ("indexers", r"u_index[0-3]"),
    ("banks", r"u_bank[0-3]"),
    ("interpolators", r"u_interp[0-3]"),
    ("updater", r"u_updater"),
    ("ring", r"u_ring"),
    ("resets", r"u_reset"),
]
TOP = "top"
GLUE = "top-level glue"
MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
UNNAMED = re.compile(r"_\d+_$")

FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_[ls]lgcp")
BUFFER = re.compile(r"sg13g2_buf_")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
DRIVER = r"sg13g2_(buf|inv|dlygate\w*)_\d+"
CLOCK_PORT = re.compile(r"(core_clk|fclk[0-3]|ring_clk)$")

# Each kind is told by the name that the step which made it gives, and the
# master must be one that step uses. Ties carry the name of the cell they
# serve with a count after it, and taps are told by their class, since the
# kit has none to name.
LAYOUT_KINDS = [
    ("synthesis", "kept from synthesis", "names in the netlist", None, None),
    ("rebuffer", "rebuffering in timing-driven global placement", "rebufferN",
     r"rebuffer\d+", DRIVER),
    ("rebuilt", "logic rebuilt by setup repair", "remapN",
     r"remap\d+", r"sg13g2_(?!tie|fill|decap|antenna)\w+"),
    ("rules", "slew, capacitance and fanout repair", "load_slewN max_capN fanoutN",
     r"(load_slew|max_cap|fanout)\d+", DRIVER),
    ("wire", "long wire repair", "wireN", r"wire\d+", DRIVER),
    ("hold", "hold buffers", "holdN", r"hold\d+", DRIVER),
    ("clock", "clock tree buffers", "clkbuf_* laneN_capture_* CLOCK_pin_buffer CLOCK_pin_split u_bankN_SIDE_read_lead*",
     r"clkbuf_\w+|lane[0-3]_capture_(root|leaf[01])|(core_clk|fclk[0-3]|ring_clk)_pin_(buffer|split)\d*"
     r"|u_bank[0-3]_(even|odd)_read_lead\d+_\d+", DRIVER),
    ("ports", "port buffers", "inputN outputN", r"(input|output)\d+", DRIVER),
    ("scan_ports", "scan port buffers", "scan_in_buffer_N scan_out_buffer_N", r"scan_(in|out)_buffer_\d+", DRIVER),
    ("antenna", "antenna diodes", "ANTENNA_N", r"ANTENNA_\d+", r"sg13g2_antenna\w*"),
    ("ties", "tie cells", "CELL_N", None, r"sg13g2_tie(hi|lo)"),
    ("fill", "fill and decap cells", "FILLER_ROW_SITE", r"FILLER_\d+_\d+", r"sg13g2_(fill|decap)_\d+"),
    ("taps", "tap cells", "class CORE WELLTAP", None, None),
]
NOT_PLACED = ("ties", "spare_ties", "fill", "taps")
TIE_NAME = re.compile(r"(.+)_\d+$")
ECO_CELL = r"sg13g2_(?!tie|fill|decap|antenna)\w+"
ECO_FILL = ("fill", "fill and decap cells", "FILLER_ROW_SITE ECO_FILLER_ROW_SITE", r"(ECO_)?FILLER_\d+_\d+",
            r"sg13g2_(fill|decap)_\d+")
SPARE_CELL = r"sg13g2_(?!tie|fill|decap)\w+"
SPARE_FILL = ("fill", "fill and decap cells", "[ECO_|SPARE_]FILLER_ROW_SITE",
              r"((ECO|SPARE)_)?FILLER_\d+_\d+", r"sg13g2_(fill|decap)_\d+")


def kind_table(eco_flops, eco_names, spare_names=None, spare_ties=None, used_spares=None):
    """The layout kinds, with the ECO's two among the placed ones when an ECO is counted. The ECO fills the
    sites it freed under a prefix of its own. Spare cells are placed cells of a kind of their own, and their
    ties follow the other ties; the spare ECO refills under a prefix of its own too."""
    table = LAYOUT_KINDS
    if eco_flops is not None:
        flops = "|".join(re.escape(name) for name in sorted(eco_flops)) or r"(?!)"
        added = [
            ("eco_flops", "flip-flops added by the ECO", "registers of the patched synthesis", flops, r"sg13g2_s?df\w+"),
            ("eco_cells", "gates and buffers added by the ECO", eco_names, eco_names, ECO_CELL),
        ]
        table = [ECO_FILL if kind[0] == "fill" else kind for kind in table]
        split = [key for key, *_ in table].index("ties")
        table = table[:split] + added + table[split:]
    if spare_names:
        table = [SPARE_FILL if kind[0] == "fill" else kind for kind in table]
        split = [key for key, *_ in table].index("ties")
        spares = [("spares", "spare cells", "spare_NN_KINDn", spare_names, SPARE_CELL)]
        if used_spares:
            used = "|".join(re.escape(name) for name in sorted(used_spares))
            spares = [("used_spares", "spare cells used by a metal-only change", "the list of used spares", used,
                       SPARE_CELL),
                      ("spares", "spare cells still free", "spare_NN_KINDn", f"(?!(?:{used})$)(?:{spare_names})",
                       SPARE_CELL)]
        table = (table[:split] + spares
                 + table[split:split + 1]
                 + [("spare_ties", "ties of the spare cells", "spare_NN_tieN", spare_ties, r"sg13g2_tie(hi|lo)")]
                 + table[split + 1:])
    return table


def unit_of(name):
    head = name.split(".", 1)[0]
    # named cells of the top module itself, such as the delay line slots
    if head == name:
        return TOP
    for _, pattern in UNIT_GROUPS:
        if re.fullmatch(pattern, head):
            return head
    return None


def group_of(unit):
    if unit == TOP:
        return GLUE
    for group, pattern in UNIT_GROUPS:
        if re.fullmatch(pattern, unit):
            return group
    raise ParseError(f"unit {unit} is in no group")


def unit_order():
    order = []
    for _, pattern in UNIT_GROUPS:
        if "[0-3]" in pattern:
            order.extend(pattern.replace("[0-3]", str(index)) for index in range(4))
        else:
            order.append(pattern)
    return order + [TOP]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


# pin directions from the LEFs

def read_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro, pin = words[1], None
                elif words[0] == "PIN" and len(words) == 2 and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    direction = words[1].rstrip(";")
                    directions[macro][pin] = direction
                    bus = pin.split("[", 1)[0]
                    if bus != pin and directions[macro].setdefault(bus, direction) != direction:
                        raise ParseError(f"{path}: bus {bus} of {macro} has pins of both directions")
                elif words[0] == "END" and len(words) == 2 and words[1] in (pin, macro):
                    if words[1] == macro:
                        macro = None
                    pin = None
    if not directions:
        raise ParseError("no pin directions in the LEFs")
    return directions


# synthesized netlist

NET_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)")


def split_nets(expression, vectors, where):
    text = expression.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ParseError(f"{where}: unparsed connection {text[:80]}")
        text = text[1:-1]
    nets = []
    rest = NET_TOKEN.sub(lambda match: nets.append(match.group(1) or match.group(2)) or " ", text)
    if rest.replace(",", " ").strip():
        raise ParseError(f"{where}: unparsed connection {expression.strip()[:80]}")
    for net in nets:
        if net in vectors:
            raise ParseError(f"{where}: whole vector {net} on one pin")
    return nets


def read_netlist(path, directions):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise ParseError(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = re.search(r"^\s*module\b.*?\);(.*)^\s*endmodule\b", text, re.M | re.S)
    if not body:
        raise ParseError(f"{path}: no module body")
    body = body.group(1)

    # Instances are also counted line by line, apart from the parser, for the
    # totals to be checked against.
    counted = sum(1 for line in body.splitlines() if line.split()[:1] and line.split()[0] in directions)

    declaration = re.compile(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][\w$]*)$")
    statement_form = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$")
    pin_form = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    vectors = set()
    inputs = set()
    outputs = set()
    instances = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = declaration.match(statement)
        if match:
            kind, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                bits = [name]
            else:
                vectors.add(name)
                step = 1 if int(high) >= int(low) else -1
                bits = [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]
            if kind == "input":
                inputs.update(bits)
            elif kind == "output":
                outputs.update(bits)
            elif kind == "inout":
                raise ParseError(f"{path}: inout port {name}")
            continue
        match = statement_form.match(statement)
        if not match:
            raise ParseError(f"{path}: unparsed statement {statement[:100]}")
        master, name, pins = match.groups()
        name = name.lstrip("\\")
        if master not in directions:
            raise ParseError(f"{path}: {name} is a {master}, which no LEF holds")
        if name in instances:
            raise ParseError(f"{path}: instance {name} twice")
        if pin_form.sub("", pins).replace(",", " ").strip():
            raise ParseError(f"{path}: unparsed pins of {name}")
        cell = {"master": master, "in": [], "out": []}
        for pin, expression in pin_form.findall(pins):
            direction = directions[master].get(pin)
            if direction not in ("INPUT", "OUTPUT"):
                raise ParseError(f"{path}: {name} pin {pin} is not an input or output of {master}")
            cell["in" if direction == "INPUT" else "out"].extend(split_nets(expression, vectors, name))
        instances[name] = cell
    return {"instances": instances, "inputs": inputs, "outputs": outputs, "counted": counted}


def classify(master):
    if master == MACRO:
        return "macro"
    if FLOP.match(master):
        return "flops"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if BUFFER.match(master):
        return "buffers"
    if TIE.match(master):
        return "ties"
    return "logic"


def assign_units(netlist, gate_names=None):
    """Inferred clock gates named by gate_names take their unit from the flops they drive, as unnamed cells do."""
    instances = netlist["instances"]

    def unnamed(name):
        return UNNAMED.match(name) or (gate_names is not None and gate_names.fullmatch(name))

    driver = {}
    for name, cell in instances.items():
        for net in cell["out"]:
            if net in driver or net in netlist["inputs"]:
                raise ParseError(f"net {net} has more than one driver")
            driver[net] = name

    unit = {}
    homeless = []
    for name in instances:
        if unnamed(name):
            continue
        owner = unit_of(name)
        if owner is None:
            homeless.append(name)
        else:
            unit[name] = owner

    # breadth first from every named cell and output port, back through unnamed logic
    def unnamed_driver(net):
        source = driver.get(net)
        return source if source is not None and unnamed(source) else None

    frontier = defaultdict(set)
    for name, owner in unit.items():
        for net in instances[name]["in"]:
            source = unnamed_driver(net)
            if source:
                frontier[source].add(owner)
    for net in netlist["outputs"]:
        source = unnamed_driver(net)
        if source:
            frontier[source].add(TOP)

    nearest = {}
    depth = {}
    level = 1
    while frontier:
        fresh = [name for name in frontier if name not in nearest]
        for name in fresh:
            nearest[name] = frontier[name]
            depth[name] = level
        frontier = defaultdict(set)
        for name in fresh:
            for net in instances[name]["in"]:
                source = unnamed_driver(net)
                if source and source not in nearest:
                    frontier[source] |= nearest[name]
        level += 1
    homeless += sorted(name for name in instances if unnamed(name) and name not in nearest)

    rank = {name: index for index, name in enumerate(unit_order())}
    group_rank = {group: index for index, (group, _) in enumerate(UNIT_GROUPS + [(GLUE, None)])}
    shared = Counter()
    for name, owners in nearest.items():
        unit[name] = min(owners, key=rank.__getitem__)
        if len(owners) > 1:
            groups = sorted({group_of(owner) for owner in owners}, key=group_rank.__getitem__)
            shared[", ".join(groups) if len(groups) > 1 else f"{groups[0]}, between instances"] += 1

    # units reached at any depth, loads before their drivers
    reach = {name: set() for name in nearest}
    pending = Counter()
    for name, cell in instances.items():
        for net in cell["in"]:
            source = driver.get(net)
            if source in nearest:
                if name in nearest:
                    pending[source] += 1
                elif name in unit:
                    reach[source].add(unit[name])
    for net in netlist["outputs"]:
        if driver.get(net) in nearest:
            reach[driver[net]].add(TOP)
    ready = [name for name in nearest if not pending[name]]
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        for net in instances[name]["in"]:
            source = driver.get(net)
            if source in nearest:
                reach[source] |= reach[name]
                pending[source] -= 1
                if not pending[source]:
                    ready.append(source)
    if done != len(nearest):
        raise ParseError(f"{len(nearest) - done} cells sit on combinational loops")

    return {
        "unit": unit,
        "homeless": homeless,
        "ruled": len(nearest),
        "shared": shared,
        "spread": sum(1 for name in nearest if len(reach[name]) > 1),
        "deepest": max(depth.values(), default=0),
    }


# routed layout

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

    rows = []
    for line in re.findall(r"^\s*ROW\s.*$", text, re.M):
        match = re.match(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line)
        if not match:
            raise ParseError(f"{path}: unparsed row {line.strip()}")
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"site": site, "x": int(x) / dbu, "y": int(y) / dbu, "count_x": int(count_x),
                     "count_y": int(count_y), "step_x": int(step_x or 0) / dbu, "step_y": int(step_y or 0) / dbu})
    if not rows:
        raise ParseError(f"{path}: no ROW statements")

    def section(name):
        found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
        if not found:
            raise ParseError(f"{path}: no {name} section")
        return int(found.group(1)), found.group(2)

    declared, body = section("COMPONENTS")
    components = {}
    place = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)((?: \+ .*)?)$", statement)
        if not match:
            raise ParseError(f"{path}: unparsed component {statement[:100]}")
        name, master, options = match.groups()
        name = name.replace("\\", "")
        if name in components:
            raise ParseError(f"{path}: component {name} twice")
        located = place.search(options)
        components[name] = {
            "master": master,
            "status": located.group(1) if located else "UNPLACED",
            "x": int(located.group(2)) / dbu if located else None,
            "y": int(located.group(3)) / dbu if located else None,
            "orient": located.group(4) if located else None,
        }
    if len(components) != declared:
        raise ParseError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")

    declared, body = section("NETS")
    connections = {}
    pins = {}
    for statement in body.split(";"):
        head = statement.split("+", 1)[0].split()
        if not head:
            continue
        if head[0] != "-" or len(head) < 2:
            raise ParseError(f"{path}: unparsed net {' '.join(head)[:100]}")
        net = head[1].replace("\\", "")
        members = [(owner.replace("\\", ""), pin.replace("\\", ""))
                   for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(head[2:]))]
        connections[net] = members
        for member in members:
            pins[member] = net
    if len(connections) != declared:
        raise ParseError(f"{path}: NETS declares {declared} and holds {len(connections)}")
    return {"components": components, "connections": connections, "pins": pins, "rows": rows}


def layout_kinds(layout, netlist_names, masters, table):
    patterns = [(key, re.compile(name) if name else None, re.compile(master) if master else None)
                for key, _, _, name, master in table]
    components = layout["components"]
    kinds = {}
    faults = []
    for name, component in components.items():
        master = component["master"]
        found = []
        if name in netlist_names:
            found.append("synthesis")
        for key, name_pattern, master_pattern in patterns:
            if name_pattern is not None and name_pattern.fullmatch(name):
                found.append(key)
                if not master_pattern.fullmatch(master):
                    faults.append(f"instance {name} is named as {key} but is a {master}")
        tie = TIE_NAME.fullmatch(name)
        if tie and TIE.match(master) and (tie.group(1) in netlist_names or tie.group(1) in components):
            found.append("ties")
        if master in masters and kind_of(master, masters) == "tap":
            found.append("taps")
        if len(found) != 1:
            what = "matches no kind" if not found else f"matches {' and '.join(found)}"
            faults.append(f"instance {name} ({master}) {what}")
            continue
        kinds[name] = found[0]
    return kinds, faults


def clock_of(name, layout, directions, faults):
    components = layout["components"]
    current, pin = name, "A"
    for _ in range(64):
        net = layout["pins"].get((current, pin))
        if net is None:
            faults.append(f"clock buffer {name}: {current} pin {pin} is on no net")
            return None
        sources = [(owner, owner_pin) for owner, owner_pin in layout["connections"][net]
                   if owner == "PIN" or directions.get(components[owner]["master"], {}).get(owner_pin) == "OUTPUT"]
        if len(sources) != 1:
            faults.append(f"clock buffer {name}: net {net} has {len(sources)} drivers")
            return None
        owner, owner_pin = sources[0]
        if owner == "PIN":
            return owner_pin
        master = components[owner]["master"]
        if CLOCK_GATE.match(master):
            current, pin = owner, "CLK"
        elif re.fullmatch(DRIVER, master):
            current, pin = owner, "A"
        else:
            faults.append(f"clock buffer {name}: traced to {owner} ({master}), which is no clock cell")
            return None
    faults.append(f"clock buffer {name}: no clock port within 64 cells")
    return None


# places

def footprint(component, masters):
    size = masters[component["master"]]
    width, height = size["width"], size["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def spot(boxes, west_edge):
    if not boxes:
        return None
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]
    west = sum(1 for x, _ in centres if x < west_edge)
    return {
        "count": len(boxes),
        "box": (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes)),
        "centroid": (sum(x for x, _ in centres) / len(centres), sum(y for _, y in centres) / len(centres)),
        "west": 100.0 * west / len(boxes),
    }


def spot_line(label, found):
    if found is None:
        return f"  {label:<38} none"
    x0, y0, x1, y1 = found["box"]
    cx, cy = found["centroid"]
    count = f"{found['count']:>6}" if found["count"] else f"{'':>6}"
    west = f"{found['west']:5.0f}%" if found["west"] is not None else ""
    return (f"  {label:<38}{count}  ({x0:6.1f} {y0:6.1f}) ({x1:6.1f} {y1:6.1f})"
            f"  {x1 - x0:6.1f} x {y1 - y0:6.1f}  ({cx:6.1f} {cy:6.1f}){west:>8}").rstrip()


def area_spot(box):
    return {"count": 0, "box": box, "centroid": ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2), "west": None}


def table(header, rows, widths):
    """Columns of negative width are aligned left."""
    lines = []
    for row in [header] + rows:
        cells = [f"{cell:<{-width}}" if width < 0 else f"{cell:>{width}}" for cell, width in zip(row, widths)]
        lines.append(("  " + "".join(cells)).rstrip())
    return lines


# report

def unit_section(netlist, units, faults, gate_pattern=None):
    instances = netlist["instances"]
    order = unit_order()
    columns = ["flops", "clock gates", "logic", "buffers", "ties"]
    by_unit = {name: Counter() for name in order}
    macros = 0
    for name, cell in instances.items():
        kind = classify(cell["master"])
        if kind == "macro":
            macros += 1
        elif name in units["unit"]:
            by_unit[units["unit"][name]][kind] += 1

    lines = ["Synthesized cells by unit", ""]
    lines.append("Registers and instantiated cells keep their RTL path. Every unnamed cell goes to the unit")
    lines.append("of the nearest named cell (register, clock gate or SRAM) or output port in its fan-out,")
    lines.append("nearest in cells of logic depth. Where units tie at that depth, the first in this order")
    lines.append("takes the cell:")
    for start in range(0, len(order), 9):
        lines.append("  " + " ".join(order[start:start + 9]))
    lines.append("Output ports stand for top-level glue. Inverters count as logic, SRAMs apart.")
    if gate_pattern:
        lines.append(f"Clock gates that synthesis infers ({gate_pattern}) count as unnamed cells, so each goes to")
        lines.append("the unit of the flops it drives.")
    lines.append("")

    rows = []
    group_totals = defaultdict(Counter)
    members = Counter()
    for name in order:
        counts = by_unit[name]
        group = group_of(name)
        group_totals[group].update(counts)
        members[group] += 1
        if name != TOP or sum(counts.values()):
            rows.append([name] + [str(counts[column]) for column in columns] + [str(sum(counts.values()))])
    lines += table(["unit"] + columns + ["total"], rows, [-14, 8, 13, 8, 9, 6, 8])
    lines.append("")

    rows = []
    standard = 0
    for group in [group for group, _ in UNIT_GROUPS] + [GLUE]:
        counts = group_totals[group]
        total = sum(counts.values())
        if group == GLUE and not total:
            continue
        standard += total
        label = group if members[group] == 1 else f"{group} ({members[group]})"
        rows.append([label] + [str(counts[column]) for column in columns] + [str(total)])
    rows.append(["standard cells"] + [str(sum(counts[column] for counts in group_totals.values()))
                                      for column in columns] + [str(standard)])
    rows.append(["SRAM macros"] + [""] * len(columns) + [str(macros)])
    rows.append(["cells in all"] + [""] * len(columns) + [str(standard + macros)])
    lines += table(["group"] + columns + ["total"], rows, [-20, 8, 13, 8, 9, 6, 8])
    lines.append("")
    lines.append(f"  unnamed cells given by the rule            {units['ruled']:>6}, at most {units['deepest']} cells "
                 f"of logic from their unit")
    lines.append(f"  tied at the nearest depth, given by order  {sum(units['shared'].values()):>6}")
    for groups, count in sorted(units["shared"].items(), key=lambda item: (-item[1], item[0])):
        lines.append(f"    {count:>4}  {groups}")
    lines.append(f"  fan-out reaching several units, any depth  {units['spread']:>6}")

    total = standard + macros
    if units["homeless"] or total != len(instances) or total != netlist["counted"]:
        faults.append(f"unit totals {standard} + {macros} SRAMs do not add up to the netlist's {netlist['counted']} "
                      f"cells: {len(units['homeless'])} in no unit" +
                      (f", first {units['homeless'][0]}" if units["homeless"] else ""))
    return lines, standard + macros, macros


def growth_section(netlist, layout, masters, directions, args, faults, eco_flops):
    instances = netlist["instances"]
    components = layout["components"]
    used = None
    if args.used_list:
        used = [name for name, (master, _, _) in args.used_list.items() if not master.startswith("sg13g2_tie")]
    table_kinds = kind_table(eco_flops, args.eco_names, args.spare_names, args.spare_ties, used)
    kinds, kind_faults = layout_kinds(layout, set(instances), masters, table_kinds)
    faults += kind_faults

    # Clock gates kept from synthesis, inferred or instantiated, are a kind of their own.
    gates = set()
    if args.gate_names:
        gates = {name for name, kind in kinds.items()
                 if kind == "synthesis" and CLOCK_GATE.match(instances[name]["master"])}
        for name in gates:
            kinds[name] = "clock_gates"
        inferred = sorted(name for name in instances if args.gate_names.fullmatch(name))
        if not inferred:
            faults.append(f"no clock gate of the netlist named {args.clock_gates}")
        faults += [f"clock gate {name} of the netlist is not in the layout" for name in inferred if name not in gates]
    faults += [f"master {master} is in no LEF"
               for master in sorted({component["master"] for component in components.values()} - set(masters))]

    clocks = Counter()
    for name, kind in kinds.items():
        if kind != "clock":
            continue
        port = clock_of(name, layout, directions, faults)
        if port is None:
            continue
        named = CLOCK_PORT.search(name)
        if named and named.group(1) != port:
            faults.append(f"clock buffer {name} is named for {named.group(1)} and traces to {port}")
        clocks["fclk0 to fclk3" if port.startswith("fclk") else port] += 1
    counts = Counter(kinds.values())
    if sum(clocks.values()) != counts["clock"]:
        faults.append(f"{counts['clock'] - sum(clocks.values())} clock buffers traced to no clock port")

    kept = [name for name, kind in kinds.items() if kind == "synthesis"]
    kept_macros = sum(1 for name in kept if components[name]["master"] == MACRO)
    removed = Counter(classify(instances[name]["master"]) for name in set(instances) - set(kept) - gates)
    if removed["macro"]:
        faults.append(f"{removed['macro']} SRAM macros of the netlist are not in the layout")
    same = twins = resized = 0
    for name in kept:
        before, after = instances[name]["master"], components[name]["master"]
        if before == after:
            same += before != MACRO
        elif after == before.replace("sg13g2_df", "sg13g2_sdf", 1):
            twins += 1
        else:
            resized += 1

    synthesized = sum(1 for cell in instances.values() if cell["master"] != MACRO)
    removed_logic = sum(removed.values()) - removed["buffers"] - removed["ties"] - removed["macro"]
    rows = [
        ["synthesized standard cells", "", "", str(synthesized)],
        ["synthesis buffers removed before placement", "", "", f"-{removed['buffers']}"],
        ["synthesis ties, replaced by the tie cells below", "", "", f"-{removed['ties']}"],
        ["logic removed by placement and setup repair", "", "", f"-{removed_logic}"],
        ["kept from synthesis", "names in the netlist", "", str(len(kept) - kept_macros)],
        ["  same master", "", str(same), ""],
        ["  scan twin of the same size", "", str(twins), ""],
        ["  resized", "", str(resized), ""],
    ]
    if args.gate_names:
        inferred = sum(1 for name in gates if args.gate_names.fullmatch(name))
        rows += [
            ["clock gates kept from synthesis", "clock gate cells of the netlist", "", str(len(gates))],
            [f"  inferred by synthesis, {args.clock_gates}", "", str(inferred), ""],
            ["  instantiated in the RTL", "", str(len(gates) - inferred), ""],
        ]
    for key, label, named, _, _ in table_kinds[1:]:
        # Long wire repair is shown only where a layout has it, so the others read as before.
        if key in NOT_PLACED or (key == "wire" and not counts[key]):
            continue
        rows.append([label, named, "", f"+{counts[key]}"])
        if key == "clock":
            rows += [[f"  {clock}", "", str(clocks[clock]), ""] for clock in ("core_clk", "fclk0 to fclk3", "ring_clk")]
    placed = (len(kept) - kept_macros) + len(gates) + sum(counts[key] for key, *_ in table_kinds[1:] if key not in NOT_PLACED)
    rows.append(["placed without ties and fill", "", "", str(placed)])
    for key, label, named, _, _ in table_kinds:
        if key in NOT_PLACED:
            rows.append([label, named, "", str(counts[key])])
    rows.append(["SRAM macros", "", "", str(kept_macros)])
    rows.append(["components in the layout", "", "", str(len(components))])

    lines = ["Growth from synthesis to the routed layout, by kind", ""]
    lines.append("Each layout cell is told by the name that the step which made it gives. Every component")
    lines.append("must fall in exactly one kind.")
    lines.append("")
    lines += table(["kind", "named", "", "cells"], rows, [-64, -44, 7, 8])
    if sum(counts.values()) != len(components):
        faults.append(f"components in no kind: {len(components) - sum(counts.values())}")
    for name in sorted(eco_flops or []):
        if name not in components:
            faults.append(f"flip-flop {name} of the patched synthesis is not in the layout")
    if args.used_list:
        faults += [f"used spare {name} is not in the layout" for name in sorted(args.used_list) if name not in components]
    if args.spare_names:
        faults += [f"no {label} named {pattern}" for key, label, pattern in
                   (("spares", "spare cells", args.spare_names), ("spare_ties", "spare ties", args.spare_ties))
                   if not counts[key]]

    # the count of make check-utilization, with the same rule for what a cell is
    by_class = Counter(kind_of(component["master"], masters) for component in components.values()
                       if component["master"] in masters and component["status"] != "UNPLACED")
    lines.append("")
    lines.append(f"  placed without ties, fill and taps, as make check-utilization counts them  {by_class['cell']:>7}")
    lines.append(f"  ties, fill and taps, by master                                             "
                 f"{by_class['tie']:>7} {by_class['fill']:>7} {by_class['tap']:>3}")
    if by_class["cell"] != placed:
        faults.append(f"placed cells by kind ({placed}) differ from make check-utilization's count ({by_class['cell']})")
    for key, kind in (("ties", "tie"), ("fill", "fill"), ("taps", "tap")):
        named = counts[key] + (counts["spare_ties"] if key == "ties" else 0)
        if named != by_class[kind]:
            faults.append(f"{key}: {named} by name, {by_class[kind]} by master")
    if args.expect_placed is not None:
        if by_class["cell"] == args.expect_placed:
            lines.append(f"  matches the {args.expect_placed} that the documents state")
        else:
            faults.append(f"placed without ties and fill is {by_class['cell']}, the documents state {args.expect_placed}")
    return lines, kept


def place_section(netlist, units, layout, masters, sites, kept, faults):
    instances = netlist["instances"]
    components = layout["components"]
    column_cells = [name for name in kept if components[name]["master"] == MACRO]
    if not column_cells:
        faults.append("no SRAM macros to measure the column by")
        return []
    column = spot([footprint(components[name], masters) for name in column_cells], 0.0)
    west_edge = column["box"][0]
    column["west"] = None

    cells = defaultdict(list)
    registers = defaultdict(list)
    for name in kept:
        if name not in units["unit"] or components[name]["master"] == MACRO:
            continue
        box = footprint(components[name], masters)
        cells[units["unit"][name]].append(box)
        if classify(instances[name]["master"]) == "flops":
            registers[units["unit"][name]].append(box)

    core = core_box(layout["rows"], sites)
    west = (core[0], core[1], west_edge, core[3])
    lines = ["Where the updater sits", ""]
    lines.append("In um: box from lower left to upper right, its size, the centroid of the cell centres, and")
    lines.append("the share of cells whose centre lies west of the SRAM column.")
    lines.append("")
    lines.append(spot_line("updater registers", spot(registers["u_updater"], west_edge)))
    lines.append(spot_line("updater, every cell given to it", spot(cells["u_updater"], west_edge)))
    lines.append(spot_line("indexer registers, all four",
                           spot([box for index in range(4) for box in registers[f"u_index{index}"]], west_edge)))
    for index in range(4):
        lines.append(spot_line(f"  u_index{index}", spot(registers[f"u_index{index}"], west_edge)))
    lines.append(spot_line("SRAM column, 8 macros", column))
    lines.append(spot_line("west part, core edge to the column", area_spot(west)))
    lines.append(spot_line("core", area_spot(core)))
    lines.append("")
    middle = (core[1] + core[3]) / 2
    found = spot(registers["u_updater"], west_edge)
    if found:
        lines.append(f"  updater registers' centroid: {west_edge - found['centroid'][0]:.1f} um west of the column, "
                     f"{found['centroid'][1] - middle:+.1f} um from the core's mid height")
    else:
        faults.append("no updater registers in the layout")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--expect-placed", type=int, help="placed cells without ties and fill, as the documents state")
    parser.add_argument("--run", default="", help="layout run and commit, for the title line")
    parser.add_argument("--target", default="cell-counts", help="make target, for the title line")
    parser.add_argument("--eco-netlist", help="patched synthesis of an ECO layout; its flip-flops that the "
                        "synthesized netlist lacks are counted as the ECO's")
    parser.add_argument("--eco-names", help="name pattern of the ECO's gates and buffers, with --eco-netlist")
    parser.add_argument("--spare-names", help="name pattern of spare cells, counted as placed cells of their own kind")
    parser.add_argument("--spare-ties", help="name pattern of the spare cells' ties, with --spare-names")
    parser.add_argument("--used-spares", help="list of the spares that a metal-only change uses, with --spare-names")
    parser.add_argument("--clock-gates", metavar="PATTERN",
                        help="name pattern of the clock gates that synthesis infers; each goes to the unit of the "
                             "flops it drives, and the clock gates kept from synthesis are a layout kind of their own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if bool(args.eco_netlist) != bool(args.eco_names):
        parser.error("--eco-netlist and --eco-names go together")
    if bool(args.spare_names) != bool(args.spare_ties):
        parser.error("--spare-names and --spare-ties go together")
    for pattern in (args.spare_names, args.spare_ties, args.clock_gates):
        try:
            re.compile(pattern or "")
        except re.error as error:
            parser.error(f"name pattern {pattern}: {error}")
    args.gate_names = re.compile(args.clock_gates) if args.clock_gates else None
    if os.path.exists(args.out):
        os.remove(args.out)
    faults = []
    try:
        masters, sites = read_lefs(args.lef)
        directions = read_pin_directions(args.lef)
        netlist = read_netlist(args.netlist, directions)
        units = assign_units(netlist, args.gate_names)
        layout = read_layout(args.def_path)
        args.used_list = read_used(args.used_spares) if args.used_spares else None
        eco_flops = None
        if args.eco_netlist:
            patched = read_netlist(args.eco_netlist, directions)["instances"]
            eco_flops = {name for name, cell in patched.items()
                         if classify(cell["master"]) == "flops" and name not in netlist["instances"]}
    except (ParseError, ListError) as error:
        print(f"FAIL {error}")
        return 1

    on = f" on {args.run}" if args.run else ""
    lines = [f"generated by make {args.target} (scripts/cell_counts.py){on}; not edited by hand",
             f"netlist {args.netlist} (sha256 {digest(args.netlist)})"]
    if args.eco_netlist:
        lines.append(f"patched {args.eco_netlist} (sha256 {digest(args.eco_netlist)}), "
                     f"{len(eco_flops)} flip-flops more")
    if args.spare_names:
        lines.append(f"spares  {args.spare_names}, ties {args.spare_ties}")
    if args.clock_gates:
        lines.append(f"clock gates  {args.clock_gates} inferred by synthesis")
    if args.used_list:
        lines.append(f"used    {args.used_spares} (sha256 {digest(args.used_spares)}), {len(args.used_list)} spares")
    lines += [f"layout  {args.def_path} (sha256 {digest(args.def_path)})", ""]
    section, _, _ = unit_section(netlist, units, faults, args.clock_gates)
    lines += section + [""]
    section, kept = growth_section(netlist, layout, masters, directions, args, faults, eco_flops)
    lines += section + [""]
    lines += place_section(netlist, units, layout, masters, sites, kept, faults)
    lines.append("")
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"FAIL {len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else "PASS every count adds up")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
