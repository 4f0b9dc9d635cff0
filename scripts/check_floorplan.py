#!/usr/bin/env python3
"""Check a placed pwlc DEF and the layout flow's settings against the floorplan and scan plan."""

import argparse
import math
import re
import sys

KEEPOUT = 200.0
TARGET_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 4.0
LANE_CLEARANCE = 20.0
CAPTURE_REACH = 40.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MACRO_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
EDGE_TOLERANCE = 1.0
ROW_HEIGHT = 3.78

# DEF orientation names of R0 and MX
ORIENT_R0 = "N"
ORIENT_MX = "FS"


class CheckError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise CheckError("no cell sizes found in the LEF files")
    return sizes


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            match = re.match(r"([A-Z_]+)\s*[:=]\s*(.*)$", line)
            if not match:
                raise CheckError(f"unparsed settings line: {line}")
            settings[match.group(1)] = match.group(2).strip()
    return settings


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else None


def statements(body):
    return [s.strip() for s in body.split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}

    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise CheckError("DEF has no UNITS line")
    dbu = float(match.group(1))
    design["dbu"] = dbu

    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise CheckError("DEF has no rectangular DIEAREA")
    design["die"] = tuple(int(v) / dbu for v in match.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        _, x, y, count, _, step, _ = match.groups()
        rows.append((int(x) / dbu, int(y) / dbu, (int(x) + int(count) * int(step)) / dbu))
    if not rows:
        raise CheckError("DEF has no rows")
    design["rows"] = rows

    body = section(text, "COMPONENTS")
    if body is None:
        raise CheckError("DEF has no COMPONENTS section")
    components = {}
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "raw_x": int(place.group(2)) if place else None,
            "raw_y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    body = section(text, "PINS")
    if body is None:
        raise CheckError("DEF has no PINS section")
    pins = {}
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            raise CheckError(f"unparsed pin: {statement[:80]}")
        name = match.group(1).replace("\\", "")
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "special": "+ SPECIAL" in statement,
            "layers": layers,
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
        }
    design["pins"] = pins

    nets = {}
    body = section(text, "NETS")
    if body is None:
        raise CheckError("DEF has no NETS section")
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)(.*)$", statement, re.S)
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        wires = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest)
        nets[name.replace("\\", "")] = {
            "connections": [(inst.replace("\\", ""), pin) for inst, pin in connections],
            "layers": wires,
        }
    design["nets"] = nets

    body = section(text, "SPECIALNETS")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body)) if body else set()

    blockages = []
    body = section(text, "BLOCKAGES")
    if body:
        for statement in statements(body):
            kind = re.match(r"-\s+(LAYER\s+\S+|PLACEMENT)", statement)
            for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                blockages.append((kind.group(1).replace("LAYER ", ""), tuple(int(v) / dbu for v in rect)))
    design["blockages"] = blockages
    return design


def placed_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def pin_side(pin, die):
    x0, y0, x1, y1 = die
    if abs(pin["x"] - x0) <= EDGE_TOLERANCE:
        return "west"
    if abs(pin["x"] - x1) <= EDGE_TOLERANCE:
        return "east"
    if abs(pin["y"] - y0) <= EDGE_TOLERANCE:
        return "south"
    if abs(pin["y"] - y1) <= EDGE_TOLERANCE:
        return "north"
    return "inside"


def expected_side(name):
    if re.match(r"(lane\d_data|fclk\d)", name):
        return "west"
    if re.match(r"dec_", name):
        return "east"
    if re.match(r"(ring_|core_clk$|rst_n$)", name):
        return "north"
    if re.match(r"scan_", name):
        return "south"
    return None


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     ... and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"ok   {name}" + (f": {detail}" if detail else ""))


def macro_table(design):
    macros = {}
    for name, component in design["components"].items():
        if component["master"] != MACRO_MASTER:
            continue
        match = re.match(r"u_bank([0-3])[./]u_(even|odd)[./]u_macro$", name)
        if not match:
            raise CheckError(f"macro {name} has no table position")
        macros[(int(match.group(1)), match.group(2))] = (name, component)
    if len(macros) != 8:
        raise CheckError(f"found {len(macros)} table macros, expected 8")
    return macros


def check_utilization(checker, design, sizes):
    x0 = min(row[0] for row in design["rows"])
    x1 = max(row[2] for row in design["rows"])
    y0 = min(row[1] for row in design["rows"])
    y1 = max(row[1] for row in design["rows"]) + ROW_HEIGHT
    die = design["die"]
    keepout = (die[0], die[1], die[0] + KEEPOUT, die[1] + KEEPOUT)
    cut_x = max(0.0, min(keepout[2], x1) - max(keepout[0], x0))
    cut_y = max(0.0, min(keepout[3], y1) - max(keepout[1], y0))
    area = (x1 - x0) * (y1 - y0) - cut_x * cut_y
    used = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / area
    faults = []
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.1f}% of {area:.0f} um2, target {TARGET_UTILIZATION}% "
                      f"within {UTILIZATION_TOLERANCE} points")
    checker.report("utilization over the core less the keep-out", faults, f"{utilization:.1f}%")


def check_keepout(checker, design, sizes):
    die = design["die"]
    keepout = (die[0], die[1], die[0] + KEEPOUT, die[1] + KEEPOUT)
    faults = []
    for name, component in design["components"].items():
        if component["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        if overlaps(placed_box(component, sizes), keepout):
            faults.append(f"{name} lies in the keep-out")
    for row_x0, row_y, row_x1 in design["rows"]:
        if overlaps((row_x0, row_y, row_x1, row_y + ROW_HEIGHT), keepout):
            faults.append(f"a row at y {row_y} enters the keep-out")
    for name, pin in design["pins"].items():
        if pin["special"] or pin["x"] is None:
            continue
        if keepout[0] <= pin["x"] <= keepout[2] and keepout[1] <= pin["y"] <= keepout[3]:
            faults.append(f"pin {name} lies on the keep-out's edge")
    blocked = {kind for kind, rect in design["blockages"] if covers(rect, keepout)}
    for kind in ["PLACEMENT"] + SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]:
        if kind not in blocked:
            faults.append(f"no {kind} blockage covers the keep-out")
    checker.report("keep-out corner", faults)


def check_pins(checker, design, sizes, macros):
    die = design["die"]
    macro_height = sizes[MACRO_MASTER][1]
    pins = design["pins"]
    faults = []
    for name, pin in pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        side = pin_side(pin, die)
        wanted = expected_side(name)
        if wanted is None:
            faults.append(f"pin {name} has no planned side")
        elif side != wanted:
            faults.append(f"pin {name} is on the {side} side, planned {wanted}")
        for layer in pin["layers"]:
            if layer not in PIN_LAYERS:
                faults.append(f"pin {name} is on {layer}")
    checker.report("pin sides and layers", faults)

    faults = []
    groups = {}
    for lane in range(4):
        names = [f"lane{lane}_data[{bit}]" for bit in range(12)] + [f"fclk{lane}"]
        missing = [name for name in names if name not in pins or pins[name]["y"] is None]
        if missing:
            faults.append(f"lane {lane} lacks pins {missing}")
            continue
        ordered = sorted(names, key=lambda name: pins[name]["y"])
        low = pins[ordered[0]]["y"]
        high = pins[ordered[-1]]["y"]
        groups[lane] = (low, high)
        if ordered[6] != f"fclk{lane}":
            faults.append(f"fclk{lane} is not in the middle of its group")
        if high - low > 13 * 6.0:
            faults.append(f"lane {lane} pins spread over {high - low:.1f} um")
        others = [name for name, pin in pins.items() if not pin["special"] and name not in names
                  and pin["x"] is not None and pin_side(pin, die) == "west" and low < pin["y"] < high]
        if others:
            faults.append(f"lane {lane} group holds other pins {others}")
    if 0 in groups and groups[0][0] < die[1] + KEEPOUT + LANE_CLEARANCE:
        faults.append(f"lane 0 group starts {groups[0][0] - die[1] - KEEPOUT:.1f} um north of the keep-out, "
                      f"needs {LANE_CLEARANCE}")
    checker.report("lane pin groups", faults,
                   ", ".join(f"lane {lane} {low:.1f}-{high:.1f} um" for lane, (low, high) in sorted(groups.items())))

    faults = []
    column_x0 = min(component["x"] for _, component in macros.values())
    for phase in range(4):
        bottom = macros[(phase, "odd")][1]["y"]
        top = macros[(phase, "even")][1]["y"] + macro_height
        for bit in range(14):
            pin = pins.get(f"dec_data{phase}[{bit}]")
            if pin is None or pin["y"] is None or not bottom <= pin["y"] <= top:
                faults.append(f"dec_data{phase}[{bit}] is not at stripe {phase}")
    for name, pin in pins.items():
        if pin["special"] or pin["x"] is None:
            continue
        if name.startswith("ring_") and pin["x"] >= column_x0:
            faults.append(f"{name} is not west of the macro column")
        if name.startswith("scan_") and pin["x"] < die[0] + KEEPOUT:
            faults.append(f"{name} is not east of the keep-out")
    if "core_clk" in pins and abs(pins["core_clk"]["x"] - column_x0) > 20.0:
        faults.append(f"core_clk is {pins['core_clk']['x'] - column_x0:.1f} um from the macro column's west edge")
    checker.report("output, ring, clock and scan pin places", faults)


def check_capture(checker, design, sizes):
    pins = design["pins"]
    faults = []
    worst = 0.0
    for lane in range(4):
        names = [f"lane{lane}_data[{bit}]" for bit in range(12)] + [f"fclk{lane}"]
        if any(name not in pins or pins[name]["y"] is None for name in names):
            faults.append(f"lane {lane} pins missing")
            continue
        low = min(pins[name]["y"] for name in names)
        high = max(pins[name]["y"] for name in names)
        edge = pins[names[0]]["x"]
        flops = [(name, component) for name, component in design["components"].items()
                 if re.match(rf"u_lane{lane}[./]capture(_reg)?\[?\d", name)
                 and re.match(r"sg13g2_s?df", component["master"])]
        if len(flops) != 12:
            faults.append(f"lane {lane} has {len(flops)} capture flops, expected 12")
        for name, component in flops:
            box = placed_box(component, sizes)
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            dy = max(0.0, low - y, y - high)
            distance = math.hypot(x - edge, dy)
            worst = max(worst, distance)
            if distance > CAPTURE_REACH:
                faults.append(f"{name} is {distance:.1f} um from its pins")
    checker.report("capture flops beside their pins", faults, f"farthest {worst:.1f} um")


def check_macros(checker, design, sizes, macros):
    die = design["die"]
    faults = []
    boxes = []
    for (phase, kind), (name, component) in sorted(macros.items()):
        wanted = ORIENT_MX if kind == "odd" else ORIENT_R0
        if component["orient"] != wanted:
            faults.append(f"{name} is {component['orient']}, planned {wanted}")
        if component["status"] not in ("FIXED", "FIRM"):
            faults.append(f"{name} is {component['status']}, not fixed")
        if component["raw_x"] % 5 or component["raw_y"] % 5:
            faults.append(f"{name} is off the 0.005 um manufacturing grid")
        box = placed_box(component, sizes)
        if not covers(die, box):
            faults.append(f"{name} leaves the die")
        for other_name, other_box in boxes:
            if overlaps(box, other_box):
                faults.append(f"{name} overlaps {other_name}")
        boxes.append((name, box))
    macro_height = sizes[MACRO_MASTER][1]
    columns = {round(component["x"], 3) for _, component in macros.values()}
    if len(columns) != 1:
        faults.append(f"macros stand in {len(columns)} columns")
    for phase in range(4):
        odd = macros[(phase, "odd")][1]
        even = macros[(phase, "even")][1]
        if even["y"] <= odd["y"]:
            faults.append(f"stripe {phase}: even macro is not above odd macro")
        if phase < 3:
            gap = macros[(phase + 1, "odd")][1]["y"] - even["y"] - macro_height
            if abs(gap - 20.0) > 1.0:
                faults.append(f"stripes {phase} and {phase + 1}: macros {gap:.2f} um apart, planned 20")
    checker.report("macro placement and orientation", faults)


def check_layers(checker, design, settings):
    faults = []
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        value = settings.get(key)
        if value is None:
            faults.append(f"setting {key} missing")
        elif value not in SIGNAL_LAYERS:
            faults.append(f"{key} is {value}")
    if settings.get("MAX_ROUTING_LAYER") not in (None, "Metal5"):
        faults.append("signals must be allowed up to Metal5 and no further")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"net {name} is routed on {layer}")
                break
    checker.report("signal routing layers Metal1 to Metal5", faults)

    faults = []
    if "TopMetal2" in design["special_layers"]:
        faults.append("the power grid uses TopMetal2")
    for name, pin in design["pins"].items():
        if "TopMetal2" in pin["layers"]:
            faults.append(f"pin {name} is on TopMetal2")
    for name, net in design["nets"].items():
        if "TopMetal2" in net["layers"]:
            faults.append(f"net {name} uses TopMetal2")
    for key, value in settings.items():
        if "TopMetal2" in value.split():
            faults.append(f"setting {key} names TopMetal2")
    checker.report("nothing on TopMetal2", faults)


def check_scan(checker, design, spare_pattern=None):
    components = design["components"]
    drivers = {}
    sce = {}
    tied_low = set()
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master", "")
            if pin in ("X", "Y") and re.match(r"sg13g2_(buf|inv)_", master):
                drivers[name] = inst
            if pin == "L_LO" and master == "sg13g2_tielo":
                tied_low.add(name)
            if pin == "SCE":
                sce[inst] = name
    input_net = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            if pin == "A" and inst in components:
                input_net[inst] = name

    faults = []
    flops = 0
    spares = 0
    for name, component in components.items():
        master = component["master"]
        if re.match(r"sg13g2_df", master):
            faults.append(f"{name} is a plain flop ({master})")
            continue
        if not re.match(r"sg13g2_sdf", master):
            continue
        # A spare flop is counted apart only while its scan enable is still
        # tied low. Once a fix has used it, it must be enabled by scan_en.
        if spare_pattern and spare_pattern.search(name) and sce.get(name) in tied_low:
            spares += 1
            continue
        flops += 1
        net = sce.get(name)
        inversions = 0
        for _ in range(64):
            if net is None or net == "scan_en":
                break
            buffer = drivers.get(net)
            if buffer is None:
                net = None
                break
            if components[buffer]["master"].startswith("sg13g2_inv"):
                inversions += 1
            net = input_net.get(buffer)
        if net != "scan_en" or inversions % 2:
            faults.append(f"{name} SCE is not driven by scan_en")
    if flops == 0:
        faults.append("no scan flops found")
    if spare_pattern and spares == 0:
        faults.append(f"no spare flop matches {spare_pattern.pattern}")
    counted = f", {spares} spare flops apart" if spare_pattern else ""
    checker.report("scan flops enabled by scan_en", faults, f"{flops} scan flops{counted}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--spare-flops", metavar="PATTERN",
                        help="name pattern of spare flops, whose scan enable is tied off")
    args = parser.parse_args()

    checker = Checker()
    try:
        sizes = read_lef_sizes(args.lef)
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
        macros = macro_table(design)
        check_utilization(checker, design, sizes)
        check_keepout(checker, design, sizes)
        check_macros(checker, design, sizes, macros)
        check_pins(checker, design, sizes, macros)
        check_capture(checker, design, sizes)
        check_layers(checker, design, settings)
        check_scan(checker, design, re.compile(args.spare_flops) if args.spare_flops else None)
    except (CheckError, OSError, KeyError, ValueError) as error:
        checker.failed += 1
        print(f"FAIL could not check: {error}")
    print(f"floorplan rules: {checker.passed} hold, {checker.failed} broken")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
