#!/usr/bin/env python3
"""Cluster places and cell sites of the spare cells, from a routed pwlc DEF."""

import argparse
import bisect
import math
import re
import sys
from collections import defaultdict

import numpy

from check_utilization import ParseError, kind_of, read_def, read_lefs

# cluster contents, in the order they are placed
# Single cells go first so that they sit at the middle. The flops follow on
# the longest free runs, then the pairs alternate.
CLUSTER = [
    ("xor", "sg13g2_xor2_1"),
    ("xnor", "sg13g2_xnor2_1"),
    ("aoi", "sg13g2_a21oi_1"),
    ("oai", "sg13g2_o21ai_1"),
    ("delay", "sg13g2_dlygate4sd3_1"),
    ("flop", "sg13g2_sdfrbp_1"),
    ("flop", "sg13g2_sdfrbp_1"),
    ("mux", "sg13g2_mux2_1"),
    ("nand", "sg13g2_nand2_1"),
    ("nor", "sg13g2_nor2_1"),
    ("inv", "sg13g2_inv_2"),
    ("buf", "sg13g2_buf_4"),
    ("buf", "sg13g2_buf_4"),
    ("mux", "sg13g2_mux2_1"),
    ("nand", "sg13g2_nand2_1"),
    ("nor", "sg13g2_nor2_1"),
    ("inv", "sg13g2_inv_2"),
    ("buf", "sg13g2_buf_4"),
    ("buf", "sg13g2_buf_4"),
    ("diode", "sg13g2_antennanp"),
    ("diode", "sg13g2_antennanp"),
]
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
TIE_LOW_COUNT = 6
TIE_PINS = 8


def read_pins(paths):
    """Signal input pins of each cell, in LEF order."""
    pins = defaultdict(list)
    for path in paths:
        with open(path) as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                elif macro and words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                    pins[macro].append(pin)
                elif macro and words == ["END", pin]:
                    pin = None
                elif macro and words == ["END", macro]:
                    macro = None
    return pins


def placed_components(path):
    """Location and master of every component, with the DEF's regions."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise ParseError("no COMPONENTS section")
    placed = []
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise ParseError(f"unplaced or unparsed component: {statement[:100]}")
        name, master, x, y, orient = match.groups()
        placed.append((name, master, int(x), int(y), orient))
    regions = []
    body = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if body:
        for statement in body.group(1).split(";"):
            match = re.match(r"\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                regions.append((match.group(1), *[int(value) for value in match.groups()[1:]]))
    return placed, regions


class Rows:
    """Free runs of sites in each row once fill is lifted, in sites."""

    def __init__(self, layout, components, masters, sites, regions):
        dbu = layout["dbu"]
        self.dbu = dbu
        self.rows = []
        for row in layout["rows"]:
            width, height = sites[row["site"]]
            self.site = int(round(width * dbu))
            self.height = int(round(height * dbu))
            x0 = int(round(row["x"] * dbu))
            self.rows.append({"x0": x0, "y": int(round(row["y"] * dbu)), "sites": row["count_x"],
                              "orient": None, "free": [(0, row["count_x"])]})
        self.rows.sort(key=lambda row: (row["y"], row["x0"]))
        self.row_y = [row["y"] for row in self.rows]
        self.by_y = defaultdict(list)
        for row in self.rows:
            self.by_y[row["y"]].append(row)
        orients = {}
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+)", open(layout["path"]).read(), re.M):
            orients[(int(match.group(1)), int(match.group(2)))] = match.group(3)
        for row in self.rows:
            row["orient"] = orients[(row["x0"], row["y"])]
        for name, master, x, y, orient in components:
            if kind_of(master, masters) == "fill":
                continue
            width = int(round(masters[master]["width"] * dbu))
            height = int(round(masters[master]["height"] * dbu))
            self.block(x, y, x + width, y + height)
        for name, x0, y0, x1, y1 in regions:
            self.block(x0, y0, x1, y1)

    def block(self, x0, y0, x1, y1):
        for y, rows in self.by_y.items():
            if y + self.height <= y0 or y >= y1:
                continue
            for row in rows:
                low = max(0, (x0 - row["x0"]) // self.site)
                high = min(row["sites"], -(-(x1 - row["x0"]) // self.site))
                if low >= high:
                    continue
                kept = []
                for a, b in row["free"]:
                    if b <= low or a >= high:
                        kept.append((a, b))
                        continue
                    if a < low:
                        kept.append((a, low))
                    if b > high:
                        kept.append((high, b))
                row["free"] = kept

    def near(self, x, y, reach):
        low = bisect.bisect_left(self.row_y, y - reach - self.height / 2)
        high = bisect.bisect_right(self.row_y, y + reach - self.height / 2)
        for row in self.rows[low:high]:
            if abs(row["y"] + self.height / 2 - y) <= reach:
                yield row

    def best_site(self, x, y, width_sites, reach):
        """Nearest free place for a cell centred as close to (x, y) as it can be."""
        best = None
        for row in self.near(x, y, reach):
            centre_y = row["y"] + self.height / 2
            for a, b in row["free"]:
                if b - a < width_sites:
                    continue
                ideal = (x - row["x0"]) / self.site - width_sites / 2
                start = int(round(min(max(ideal, a), b - width_sites)))
                centre_x = row["x0"] + (start + width_sites / 2) * self.site
                distance = abs(centre_x - x) + abs(centre_y - y)
                if abs(centre_x - x) > reach:
                    continue
                if best is None or distance < best[0]:
                    best = (distance, row, start)
        return best

    def take(self, row, start, width_sites):
        kept = []
        for a, b in row["free"]:
            if start >= a and start + width_sites <= b:
                if a < start:
                    kept.append((a, start))
                if start + width_sites < b:
                    kept.append((start + width_sites, b))
            else:
                kept.append((a, b))
        row["free"] = kept

    def room(self, x, y, half):
        """Free length and number of flop runs within a box around (x, y), in um."""
        total = 0
        runs = 0
        for row in self.near(x, y, half):
            for a, b in row["free"]:
                left = row["x0"] + a * self.site
                right = row["x0"] + b * self.site
                left = max(left, x - half)
                right = min(right, x + half)
                if right > left:
                    total += right - left
                    runs += int((right - left) // self.flop_width)
        return total / self.dbu, runs


def region_of(x, y, macros):
    column_x0 = min(box[0] for box in macros)
    column_x1 = max(box[2] for box in macros)
    if x < column_x0:
        return "west"
    if x > column_x1:
        return "east"
    stripe = sum(1 for box in macros if box[3] <= y) // 2
    return f"channel{min(stripe, 3)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout without spares")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--reach-um", type=float, default=200.0, help="worst distance to a spare of each kind")
    parser.add_argument("--margin-um", type=float, default=25.0,
                        help="part of the reach kept for a cell's offset from its cluster's centre")
    parser.add_argument("--box-um", type=float, default=20.0, help="half the side of a cluster's box")
    parser.add_argument("--spread-um", type=float, default=30.0, help="half the side of the widest box allowed")
    parser.add_argument("--room", type=float, default=1.2, help="free row in a box, in clusters")
    parser.add_argument("--rounds", type=int, default=8, help="rounds of moving and dropping clusters")
    parser.add_argument("--out", required=True, help="plan for the layout script")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        layout = read_def(args.def_path)
        layout["path"] = args.def_path
        components, regions = placed_components(args.def_path)
    except (ParseError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    pins = read_pins(args.lef)
    for kind, master in CLUSTER + [("tie", TIE_LOW), ("tie", TIE_HIGH)]:
        if master not in masters:
            print(f"FAIL cell {master} is in no LEF")
            return 1
    dbu = layout["dbu"]

    existing = [component for component in components if component[0].startswith("spare_")]
    if existing:
        print(f"FAIL the layout holds spare cells already ({existing[0][0]})")
        return 1

    rows = Rows(layout, components, masters, sites, regions)
    rows.flop_width = masters["sg13g2_sdfrbp_1"]["width"] * dbu

    macros = []
    function = []
    ring_cells = []
    for name, master, x, y, orient in components:
        kind = kind_of(master, masters)
        width = masters[master]["width"] * dbu
        height = masters[master]["height"] * dbu
        if kind == "macro":
            macros.append((x, y, x + width, y + height))
        elif kind != "fill":
            function.append((x + width / 2, y + height / 2))
            if re.match(r"u_ring[./]", name):
                ring_cells.append((x + width / 2, y + height / 2))
    if not macros or not function:
        print("FAIL no macros or no cells in the layout")
        return 1
    cells = numpy.array(function)
    capture = [region for region in regions if region[0].startswith("capture")]
    if len(capture) != 4:
        print(f"FAIL {len(capture)} lane capture regions, expected 4")
        return 1
    if not ring_cells:
        print("FAIL no cell of the ring node")
        return 1

    # candidate centres
    # A candidate needs the cluster's row length with a fifth to spare in its
    # box, and three flop runs within the widest box, since the single cells
    # may cut one.
    need = sum(masters[master]["width"] for kind, master in CLUSTER)
    need += (TIE_LOW_COUNT + 1) * masters[TIE_LOW]["width"]
    step = 10.0 * dbu
    candidates = []
    row_ys = sorted(set(rows.row_y))[2::4]
    for row in [row for row in rows.rows if row["y"] in set(row_ys)]:
        y = row["y"] + rows.height / 2
        for x in numpy.arange(row["x0"] + step / 2, row["x0"] + row["sites"] * rows.site, step):
            total, runs = rows.room(x, y, args.box_um * dbu)
            if total < args.room * need:
                continue
            if rows.room(x, y, args.spread_um * dbu)[1] < 3:
                continue
            candidates.append((x, y))
    candidates = numpy.array(candidates)
    if not len(candidates):
        print("FAIL no place has room for a cluster")
        return 1

    # fixed clusters: beside each lane's capture box and in the ring node
    def nearest_candidate(x, y, taken):
        distance = numpy.abs(candidates[:, 0] - x) + numpy.abs(candidates[:, 1] - y)
        for index in numpy.argsort(distance):
            if index not in taken:
                return int(index)
        return None

    chosen = []
    fixed = []
    for name, x0, y0, x1, y1 in capture:
        index = nearest_candidate(x1 + 20 * dbu, (y0 + y1) / 2, chosen)
        chosen.append(index)
        fixed.append(index)
    ring_centre = numpy.array(ring_cells).mean(axis=0)
    index = nearest_candidate(*ring_centre, chosen)
    chosen.append(index)
    fixed.append(index)

    # cover of every cell of the function
    # Cells are taken in 10 um bins for the greedy cover, with the bin's size
    # kept out of the reach, then the cover is checked cell by cell.
    radius = (args.reach_um - args.margin_um) * dbu
    bins = defaultdict(int)
    bin_size = 10.0 * dbu
    for x, y in function:
        bins[(int(x // bin_size), int(y // bin_size))] += 1
    keys = list(bins)
    bin_xy = numpy.array([((i + 0.5) * bin_size, (j + 0.5) * bin_size) for i, j in keys])
    weight = numpy.array([bins[key] for key in keys], dtype=numpy.float32)
    covers = numpy.zeros((len(candidates), len(keys)), dtype=numpy.float32)
    for first in range(0, len(candidates), 500):
        part = candidates[first:first + 500]
        covers[first:first + 500] = (numpy.abs(part[:, None, 0] - bin_xy[None, :, 0])
                                     + numpy.abs(part[:, None, 1] - bin_xy[None, :, 1])) <= radius - bin_size
    uncovered = numpy.ones(len(keys), dtype=bool)
    for index in chosen:
        uncovered &= covers[index] == 0
    while uncovered.any():
        gain = covers @ uncovered.astype(numpy.float32)
        best = int(numpy.argmax(gain))
        if gain[best] <= 0:
            # bins that no candidate reaches with the bin allowance
            break
        chosen.append(best)
        uncovered &= covers[best] == 0

    # exact check on the cells, adding the nearest candidate to the worst cell
    def worst(centres):
        points = candidates[centres]
        distance = (numpy.abs(cells[:, None, 0] - points[None, :, 0])
                    + numpy.abs(cells[:, None, 1] - points[None, :, 1])).min(axis=1)
        index = int(numpy.argmax(distance))
        return distance[index], index, distance

    while True:
        farthest, index, distance = worst(chosen)
        if farthest <= radius:
            break
        added = nearest_candidate(*cells[index], chosen)
        if added is None:
            print("FAIL no candidate left for the cover")
            return 1
        chosen.append(added)

    # drop clusters that the others make redundant, the last chosen first
    def prune(chosen):
        for index in list(reversed(chosen)):
            if index in fixed:
                continue
            trial = [other for other in chosen if other != index]
            if worst(trial)[0] <= radius:
                chosen = trial
        return chosen

    # Each round moves every cluster to the candidate that best serves the
    # cells nearest to it, then drops those that became redundant.
    chosen = prune(chosen)
    for round_number in range(args.rounds):
        before = len(chosen)
        points = candidates[chosen]
        owner = (numpy.abs(cells[:, None, 0] - points[None, :, 0])
                 + numpy.abs(cells[:, None, 1] - points[None, :, 1])).argmin(axis=1)
        moved = list(chosen)
        for slot, index in enumerate(chosen):
            if index in fixed:
                continue
            mine = cells[owner == slot]
            if not len(mine):
                continue
            box = (mine.min(axis=0) + mine.max(axis=0)) / 2
            near = numpy.argsort(numpy.abs(candidates[:, 0] - box[0]) + numpy.abs(candidates[:, 1] - box[1]))[:40]
            spans = [(numpy.abs(mine[:, 0] - candidates[c][0]) + numpy.abs(mine[:, 1] - candidates[c][1])).max()
                     for c in near]
            best = int(near[int(numpy.argmin(spans))])
            if best not in moved:
                moved[slot] = best
        if worst(moved)[0] <= radius:
            chosen = prune(moved)
        if len(chosen) == before:
            break
    farthest = worst(chosen)[0]

    # clusters from south to north, west to east within 100 um bands
    order = sorted(chosen, key=lambda index: (int(candidates[index][1] // (100 * dbu)), candidates[index][0]))
    clusters = []
    for number, index in enumerate(order):
        x, y = candidates[index]
        region = region_of(x, y, macros)
        if index in fixed:
            region = "ring" if index == fixed[-1] else capture[fixed.index(index)][0]
        clusters.append({"id": number, "x": x, "y": y, "region": region})
    width = len(str(len(clusters) - 1))

    # cell sites
    plan = []
    faults = []
    for cluster in clusters:
        name = f"spare_{cluster['id']:0{width}d}"
        cluster["name"] = name
        count = defaultdict(int)
        placed = []
        for kind, master in CLUSTER:
            cell = f"{name}_{kind}{count[kind]}"
            count[kind] += 1
            placed.append(place(rows, cell, master, cluster, masters, dbu, args, faults))
        ties = tie_groups(placed, pins, cluster)
        for number, group in enumerate(ties):
            x = sum(cell["x"] for cell, pin in group) / len(group)
            y = sum(cell["y"] for cell, pin in group) / len(group)
            tie = place(rows, f"{name}_tie{number}", TIE_LOW, {**cluster, "x": x, "y": y}, masters, dbu, args,
                        faults)
            tie["loads"] = [f"{cell['name']}/{pin}" for cell, pin in group]
            placed.append(tie)
        placed.append(place(rows, f"{name}_tie{len(ties)}", TIE_HIGH, cluster, masters, dbu, args, faults))
        cluster["cells"] = placed
        boxes = [cell["box"] for cell in placed if cell["box"]]
        if boxes:
            cluster["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                              max(b[2] for b in boxes), max(b[3] for b in boxes))
        plan.extend(placed)

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"# written by scripts/spare_plan.py from {args.def_path}\n")
        for cluster in clusters:
            handle.write(f"cluster {cluster['name']} {cluster['x'] / dbu:.2f} {cluster['y'] / dbu:.2f} "
                         f"{cluster['region']}\n")
        for cell in plan:
            handle.write(f"cell {cell['name']} {cell['master']} {cell['location'][0]} {cell['location'][1]} "
                         f"{cell['orient']}\n")
        for cell in plan:
            if cell.get("loads"):
                handle.write(f"tie {cell['name']} {' '.join(cell['loads'])}\n")

    by_region = defaultdict(int)
    for cluster in clusters:
        by_region[re.sub(r"\d+$", "", cluster["region"])] += 1
    lines = [
        f"spare plan of {args.def_path}",
        f"cells of the function: {len(function)}",
        f"candidate centres: {len(candidates)}",
        f"clusters: {len(clusters)} ({', '.join(f'{key} {value}' for key, value in sorted(by_region.items()))})",
        f"reach to the nearest planned centre: worst {farthest / dbu:.1f} um, allowed "
        f"{args.reach_um - args.margin_um:.1f} um ({args.reach_um:.0f} um less {args.margin_um:.0f} um for the "
        f"cluster's spread)",
        f"spare cells {len(clusters) * len(CLUSTER)}, ties {len(clusters) * (TIE_LOW_COUNT + 1)}",
        "",
        "cluster  region    centre x, y (um)     box (um)",
    ]
    for cluster in clusters:
        box = cluster["box"]
        lines.append(f"{cluster['name']:<9}{cluster['region']:<10}{cluster['x'] / dbu:8.1f} {cluster['y'] / dbu:8.1f}"
                     f"     {(box[2] - box[0]) / dbu:5.1f} x {(box[3] - box[1]) / dbu:5.1f}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    return 0


def place(rows, name, master, cluster, masters, dbu, args, faults):
    width_sites = int(round(masters[master]["width"] * dbu / rows.site))
    found = rows.best_site(cluster["x"], cluster["y"], width_sites, args.spread_um * dbu)
    if found is None:
        faults.append(f"no site for {name} ({master}) within {args.spread_um:.0f} um of "
                      f"{cluster['x'] / dbu:.1f} {cluster['y'] / dbu:.1f}")
        return {"name": name, "master": master, "location": (0, 0), "orient": "N", "x": cluster["x"],
                "y": cluster["y"], "box": None}
    distance, row, start = found
    rows.take(row, start, width_sites)
    x = row["x0"] + start * rows.site
    y = row["y"]
    return {"name": name, "master": master, "location": (x, y), "orient": row["orient"],
            "x": x + width_sites * rows.site / 2, "y": y + rows.height / 2,
            "box": (x, y, x + width_sites * rows.site, y + rows.height)}


def tie_groups(placed, pins, cluster):
    """Tied inputs in turn around the centre, cut into TIE_LOW_COUNT even groups."""
    tied = [cell for cell in placed if pins[cell["master"]] and cell["master"] != "sg13g2_antennanp"]
    tied.sort(key=lambda cell: math.atan2(cell["y"] - cluster["y"], cell["x"] - cluster["x"]))
    inputs = [(cell, pin) for cell in tied for pin in pins[cell["master"]]]
    size = -(-len(inputs) // TIE_LOW_COUNT)
    if size > TIE_PINS:
        raise SystemExit(f"FAIL {cluster['name']} has {len(inputs)} tied inputs, more than {TIE_LOW_COUNT} ties take")
    groups = []
    first = 0
    for number in range(TIE_LOW_COUNT):
        count = (len(inputs) - first) // (TIE_LOW_COUNT - number)
        if (len(inputs) - first) % (TIE_LOW_COUNT - number):
            count += 1
        groups.append(inputs[first:first + count])
        first += count
    return groups


if __name__ == "__main__":
    sys.exit(main())
