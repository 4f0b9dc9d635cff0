#!/usr/bin/env python3
"""Check the abstract LEF of pwlc against the final DEF."""

import argparse
import re
import sys

DATE = re.compile(r"\b(19|20)\d\d-\d\d-\d\d\b|\b\d\d:\d\d:\d\d\b")
PATH = re.compile(r"(^|[\s'\"(=])(/|~/|\./|\.\./)[\w.-]")
NUMBER = r"-?\d+(?:\.\d+)?"


class Unreadable(Exception):
    pass


def show(rect, dbu):
    return "(" + " ".join(f"{value / dbu:g}" for value in rect) + ")"


# DEF

def def_statements(lines, start, name):
    """The ';'-ended statements of one section, from its first line on."""
    if start is None:
        raise Unreadable(f"the DEF has no {name} section")
    statement = []
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.split()[:2] == ["END", name]:
            if statement:
                raise Unreadable(f"the DEF's {name} section ends inside a statement")
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []
    raise Unreadable(f"the DEF's {name} section has no END")


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def orient(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def read_def_pin(statement):
    words = tokens(statement.rstrip().rstrip(";"))
    if words[:1] != ["-"] or len(words) < 2:
        raise Unreadable(f"unparsed DEF pin: {statement.strip()[:80]}")
    pin = {"name": words[1], "net": None, "direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    at = 2
    while at < len(words):
        if words[at] != "+":
            raise Unreadable(f"unparsed DEF pin {pin['name']} at '{words[at]}'")
        key = words[at + 1] if at + 1 < len(words) else ""
        at += 2
        if key in ("NET", "DIRECTION", "USE"):
            pin[key.lower()] = words[at]
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            ports.append({"layers": [], "place": None})
        elif key == "LAYER":
            if not ports:
                ports.append({"layers": [], "place": None})
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            if words[at:at + 8:4] != ["(", "("] or words[at + 3] != ")" or words[at + 7] != ")":
                raise Unreadable(f"unparsed DEF pin {pin['name']} shape on {layer}")
            points = [int(words[at + 1]), int(words[at + 2]), int(words[at + 5]), int(words[at + 6])]
            ports[-1]["layers"].append((layer, points))
            at += 8
        elif key in ("FIXED", "PLACED", "COVER"):
            if not ports or words[at] != "(" or words[at + 3] != ")":
                raise Unreadable(f"unparsed DEF pin {pin['name']} placement")
            ports[-1]["place"] = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
            at += 5
        else:
            raise Unreadable(f"unparsed DEF pin {pin['name']} at '+ {key}'")
    for port in ports:
        if port["place"] is None:
            raise Unreadable(f"DEF pin {pin['name']} has a port without a placement")
        x0, y0, orientation = port["place"]
        for layer, (x1, y1, x2, y2) in port["layers"]:
            ax, ay = orient(x1, y1, orientation)
            bx, by = orient(x2, y2, orientation)
            pin["shapes"].append((layer, (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))))
    if pin["direction"] is None or not pin["shapes"]:
        raise Unreadable(f"DEF pin {pin['name']} has no direction or no shape")
    return pin


def read_def(path, supply_layer):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the DEF {path}: {error.strerror}")
    starts = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and len(words) == 3:
            starts[words[0]] = number
    design = {"pins": {}, "routing_blockages": {}, "placement_blockages": [], "clock_nets": set(), "stripes": {}}

    text = "\n".join(lines[:starts.get("PINS", 0)])
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (match and units and die):
        raise Unreadable("the DEF lacks its DESIGN, UNITS or two-point DIEAREA line")
    design["name"] = match.group(1)
    design["dbu"] = int(units.group(1))
    design["die"] = tuple(int(value) for value in die.groups())

    for statement in def_statements(lines, starts.get("PINS"), "PINS"):
        pin = read_def_pin(statement)
        design["pins"][pin["name"]] = pin

    for statement in def_statements(lines, starts.get("BLOCKAGES"), "BLOCKAGES"):
        words = tokens(statement.rstrip().rstrip(";"))
        rects = [tuple(int(words[at + offset]) for offset in (2, 3, 6, 7))
                 for at in range(len(words)) if words[at] == "RECT"]
        if words[1:2] == ["LAYER"]:
            design["routing_blockages"].setdefault(words[2], []).extend(rects)
        elif words[1:2] == ["PLACEMENT"]:
            design["placement_blockages"].extend(rects)
        else:
            raise Unreadable(f"unparsed DEF blockage: {statement.strip()}")
        if not rects or "POLYGON" in words:
            raise Unreadable(f"unparsed DEF blockage: {statement.strip()}")

    # only the head of each net, up to its wiring, is needed
    for statement in def_statements(lines, starts.get("NETS"), "NETS"):
        head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)[0]
        if re.search(r"\+\s*USE\s+CLOCK\b", head):
            design["clock_nets"].update(re.findall(r"\(\s*PIN\s+(\S+)\s*\)", head))

    for statement in def_statements(lines, starts.get("SPECIALNETS"), "SPECIALNETS"):
        net = statement.split()[1]
        for wire in re.findall(r"(?:ROUTED|NEW)\s+" + supply_layer + r"\s+(.*?)(?=\s+NEW\s|\s*;\s*$|\s+\+\s*(?:ROUTED|FIXED|COVER|USE|SHIELD)\b)",
                               statement):
            match = re.fullmatch(r"(\d+)\s+\+\s*SHAPE\s+\S+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", wire.strip())
            if not match:
                raise Unreadable(f"unparsed {supply_layer} wiring of {net}: {wire.strip()[:80]}")
            width, x1, y1 = (int(value) for value in match.group(1, 2, 3))
            x2 = x1 if match.group(4) == "*" else int(match.group(4))
            y2 = y1 if match.group(5) == "*" else int(match.group(5))
            half = width // 2
            if x1 == x2:
                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            elif y1 == y2:
                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                raise Unreadable(f"diagonal {supply_layer} wiring of {net}")
            design["stripes"].setdefault(net, set()).add(rect)
    return design


# LEF

def read_lef(path, dbu):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the LEF {path}: {error.strerror}")

    def coordinate(text):
        return round(float(text) * dbu)

    lef = {"comments": [], "macro": None, "pins": {}, "obs": None, "size": None, "class": None,
           "foreign": None, "origin": None, "library_end": False}
    stack = []
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        text = " ".join(words)
        context = stack[-1] if stack else None
        if not text:
            continue
        if text.startswith("#"):
            lef["comments"].append(text)
        elif context is None and (re.fullmatch(r"VERSION \S+ ;", text) or re.fullmatch(r'(BUSBITCHARS|DIVIDERCHAR) "\S+" ;', text)):
            pass
        elif context is None and text == "UNITS":
            stack.append("UNITS")
        elif context == "UNITS" and re.fullmatch(r"DATABASE MICRONS \d+ ;", text):
            pass
        elif context == "UNITS" and text == "END UNITS":
            stack.pop()
        elif context is None and len(words) == 2 and words[0] == "MACRO":
            if lef["macro"] is not None:
                raise Unreadable(f"line {number} of the LEF: a second MACRO")
            lef["macro"] = words[1]
            stack.append("MACRO")
        elif context == "MACRO" and re.fullmatch(rf"FOREIGN \S+ {NUMBER} {NUMBER} ;", text):
            lef["foreign"] = (words[1], coordinate(words[2]), coordinate(words[3]))
        elif context == "MACRO" and re.fullmatch(r"CLASS \S+( \S+)? ;", text):
            lef["class"] = " ".join(words[1:-1])
        elif context == "MACRO" and re.fullmatch(rf"ORIGIN {NUMBER} {NUMBER} ;", text):
            lef["origin"] = (coordinate(words[1]), coordinate(words[2]))
        elif context == "MACRO" and re.fullmatch(rf"SIZE {NUMBER} BY {NUMBER} ;", text):
            lef["size"] = (coordinate(words[1]), coordinate(words[3]))
        elif context == "MACRO" and re.fullmatch(r"SYMMETRY( [XY]| R90)* ;", text):
            pass
        elif context == "MACRO" and len(words) == 2 and words[0] == "PIN":
            pin = words[1]
            if pin in lef["pins"]:
                raise Unreadable(f"line {number} of the LEF: pin {pin} appears twice")
            lef["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            stack.append("PIN")
        elif context == "PIN" and re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE|FEEDTHRU) ;", text):
            lef["pins"][pin]["direction"] = " ".join(words[1:-1])
        elif context == "PIN" and re.fullmatch(r"USE (SIGNAL|CLOCK|POWER|GROUND|ANALOG|SCAN|TIEOFF|RESET) ;", text):
            lef["pins"][pin]["use"] = words[1]
        elif context == "PIN" and re.fullmatch(r"SHAPE (ABUTMENT|RING|FEEDTHRU) ;", text):
            pass
        elif context == "PIN" and re.fullmatch(rf"ANTENNA[A-Z]+( {NUMBER})?( \S+)?( LAYER \S+)? ;", text):
            pass
        elif context == "PIN" and text == "PORT":
            stack.append("PORT")
            layer = None
        elif context in ("PORT", "OBS") and re.fullmatch(r"LAYER \S+ ;", text):
            layer = words[1]
            if context == "OBS":
                lef["obs"].setdefault(layer, [])
        elif context in ("PORT", "OBS") and layer and re.fullmatch(rf"RECT( {NUMBER}){{4}} ;", text):
            x1, y1, x2, y2 = (coordinate(value) for value in words[1:5])
            rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if context == "PORT":
                lef["pins"][pin]["shapes"].append((layer, rect))
            else:
                lef["obs"][layer].append(rect)
        elif context in ("PORT", "OBS") and text == "END":
            stack.pop()
            layer = None
        elif context == "PIN" and words == ["END", pin]:
            stack.pop()
            pin = None
        elif context == "MACRO" and text == "OBS":
            if lef["obs"] is not None:
                raise Unreadable(f"line {number} of the LEF: a second OBS section")
            lef["obs"] = {}
            stack.append("OBS")
            layer = None
        elif context == "MACRO" and words == ["END", lef["macro"]]:
            stack.pop()
        elif context is None and text == "END LIBRARY":
            lef["library_end"] = True
        else:
            raise Unreadable(f"unparsed line {number} of the LEF: {text}")
    if stack:
        raise Unreadable(f"the LEF ends inside {stack[-1]}")
    for part, name in ((lef["macro"], "MACRO"), (lef["size"], "SIZE"), (lef["class"], "CLASS"), (lef["obs"], "OBS"),
                       (lef["pins"] or None, "PIN")):
        if part is None:
            raise Unreadable(f"the LEF has no {name} section")
    if not lef["library_end"]:
        raise Unreadable("the LEF has no END LIBRARY")
    return lef


# geometry

def overlap(first, second):
    return max(first[0], second[0]) < min(first[2], second[2]) and max(first[1], second[1]) < min(first[3], second[3])


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def check(lef, design, options):
    faults = []
    dbu = design["dbu"]
    die = design["die"]
    keepout = tuple(round(value * dbu) for value in options.keepout)

    # outline and class
    if lef["macro"] != design["name"]:
        faults.append(f"MACRO {lef['macro']} is not the DEF's design {design['name']}")
    if lef["class"] != "BLOCK":
        faults.append(f"CLASS {lef['class']}, expected BLOCK")
    if lef["size"] != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"SIZE {show(lef['size'], dbu)} differs from the die {show(die, dbu)}")
    origin = lef["origin"] or (0, 0)
    if origin != (-die[0], -die[1]):
        faults.append(f"ORIGIN {show(origin, dbu)} does not put the die's corner at 0 0")
    if lef["foreign"] and lef["foreign"][1:] != (0, 0):
        faults.append(f"FOREIGN {lef['foreign'][0]} is not at 0 0")

    # file hygiene
    for comment in lef["comments"]:
        if DATE.search(comment) or PATH.search(comment):
            faults.append(f"a comment holds a date or a path: {comment}")

    # the DEF's keep-out
    layers = options.blocked_layers + options.free_layers
    for layer in layers:
        if keepout not in design["routing_blockages"].get(layer, []):
            faults.append(f"the DEF has no routing blockage {show(keepout, dbu)} on {layer}")
    if keepout not in design["placement_blockages"]:
        faults.append(f"the DEF has no placement blockage {show(keepout, dbu)}")

    # pins
    for name in sorted(set(design["pins"]) - set(lef["pins"])):
        faults.append(f"pin {name} is in the DEF and not in the LEF")
    for name in sorted(set(lef["pins"]) - set(design["pins"])):
        faults.append(f"pin {name} is in the LEF and not in the DEF")
    for name in sorted(set(lef["pins"]) & set(design["pins"])):
        mine, theirs = lef["pins"][name], design["pins"][name]
        if mine["direction"] != theirs["direction"]:
            faults.append(f"pin {name} is {mine['direction']} in the LEF and {theirs['direction']} in the DEF")
        use = "CLOCK" if name in design["clock_nets"] else theirs["use"]
        if mine["use"] != use:
            why = ", its net is a clock net in the DEF" if use == "CLOCK" else ""
            faults.append(f"pin {name} has USE {mine['use']}, expected {use}{why}")
        if sorted(mine["shapes"]) != sorted(theirs["shapes"]):
            extra = [shape for shape in mine["shapes"] if shape not in theirs["shapes"]]
            missing = [shape for shape in theirs["shapes"] if shape not in mine["shapes"]]
            faults.append(f"pin {name} shapes differ: the LEF has " +
                          (", ".join(f"{layer} {show(rect, dbu)}" for layer, rect in extra) or "nothing more") +
                          ", the DEF has " +
                          (", ".join(f"{layer} {show(rect, dbu)}" for layer, rect in missing) or "nothing more"))
        for layer, rect in mine["shapes"]:
            if layer in options.free_layers:
                faults.append(f"pin {name} has a shape on {layer}, which is left to the chip")
            if overlap(rect, keepout):
                faults.append(f"pin {name} has a shape in the keep-out at {show(rect, dbu)}")
        if theirs["use"] in ("POWER", "GROUND"):
            stripes = design["stripes"].get(theirs["net"], set())
            for layer, rect in mine["shapes"]:
                if layer != options.supply_layer:
                    faults.append(f"supply pin {name} has a shape on {layer}, not {options.supply_layer}")
                elif rect not in stripes:
                    faults.append(f"supply pin {name} shape {show(rect, dbu)} is no {options.supply_layer} stripe of"
                                  f" net {theirs['net']}")
    supplies = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        faults.append("the DEF has no supply pin")

    # obstructions
    open_area = (die[2] - die[0]) * (die[3] - die[1]) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    for layer in sorted(lef["obs"]):
        if layer not in options.blocked_layers:
            where = "which is left to the chip" if layer in options.free_layers else "which is not to be blocked"
            faults.append(f"obstruction on {layer}, {where}")
    for layer in options.blocked_layers:
        rects = lef["obs"].get(layer, [])
        if not rects:
            faults.append(f"no obstruction on {layer}")
            continue
        for rect in rects:
            if overlap(rect, keepout):
                faults.append(f"obstruction on {layer} at {show(rect, dbu)} reaches into the keep-out")
            if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
                faults.append(f"obstruction on {layer} at {show(rect, dbu)} reaches outside the die")
        covered = union_area([(max(r[0], die[0]), max(r[1], die[1]), min(r[2], die[2]), min(r[3], die[3]))
                              for r in rects if overlap(r, die)])
        inside = union_area([(max(r[0], keepout[0]), max(r[1], keepout[1]), min(r[2], keepout[2]), min(r[3], keepout[3]))
                             for r in rects if overlap(r, keepout)])
        if covered - inside != open_area:
            faults.append(f"obstructions on {layer} leave {(open_area - covered + inside) / dbu ** 2:g} um2 of the"
                          " block outside the keep-out open")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="keep-out in um")
    parser.add_argument("--blocked-layers", nargs="+", required=True, help="layers the obstructions must cover")
    parser.add_argument("--free-layers", nargs="*", default=[], help="layers left to the chip")
    parser.add_argument("--supply-layer", required=True)
    options = parser.parse_args()

    try:
        design = read_def(options.def_path, options.supply_layer)
        lef = read_lef(options.lef, design["dbu"])
    except Unreadable as error:
        print(f"ERROR {error}")
        print("LEF check: cannot judge")
        sys.exit(2)

    faults = check(lef, design, options)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"LEF check: {len(faults)} faults")
        sys.exit(1)
    shapes = sum(len(pin["shapes"]) for pin in lef["pins"].values())
    clocks = sorted(name for name in lef["pins"] if lef["pins"][name]["use"] == "CLOCK")
    print(f"LEF check: pass, {len(lef['pins'])} pins with {shapes} shapes as in the DEF, clocks {' '.join(clocks)},"
          f" supplies on {options.supply_layer}, {' '.join(options.blocked_layers)} blocked outside the keep-out,"
          f" {' '.join(options.free_layers) or 'no layer'} free")


if __name__ == "__main__":
    main()
