#!/usr/bin/env python3
"""Boundary timing of the Liberty views against flat timing of the routed block."""

import argparse
import bisect
import math
import re
import sys
from pathlib import Path

# Tolerance, the larger of an absolute part and a share of the flat figure. The absolute part covers the wire from a
# pin to its first cell, which the model counts inside the arc and a flat timer inside the driver's delay (4 ps at
# most, lane 3 at the slow corner), table interpolation and the two timers' delay calculation (under 1 ps each).
TOLERANCE_NS = 0.005
TOLERANCE_SHARE = 0.005

# Known differences: (port, figure, clock pattern) with the range of model less flat in ns that is taken, and why.
# OpenSTA carries the slowest slew at a gate output over all of its inputs. The lane reset gates also take the
# core's datapath reset request (u_reset.resetting), whose arc gives the output about 2.5 times the slew of the arc
# from rst_n. The model writer carries the path's own slew, so rst_n's recovery into the lane domains reads 47 ps
# shorter in the model than flat at the slow corner and 17 ps at the fast one, and 62 and 29 ps in release 1.7's
# layout, alike on all four lanes. rst_n is bounded by one core period and has about 4 ns to spare, so the
# difference is taken rather than mended.
ALLOWED = [
    ("rst_n", "setup", r"fclk[0-3]", (-0.070, 0.0),
     "flat timing takes the lane reset gates' slower slew from the datapath reset input"),
]

CHECK_KINDS = {"setup_rising": "setup", "recovery_rising": "setup", "hold_rising": "hold", "removal_rising": "hold"}
# Arcs of the clock pins themselves, which the flat records do not cover.
CLOCK_PIN_KINDS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


class Unreadable(Exception):
    pass


# Liberty reading

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text, where):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"{where}: cannot read the text at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith(("/*", "//", "\\")):
            continue
        yield token
    if position != len(text):
        raise Unreadable(f"{where}: cannot read the text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    """The library group, with every attribute and group below it. Anything else in the file is refused."""
    stream = list(tokens(Path(path).read_text(), path))
    at = 0

    def expect(token):
        nonlocal at
        if at >= len(stream) or stream[at] != token:
            found = stream[at] if at < len(stream) else "the end"
            raise Unreadable(f"{path}: expected '{token}' at token {at}, found '{found}'")
        at += 1

    def arguments():
        nonlocal at
        expect("(")
        values = []
        while stream[at] != ")":
            if stream[at] == ",":
                at += 1
                continue
            values.append(unquote(stream[at]))
            at += 1
        at += 1
        return values

    def body(group):
        nonlocal at
        expect("{")
        while at < len(stream) and stream[at] != "}":
            name = stream[at]
            at += 1
            if stream[at] == ":":
                at += 1
                value = []
                while stream[at] != ";":
                    value.append(unquote(stream[at]))
                    at += 1
                at += 1
                group.attributes[name] = " ".join(value)
            elif stream[at] == "(":
                values = arguments()
                if at < len(stream) and stream[at] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if at < len(stream) and stream[at] == ";":
                        at += 1
                    group.attributes.setdefault(name, [])
                    group.attributes[name].append(values)
            else:
                raise Unreadable(f"{path}: unparsed statement '{name} {stream[at]}' at token {at}")
        expect("}")

    if not stream or stream[0] != "library":
        raise Unreadable(f"{path}: does not begin with a library group")
    at = 1
    library = Group("library", arguments())
    body(library)
    if at != len(stream):
        raise Unreadable(f"{path}: text after the library group")
    return library


def numbers(text, where):
    try:
        values = [float(item) for item in text.replace("\\", " ").split(",") if item.strip()]
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a list of numbers")
    if not values or not all(math.isfinite(value) for value in values):
        raise Unreadable(f"{where}: '{text}' is not a list of finite numbers")
    return values


class Table:
    """A lookup table with its axes named by the template's variables."""

    def __init__(self, group, templates, where):
        name = group.name()
        if name == "scalar":
            template = Group("lu_table_template", ["scalar"])
        elif name in templates:
            template = templates[name]
        else:
            raise Unreadable(f"{where}: unknown table template '{name}'")
        self.variables = []
        self.axes = []
        for number in (1, 2, 3):
            variable = template.attributes.get(f"variable_{number}")
            if variable is None:
                break
            index = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if not index:
                raise Unreadable(f"{where}: no index_{number} for {variable}")
            self.variables.append(variable)
            self.axes.append(numbers(" ".join(index[-1]), where))
        rows = group.attributes.get("values")
        if not rows:
            raise Unreadable(f"{where}: table without values")
        self.rows = [numbers(row, where) for row in rows[-1]]
        if not self.axes:
            if len(self.rows) != 1 or len(self.rows[0]) != 1:
                raise Unreadable(f"{where}: scalar table with more than one value")
        elif len(self.axes) == 1:
            self.rows = [value for row in self.rows for value in row]
            if len(self.rows) != len(self.axes[0]):
                raise Unreadable(f"{where}: {len(self.rows)} values for {len(self.axes[0])} index points")
        elif len(self.axes) == 2:
            if len(self.rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in self.rows):
                raise Unreadable(f"{where}: values do not fill the {len(self.axes[0])} x {len(self.axes[1])} table")
        else:
            raise Unreadable(f"{where}: tables of three variables are not read")
        self.where = where

    def at(self, **point):
        """Value at the named point, linear between index points and beyond the last ones, as a timer reads it."""
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise Unreadable(f"{self.where}: no value given for {missing[0]}")
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows, point[self.variables[0]])
        column = [interpolate(self.axes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.axes[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (x - x0) / (x1 - x0)


def read_model(path):
    """{pin: {'direction', 'capacitance', 'arcs': [(related pin, timing type, early, tables)]}} of the one cell."""
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ns":
        raise Unreadable(f"{path}: time unit is {library.attributes.get('time_unit')}, expected 1ns")
    if library.attributes.get("capacitive_load_unit") != [["1", "pF"]]:
        raise Unreadable(f"{path}: capacitance unit is {library.attributes.get('capacitive_load_unit')}, expected 1 pF")
    templates = {group.name(): group for group in library.all("lu_table_template")}
    cells = library.all("cell")
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, expected one")
    cell = cells[0]
    pins = {}

    def add_pin(group, direction):
        name = group.name()
        where = f"{path}: pin {name}"
        entry = {"direction": group.attributes.get("direction", direction), "arcs": [],
                 "clock": group.attributes.get("clock") == "true"}
        for key in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if key in group.attributes:
                entry[key] = numbers(group.attributes[key], where)[0]
        for timing in group.all("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "")
            tables = {table.kind: Table(table, templates, f"{where} {kind} {related} {table.kind}")
                      for table in timing.groups}
            entry["arcs"].append((related, kind, "sdf_cond" in timing.attributes, tables))
        pins[name] = entry

    for group in cell.groups:
        if group.kind == "pin":
            add_pin(group, "")
        elif group.kind == "bus":
            for pin in group.all("pin"):
                add_pin(pin, group.attributes.get("direction", ""))
        elif group.kind != "pg_pin":
            raise Unreadable(f"{path}: unexpected group {group.kind} in the cell")
    area = cell.attributes.get("area")
    return pins, (numbers(area, f"{path} area")[0] if area else None)


# flat records

def read_flat(path, corner):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"corner,{corner}":
        raise Unreadable(f"{path}: does not begin with the {corner} corner")
    if lines[-1] != f"end,{corner}":
        raise Unreadable(f"{path}: ends early")
    flat = {"clocks": {}, "inputs": {}, "constants": set(), "outputs": {}, "checks": {}, "delays": {}, "budgets": {}}
    layout = {"clock": 3, "input": 5, "constant": 1, "budget": 2, "check": 5, "output": 2, "delay": 5}
    for index, line in enumerate(lines[1:-1], start=2):
        where = f"{path}:{index}"
        kind, _, rest = line.partition(",")
        if kind not in layout:
            raise Unreadable(f"{where}: unparsed line '{line}'")
        fields = rest.split(",")
        # Pin names hold no commas, but the last field of a check or delay may, so it takes the rest.
        if len(fields) < layout[kind]:
            raise Unreadable(f"{where}: unparsed line '{line}'")
        fields = fields[:layout[kind] - 1] + [",".join(fields[layout[kind] - 1:])]
        if kind == "clock":
            flat["clocks"][fields[0]] = (fields[1], number(fields[2], where))
        elif kind == "input":
            flat["inputs"][fields[0]] = dict(zip(("max_rise", "max_fall", "min_rise", "min_fall"),
                                                 (number(value, where) for value in fields[1:])))
        elif kind == "constant":
            flat["constants"].add(fields[0])
        elif kind == "budget":
            flat["budgets"][fields[0]] = fields[1]
        elif kind == "check":
            port, clock, side, value, endpoint = fields
            if side not in ("setup", "hold"):
                raise Unreadable(f"{where}: unknown check '{side}'")
            flat["checks"][(port, clock, side)] = (number(value, where), endpoint)
        elif kind == "output":
            flat["outputs"][fields[0]] = number(fields[1], where)
        elif kind == "delay":
            port, clock, side, value, start = fields
            if side not in ("max", "min"):
                raise Unreadable(f"{where}: unknown delay side '{side}'")
            flat["delays"][(port, clock, side)] = (number(value, where), start)
    return flat


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a finite number")
    return value


def read_derates(path):
    """Early and late derates of cell and net delays. A timer applies the cell factor to the model's delay arcs, so
    the view stands for the flat block only where cell and net factors agree."""
    found = {}
    for line_number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        words = line.split("#")[0].split()
        if not words or words[0] != "set_timing_derate":
            continue
        sides = [word[1:] for word in words if word in ("-early", "-late")]
        objects = [word[1:] for word in words if word in ("-cell_delay", "-net_delay")]
        values = [word for word in words[1:] if not word.startswith("-")]
        if len(sides) != 1 or len(objects) != 1 or len(values) != 1 or len(words) != 4:
            raise Unreadable(f"{path}:{line_number}: set_timing_derate form not read: '{line.strip()}'")
        found[(sides[0], objects[0])] = number(values[0], f"{path}:{line_number}")
    derates = {}
    for side in ("early", "late"):
        cell = found.get((side, "cell_delay"), 1.0)
        net = found.get((side, "net_delay"), 1.0)
        if abs(cell - net) > 1e-9:
            raise Unreadable(f"{path}: {side} derates differ for cells ({cell}) and nets ({net})")
        derates[side] = cell
    return derates


# comparison

def model_checks(pins, flat, corner):
    """{(port, clock, setup|hold): ns} at the flat slews, the worse of a rising and a falling data edge."""
    found = {}
    for port, slews in flat["inputs"].items():
        pin = pins.get(port)
        if pin is None:
            continue
        for related, kind, _, tables in pin["arcs"]:
            if kind not in CHECK_KINDS:
                raise Unreadable(f"{corner}: {port} has an arc of type {kind}, which is not read")
            side = CHECK_KINDS[kind]
            clock = clock_of(flat, related, corner, port)
            bound = "max" if side == "setup" else "min"
            # A reset's recovery and removal arcs hold only the releasing edge.
            values = [tables[f"{edge}_constraint"].at(related_pin_transition=flat["clocks"][related][1],
                                                      constrained_pin_transition=slews[f"{bound}_{edge}"])
                      for edge in ("rise", "fall") if f"{edge}_constraint" in tables]
            if not values:
                raise Unreadable(f"{corner}: {port} {kind} against {related} has no constraint table")
            key = (port, clock, side)
            found[key] = max(found.get(key, -math.inf), max(values))
    return found


def model_delays(pins, flat, derates, corner):
    """{(port, clock, max|min): ns} at the flat load, derated as a timer derates the model's arcs."""
    found = {}
    for port, load in flat["outputs"].items():
        pin = pins.get(port)
        if pin is None:
            continue
        for related, kind, early, tables in pin["arcs"]:
            if kind != "rising_edge":
                raise Unreadable(f"{corner}: {port} has an arc of type {kind}, which is not read")
            clock = clock_of(flat, related, corner, port)
            values = []
            for edge in ("rise", "fall"):
                table = tables.get(f"cell_{edge}")
                if table is None:
                    raise Unreadable(f"{corner}: {port} against {related} has no cell_{edge}")
                own = pin.get(f"{edge}_capacitance", pin.get("capacitance", 0.0))
                values.append(table.at(input_net_transition=flat["clocks"][related][1],
                                       total_output_net_capacitance=own + load))
            side = "min" if early else "max"
            value = min(values) * derates["early"] if early else max(values) * derates["late"]
            key = (port, clock, side)
            pick = min if early else max
            found[key] = pick(found.get(key, value), value)
    return found


def clock_of(flat, related, corner, port):
    if related not in flat["clocks"]:
        raise Unreadable(f"{corner}: {port} is timed against {related or 'no pin'}, which is no clock port")
    return flat["clocks"][related][0]


def compare(corner, model_path, flat_path, sdc, tolerance_ns, tolerance_share):
    pins, area = read_model(model_path)
    flat = read_flat(flat_path, corner)
    derates = read_derates(sdc)
    rows = []
    faults = []

    # every port on both sides
    flat_ports = set(flat["clocks"]) | set(flat["inputs"]) | flat["constants"] | set(flat["outputs"])
    for port in sorted(flat_ports - set(pins)):
        faults.append(f"{corner}: port {port} is missing from the model")
    for port in sorted(set(pins) - flat_ports):
        faults.append(f"{corner}: model pin {port} is no port of the flat block")
    for port in sorted(set(flat["clocks"]) & set(pins)):
        pin = pins[port]
        if not pin["clock"]:
            faults.append(f"{corner}: clock port {port} is no clock pin in the model")
        kinds = {kind for _, kind, _, _ in pin["arcs"]}
        if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
            faults.append(f"{corner}: clock pin {port} has no clock tree delays")
        if kinds - CLOCK_PIN_KINDS:
            faults.append(f"{corner}: clock pin {port} has arcs of type {sorted(kinds - CLOCK_PIN_KINDS)}")
    for port in sorted(flat["constants"] & set(pins)):
        if pins[port]["arcs"]:
            faults.append(f"{corner}: {port} is held constant, yet the model gives it arcs")
    if not area or area <= 0:
        faults.append(f"{corner}: the model has no area")

    modelled = {**model_checks(pins, flat, corner), **model_delays(pins, flat, derates, corner)}
    measured = {**flat["checks"], **flat["delays"]}
    for key in sorted(set(modelled) | set(measured)):
        port, clock, side = key
        if key not in modelled:
            faults.append(f"{corner}: {port} {side} against {clock} is in the flat timing but not in the model")
            continue
        if key not in measured:
            faults.append(f"{corner}: {port} {side} against {clock} is in the model but not in the flat timing")
            continue
        flat_value, pin = measured[key]
        model_value = modelled[key]
        difference = model_value - flat_value
        limit = max(tolerance_ns, tolerance_share * abs(flat_value))
        allowed = allowance(port, side, clock)
        rows.append((corner, port, clock, side, flat_value, model_value, difference, limit, pin, allowed))
        if allowed:
            low, high = allowed[0]
            if not low - limit <= difference <= high + limit:
                faults.append(f"{corner}: {port} {side} against {clock} is {model_value:.4f} ns in the model and "
                              f"{flat_value:.4f} ns flat ({difference * 1000:+.1f} ps), outside the known "
                              f"{low * 1000:+.0f} to {high * 1000:+.0f} ps and tolerance {limit * 1000:.1f} ps")
        elif abs(difference) > limit:
            faults.append(f"{corner}: {port} {side} against {clock} is {model_value:.4f} ns in the model and "
                          f"{flat_value:.4f} ns flat ({difference * 1000:+.1f} ps, tolerance {limit * 1000:.1f} ps)")

    notes = [f"{corner}: {port} has no budget in the constraints and was timed from {how}"
             for port, how in sorted(flat["budgets"].items())]
    return rows, faults, derates, notes


def allowance(port, side, clock):
    for name, figure, clocks, bounds, reason in ALLOWED:
        if name == port and figure == side and re.fullmatch(clocks, clock):
            return bounds, reason
    return None


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def summary(rows):
    """One line for each port group, clock and figure: the range of flat values and the largest difference."""
    groups = {}
    for corner, port, clock, side, flat_value, model_value, difference, limit, _, allowed in rows:
        key = (corner, group_of(port), clock, side)
        entry = groups.setdefault(key, {"count": 0, "low": math.inf, "high": -math.inf, "worst": 0.0, "port": port,
                                        "limit": limit, "note": ""})
        if allowed:
            entry["note"] = f"  known: {allowed[1]}"
        entry["count"] += 1
        entry["low"] = min(entry["low"], flat_value)
        entry["high"] = max(entry["high"], flat_value)
        if abs(difference) >= abs(entry["worst"]):
            entry["worst"] = difference
            entry["port"] = port
            entry["limit"] = limit
    lines = [f"{'corner':<7}{'ports':<15}{'clock':<10}{'figure':<8}{'bits':>5}{'flat ns':>19}"
             f"{'worst diff ps':>15}{'limit ps':>10}  at"]
    for (corner, group, clock, side), entry in groups.items():
        name = {"setup": "setup", "hold": "hold", "max": "c2q max", "min": "c2q min"}[side]
        flat_range = f"{entry['low']:.3f}..{entry['high']:.3f}"
        lines.append(f"{corner:<7}{group:<15}{clock:<10}{name:<8}{entry['count']:>5}{flat_range:>19}"
                     f"{entry['worst'] * 1000:>15.2f}{entry['limit'] * 1000:>10.1f}  {entry['port']}{entry['note']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "LIB", "FLAT"), required=True,
                        help="corner name, its Liberty model and its flat timing records")
    parser.add_argument("--sdc", required=True, help="view constraints, for the derates")
    parser.add_argument("--tolerance-ns", type=float, default=TOLERANCE_NS)
    parser.add_argument("--tolerance-share", type=float, default=TOLERANCE_SHARE)
    parser.add_argument("--table", help="file for every compared figure, as CSV")
    options = parser.parse_args()

    rows = []
    faults = []
    notes = []
    try:
        for corner, model_path, flat_path in options.corner:
            for path in (model_path, flat_path, options.sdc):
                if not Path(path).is_file():
                    raise Unreadable(f"no file {path}")
            found, problems, derates, remarks = compare(corner, model_path, flat_path, options.sdc,
                                                        options.tolerance_ns, options.tolerance_share)
            if not found:
                raise Unreadable(f"{corner}: no figure compared")
            rows.extend(found)
            faults.extend(problems)
            notes.extend(remarks)
    except Unreadable as problem:
        print(f"liberty check: cannot compare: {problem}")
        return 2

    if options.table:
        with open(options.table, "w") as out:
            out.write("corner,port,clock,figure,flat_ns,model_ns,difference_ps,limit_ps,known,flat_pin\n")
            for corner, port, clock, side, flat_value, model_value, difference, limit, pin, allowed in rows:
                out.write(f"{corner},{port},{clock},{side},{flat_value:.6f},{model_value:.6f},"
                          f"{difference * 1000:.3f},{limit * 1000:.3f},{'known' if allowed else ''},{pin}\n")

    print(f"derates on the model's delay arcs: early {derates['early']}, late {derates['late']}")
    print("\n".join(summary(rows)))
    for note in notes:
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    plain = [row for row in rows if not row[9]] or rows
    worst = max(plain, key=lambda row: abs(row[6]))
    known = len(rows) - len(plain) if plain is not rows else len(rows)
    print(f"liberty check: {len(rows)} figures compared, {known} of them known differences; worst other difference "
          f"{worst[6] * 1000:+.2f} ps ({worst[0]} {worst[1]} {worst[3]} against {worst[2]}), {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
