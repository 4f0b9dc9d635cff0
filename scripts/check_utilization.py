#!/usr/bin/env python3
"""Utilization of a pwlc DEF over the core less the keep-out."""

import argparse
import re
import sys

RECT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"


class ParseError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
        found = 0
        kind = name = None
        size = None
        cell_class = ""
        for line in lines:
            words = line.split()
            if not words:
                continue
            if kind is None:
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name, size, cell_class = words[0], words[1], None, ""
                continue
            if words[0] == "SIZE" and size is None:
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if not match:
                    raise ParseError(f"{path}: unparsed SIZE of {name}: {line.strip()}")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "CLASS" and not cell_class:
                cell_class = " ".join(words[1:]).rstrip(" ;")
            elif words == ["END", name]:
                if size is None:
                    raise ParseError(f"{path}: {kind.lower()} {name} has no SIZE")
                if kind == "SITE":
                    sites[name] = size
                else:
                    masters[name] = {"width": size[0], "height": size[1], "class": cell_class}
                found += 1
                kind = None
        if kind is not None:
            raise ParseError(f"{path}: {kind.lower()} {name} has no END")
        if not found:
            raise ParseError(f"{path}: no MACRO or SITE with a SIZE")
    return masters, sites


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        return None, None
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")

    if not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
        raise ParseError("no END DESIGN, the DEF is cut short")

    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise ParseError("no UNITS DISTANCE MICRONS line")
    dbu = float(match.group(1))

    match = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not match:
        raise ParseError("no DIEAREA")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))
    if len(points) != 2:
        raise ParseError(f"DIEAREA is not a rectangle: {match.group(0).strip()}")
    die = tuple(int(value) / dbu for point in points for value in point)

    rows = []
    for line in re.findall(r"^\s*ROW\s.*$", text, re.M):
        match = re.match(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                         r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line)
        if not match:
            raise ParseError(f"unparsed row: {line.strip()}")
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({
            "site": site,
            "x": int(x) / dbu,
            "y": int(y) / dbu,
            "count_x": int(count_x),
            "count_y": int(count_y),
            "step_x": int(step_x or 0) / dbu,
            "step_y": int(step_y or 0) / dbu,
        })
    if not rows:
        raise ParseError("no ROW statements")

    declared, body = section(text, "COMPONENTS")
    if body is None:
        raise ParseError("no COMPONENTS section")
    components = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)((?: \+ .*)?)$", statement)
        if not match:
            raise ParseError(f"unparsed component: {statement[:100]}")
        name, master, options = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)\b", options)
        components.append({
            "name": name,
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
        })
    if len(components) != declared:
        raise ParseError(f"COMPONENTS declares {declared} and holds {len(components)}")
    return {"dbu": dbu, "die": die, "rows": rows, "components": components}


def core_box(rows, sites):
    boxes = []
    for row in rows:
        if row["site"] not in sites:
            raise ParseError(f"site {row['site']} of a row is in no LEF")
        width, height = sites[row["site"]]
        boxes.append((
            row["x"],
            row["y"],
            row["x"] + max(row["count_x"] - 1, 0) * row["step_x"] + width,
            row["y"] + max(row["count_y"] - 1, 0) * row["step_y"] + height,
        ))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def kind_of(name, masters):
    cell_class = masters[name]["class"]
    if cell_class.split()[:1] in (["BLOCK"], ["RING"], ["PAD"]):
        return "macro"
    if cell_class == "CORE SPACER" or re.match(r"sg13g2_(fill|decap)_", name):
        return "fill"
    if cell_class == "CORE WELLTAP" or cell_class.startswith("ENDCAP") or "tap" in name:
        return "tap"
    if cell_class in ("CORE TIEHIGH", "CORE TIELOW") or re.match(r"sg13g2_tie(hi|lo)$", name):
        return "tie"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--keepout-um", type=float, default=200.0,
                        help="side of the keep-out square at the die's south-west corner")
    parser.add_argument("--max-pct", type=float, help="fail above this utilization")
    parser.add_argument("--min-pct", type=float, help="fail below this utilization")
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        design = read_def(args.def_path)
        core = core_box(design["rows"], sites)
    except ParseError as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    unknown = sorted({component["master"] for component in design["components"]} - set(masters))
    for master in unknown:
        users = [component["name"] for component in design["components"] if component["master"] == master]
        more = f" and {len(users) - 1} more" if len(users) > 1 else ""
        faults.append(f"master {master} is in no LEF, used by {users[0]}{more}")

    counts = {"cell": 0, "tie": 0, "fill": 0, "tap": 0, "macro": 0}
    areas = {"cell": 0.0, "tie": 0.0, "fill": 0.0, "tap": 0.0, "macro": 0.0}
    unplaced = 0
    for component in design["components"]:
        if component["master"] not in masters:
            continue
        master = masters[component["master"]]
        kind = kind_of(component["master"], masters)
        areas[kind] += master["width"] * master["height"]
        if component["status"] == "UNPLACED":
            unplaced += 1
        else:
            counts[kind] += 1

    die = design["die"]
    keepout = (die[0], die[1], die[0] + args.keepout_um, die[1] + args.keepout_um)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    available = core_area - overlap(core, keepout)
    cell_area = areas["cell"] + areas["tie"]
    macro_area = areas["macro"]

    if cell_area <= 0:
        faults.append("no standard cell area")
    if macro_area <= 0:
        faults.append("no macro area")
    if available <= 0:
        faults.append(f"core less keep-out is {available:.1f} um2")
    utilization = 100.0 * (cell_area + macro_area) / available if available > 0 else float("nan")

    rows = [
        ("die", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}", "um"),
        ("core, from the rows", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}", "um"),
        ("core area", f"{core_area:.0f}", "um2"),
        ("keep-out inside the core", f"{overlap(core, keepout):.0f}", "um2"),
        ("core less keep-out", f"{available:.0f}", "um2"),
        ("cell area, without fill and tap", f"{cell_area:.0f}", "um2"),
        ("macro area", f"{macro_area:.0f}", "um2"),
        ("utilization", f"{utilization:.1f}", "%"),
        ("cells placed", f"{sum(counts[kind] for kind in ('cell', 'tie', 'fill', 'tap'))}", ""),
        ("cells placed, without tie, fill and tap", f"{counts['cell']}", ""),
        ("tie cells", f"{counts['tie']}", ""),
        ("fill and decap cells", f"{counts['fill']}", ""),
        ("tap cells", f"{counts['tap']}", ""),
        ("macros placed", f"{counts['macro']}", ""),
        ("unplaced instances", f"{unplaced}", ""),
    ]
    print(f"utilization of {args.def_path}")
    for label, value, unit in rows:
        print(f"  {label:<42} {value:>20} {unit}".rstrip())

    if args.max_pct is not None and not utilization <= args.max_pct:
        faults.append(f"utilization {utilization:.1f}% is above the limit of {args.max_pct:g}%")
    if args.min_pct is not None and not utilization >= args.min_pct:
        faults.append(f"utilization {utilization:.1f}% is below the limit of {args.min_pct:g}%")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    limits = []
    if args.min_pct is not None:
        limits.append(f"at least {args.min_pct:g}%")
    if args.max_pct is not None:
        limits.append(f"at most {args.max_pct:g}%")
    print(f"PASS utilization {utilization:.1f}%" + (f", {' and '.join(limits)}" if limits else ", no limit set"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
