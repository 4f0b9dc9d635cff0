#!/usr/bin/env python3
"""Pin map of a block's DEF as reStructuredText tables: signal pins by edge, then the supply straps."""

import argparse
import hashlib
import os
import re
import sys

EDGE_ORDER = ("west", "north", "east", "south")
TOKEN = re.compile(r"\(|\)|;|[^\s();]+")

# DEF orientation as a map of (x, y) about the pin's origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class PinMapError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name.replace("\\", "")
        self.line = line
        self.use = "SIGNAL"
        self.direction = ""
        self.ports = [{"shapes": [], "place": None}]
        self.explicit_ports = False

    def port(self):
        return self.ports[-1]

    def shapes(self):
        """Every shape in absolute DEF units as (layer, x0, y0, x1, y1)."""
        placed = []
        for port in self.ports:
            if not port["shapes"]:
                continue
            if port["place"] is None:
                raise PinMapError(f"pin {self.name} (line {self.line}) has no placement")
            x, y, orient = port["place"]
            for layer, (ax, ay), (bx, by) in port["shapes"]:
                ax, ay = ORIENTATIONS[orient](ax, ay)
                bx, by = ORIENTATIONS[orient](bx, by)
                placed.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        if not placed:
            raise PinMapError(f"pin {self.name} (line {self.line}) has no shape")
        return placed


def tokens_of(lines):
    """(line number, token) for every token of the PINS section's statements."""
    for number, text in lines:
        for token in TOKEN.findall(text):
            yield number, token


class Statement:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, what):
        if self.index >= len(self.tokens):
            raise PinMapError(f"line {self.tokens[-1][0]}: statement ends where {what} was expected")
        number, token = self.tokens[self.index]
        self.index += 1
        return number, token

    def expect(self, word):
        number, token = self.take(f"'{word}'")
        if token != word:
            raise PinMapError(f"line {number}: unparsed '{token}', expected '{word}'")

    def integer(self, what):
        number, token = self.take(what)
        if not re.fullmatch(r"-?\d+", token):
            raise PinMapError(f"line {number}: unparsed '{token}', expected {what}")
        return int(token)

    def point(self):
        self.expect("(")
        x = self.integer("an x coordinate")
        y = self.integer("a y coordinate")
        self.expect(")")
        return x, y


def parse_pin(tokens):
    statement = Statement(tokens)
    statement.expect("-")
    number, name = statement.take("a pin name")
    pin = Pin(name, number)
    while statement.peek() is not None:
        statement.expect("+")
        number, keyword = statement.take("a pin keyword")
        if keyword == "NET":
            statement.take("a net name")
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin.direction = statement.take("a direction")[1]
        elif keyword == "USE":
            pin.use = statement.take("a use")[1]
        elif keyword == "PORT":
            if pin.explicit_ports:
                pin.ports.append({"shapes": [], "place": None})
            pin.explicit_ports = True
        elif keyword == "LAYER":
            layer = statement.take("a layer name")[1]
            while statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                statement.take("a layer option")
                statement.integer("a number")
            first = statement.point()
            second = statement.point()
            pin.port()["shapes"].append((layer, first, second))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = statement.point()
            number, orient = statement.take("an orientation")
            if orient not in ORIENTATIONS:
                raise PinMapError(f"line {number}: unparsed orientation '{orient}' of pin {pin.name}")
            if pin.port()["place"] is not None:
                raise PinMapError(f"line {number}: pin {pin.name} is placed twice in one port")
            pin.port()["place"] = (x, y, orient)
        else:
            raise PinMapError(f"line {number}: unparsed '+ {keyword}' in pin {pin.name}")
    return pin


def read_def(path):
    if not os.path.isfile(path):
        raise PinMapError(f"{path}: no such file")
    dbu = None
    die = None
    declared = None
    section = []
    state = "head"
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if state == "head":
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    corners = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(corners) != 4:
                        raise PinMapError(f"line {number}: the die is not one rectangle: {line.strip()}")
                    die = tuple(corners)
                elif words[:1] == ["PINS"]:
                    match = re.fullmatch(r"PINS\s+(\d+)\s*;", line.strip())
                    if not match:
                        raise PinMapError(f"line {number}: unparsed '{line.strip()}'")
                    declared = int(match.group(1))
                    state = "pins"
            elif state == "pins":
                if words[:2] == ["END", "PINS"]:
                    state = "done"
                    break
                if words and not words[0].startswith("#"):
                    section.append((number, line))
    if dbu is None:
        raise PinMapError(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise PinMapError(f"{path}: no DIEAREA line")
    if state == "head":
        raise PinMapError(f"{path}: no PINS section")
    if state == "pins":
        raise PinMapError(f"{path}: the PINS section has no END PINS")

    # Statements run from '-' to ';' and may span several lines.
    pins = []
    current = []
    for number, token in tokens_of(section):
        if not current and token != "-":
            raise PinMapError(f"line {number}: unparsed '{token}' outside a pin statement")
        if token == ";":
            pins.append(parse_pin(current))
            current = []
        else:
            current.append((number, token))
    if current:
        raise PinMapError(f"line {current[0][0]}: pin statement without its closing ';'")
    if len(pins) != declared:
        raise PinMapError(f"the PINS section declares {declared} pins and holds {len(pins)}")
    names = [pin.name for pin in pins]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise PinMapError(f"pins listed twice: {', '.join(twice)}")
    return dbu, die, pins


def edge_of(pin, shape, die):
    layer, x0, y0, x1, y1 = shape
    die_x0, die_y0, die_x1, die_y1 = die
    touching = [edge for edge, hit in (("west", x0 <= die_x0), ("east", x1 >= die_x1),
                                       ("south", y0 <= die_y0), ("north", y1 >= die_y1)) if hit]
    if len(touching) != 1:
        where = "no die edge" if not touching else " and ".join(touching)
        raise PinMapError(f"signal pin {pin.name} (line {pin.line}) touches {where}")
    return touching[0]


def micron(value, dbu):
    return f"{value / dbu:.3f}"


def list_table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text


def pin_map(dbu, die, pins, source, digest):
    signals = []
    straps = []
    for pin in pins:
        shapes = pin.shapes()
        if pin.use in ("POWER", "GROUND"):
            for shape in shapes:
                straps.append((pin, shape))
            continue
        if len(shapes) != 1:
            raise PinMapError(f"signal pin {pin.name} (line {pin.line}) has {len(shapes)} shapes, expected one")
        signals.append((pin, shapes[0], edge_of(pin, shapes[0], die)))

    # Along each edge: west and east from south to north, north and south from west to east.
    def along(item):
        pin, (layer, x0, y0, x1, y1), edge = item
        position = y0 + y1 if edge in ("west", "east") else x0 + x1
        return EDGE_ORDER.index(edge), position, pin.name

    rows = []
    for pin, (layer, x0, y0, x1, y1), edge in sorted(signals, key=along):
        rows.append([f"``{pin.name}``", edge, layer, micron((x0 + x1) / 2, dbu), micron((y0 + y1) / 2, dbu),
                     f"{micron(x1 - x0, dbu)} x {micron(y1 - y0, dbu)}"])
    strap_rows = []
    for pin, (layer, x0, y0, x1, y1) in sorted(straps, key=lambda item: (item[1][1], item[0].name)):
        strap_rows.append([f"``{pin.name}``", layer, micron((x0 + x1) / 2, dbu), micron(x1 - x0, dbu),
                           micron(y0, dbu), micron(y1, dbu)])

    text = [f".. Generated by scripts/pin_map.py (make pin-map) from {source}; do not edit by hand.",
            f"   DEF sha256 {digest}", ""]
    text += list_table("Signal pins (um, centre of the pin shape)",
                       ["pin", "edge", "layer", "x", "y", "width x height"], rows)
    text.append("")
    text += list_table("Supply pin shapes (um)", ["pin", "layer", "x centre", "width", "y from", "y to"], strap_rows)
    text.append("")
    counts = {edge: sum(1 for item in signals if item[2] == edge) for edge in EDGE_ORDER}
    summary = (f"{len(signals)} signal pins ({', '.join(f'{edge} {counts[edge]}' for edge in EDGE_ORDER)}), "
               f"supply pins {', '.join(sorted({pin.name for pin, _ in straps}))} with {len(straps)} shapes")
    return "\n".join(text), summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    options = parser.parse_args()

    try:
        dbu, die, pins = read_def(options.def_file)
        with open(options.def_file, "rb") as handle:
            digest = hashlib.file_digest(handle, "sha256").hexdigest()
        text, summary = pin_map(dbu, die, pins, options.def_file, digest)
    except PinMapError as error:
        print(f"pin_map.py: FAIL {error}", file=sys.stderr)
        return 1

    # The map is written whole or not at all.
    partial = options.out + ".partial"
    with open(partial, "w") as out:
        out.write(text)
    os.replace(partial, options.out)
    print(f"pin_map.py: {summary}, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
