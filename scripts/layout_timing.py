#!/usr/bin/env python3
"""Lane timing sheet and clock tree figures of a layout at the slow and fast corners."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("slow", "fast")
CLOCKS = ("core_clk", "fclk0", "fclk1", "fclk2", "fclk3", "ring_clk")
SCRIPTS = {"lane": "lane_timing.tcl", "tree": "clock_tree.tcl"}

# limits in ns
CAPTURE_SPREAD = 0.350
LANE_INSERTION = 1.2
CORE_INSERTION = 2.7
CORE_SKEW = 0.6

# SRAM macros and their own port A and port B output registers
BANKS = 4
SIDES = ("even", "odd")
READ_PORTS = ("4", "word")
WORD_BITS = 32
OUTPUT_REGISTER = re.compile(r"(u_bank\d+)\.read_(4|word)\[([01])\]\[(\d+)\]\$_\w+/\w+")


class Unreadable(Exception):
    pass


def run_corners(kind, options, folder):
    """One timing run a corner, side by side; the record file of each."""
    script = Path(__file__).resolve().parent / SCRIPTS[kind]
    runs = {}
    for corner in CORNERS:
        record = folder / f"{corner}.csv"
        log = folder / f"{corner}.log"
        record.unlink(missing_ok=True)
        env = dict(os.environ,
                   TIMING_CORNER=corner,
                   TIMING_DEF=str(Path(options.def_file).resolve()),
                   TIMING_SDC=str(Path(options.sdc).resolve()),
                   TIMING_SPEF=str(Path(options.spef).resolve()) if options.spef else "",
                   TIMING_PARASITICS=options.parasitics,
                   TIMING_RECORD=str(record))
        command = [options.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(options.threads), str(script)]
        with open(log, "w") as out:
            runs[corner] = (subprocess.Popen(command, env=env, stdout=out, stderr=subprocess.STDOUT), record, log)

    start = time.monotonic()
    problems = []
    for corner, (process, record, log) in runs.items():
        try:
            process.wait(timeout=max(1, options.timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            problems.append(f"{corner}: timed out after {options.timeout} s")
            continue
        text = log.read_text(errors="replace")
        refused = [line for line in text.splitlines() if line.startswith(("TIMING ERROR", "[ERROR", "Error:"))]
        if refused:
            problems.extend(f"{corner}: {line}" for line in refused)
        elif process.returncode != 0:
            problems.append(f"{corner}: the timing run ended with code {process.returncode}, see {log}")
        elif not record.is_file():
            problems.append(f"{corner}: no record written, see {log}")
    print(f"corner runs took {time.monotonic() - start:.0f} s")
    if problems:
        raise Unreadable("; ".join(problems))
    return {corner: runs[corner][1] for corner in CORNERS}


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a finite number")
    return value


def read_records(path, corner, layout):
    """Records of one corner by kind. Layout gives each kind's count of fields before and after its one free-text
    field, and a line of any other kind is refused."""
    lines = path.read_text().splitlines()
    if not lines or lines[0] != f"corner,{corner}":
        raise Unreadable(f"{path}: does not begin with the {corner} corner")
    if lines[-1] != f"end,{corner}":
        raise Unreadable(f"{path}: ends early")
    records = {"parasitics": None}
    for index, line in enumerate(lines[1:-1], start=2):
        where = f"{path}:{index}"
        kind, _, rest = line.partition(",")
        if kind == "parasitics":
            records["parasitics"] = rest
            continue
        if kind not in layout:
            raise Unreadable(f"{where}: unparsed line '{line}'")
        head, tail = layout[kind]
        fields = rest.split(",", head)
        if len(fields) != head + 1:
            raise Unreadable(f"{where}: unparsed line '{line}'")
        middle = fields[head].rsplit(",", tail) if tail else [fields[head]]
        if len(middle) != tail + 1:
            raise Unreadable(f"{where}: unparsed line '{line}'")
        values = fields[:head] + middle
        records.setdefault(kind, []).append(values)
    if not records["parasitics"]:
        raise Unreadable(f"{path}: no parasitics named")
    return records


def write_csv(path, header, rows):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(rows)


def lane_sheet(records, folder, name):
    flop_rows = []
    lines = []
    verdicts = []
    lines.append(f"{'lane':<5}{'corner':<7}{'data ns':>15}{'clock ns':>15}{'spread ps':>11}{'view':>7}"
                 f"{'insertion ns':>14}  result")
    for corner in CORNERS:
        lanes = {}
        for lane, insertion, latest, sinks, buffers in records[corner].get("lane", []):
            lanes[int(lane)] = (number(insertion, f"{corner} lane {lane}"), latest, int(sinks), int(buffers))
        flops = {}
        for lane, bit, flop, data_late, data_early, clock_late, clock_early in records[corner].get("flop", []):
            where = f"{corner} {flop}"
            flops.setdefault(int(lane), {})
            if int(bit) in flops[int(lane)]:
                raise Unreadable(f"{where}: bit {bit} appears twice")
            flops[int(lane)][int(bit)] = (flop, number(data_late, where), number(data_early, where),
                                          number(clock_late, where), number(clock_early, where))
        for lane in range(4):
            if lane not in lanes:
                raise Unreadable(f"{corner}: no insertion delay for lane {lane}")
            bits = flops.get(lane, {})
            if sorted(bits) != list(range(12)):
                raise Unreadable(f"{corner}: lane {lane} has capture bits {sorted(bits)}, expected 0 to 11")

            # The setup check sets late data against the early clock, the hold check early data against the late clock.
            views = {"setup": {}, "hold": {}}
            for bit, (flop, data_late, data_early, clock_late, clock_early) in bits.items():
                views["setup"][flop] = data_late - clock_early
                views["hold"][flop] = data_early - clock_late
                flop_rows.append([corner, lane, bit, flop, f"{data_late:.4f}", f"{data_early:.4f}",
                                  f"{clock_late:.4f}", f"{clock_early:.4f}",
                                  f"{data_late - clock_early:.4f}", f"{data_early - clock_late:.4f}"])
            spreads = {}
            for view, offsets in views.items():
                low = min(offsets, key=offsets.get)
                high = max(offsets, key=offsets.get)
                spreads[view] = (offsets[high] - offsets[low], low, high)
            view = max(spreads, key=lambda key: spreads[key][0])
            spread, low, high = spreads[view]
            insertion, latest, sinks, buffers = lanes[lane]

            data = [value for item in bits.values() for value in item[1:3]]
            clock = [value for item in bits.values() for value in item[3:5]]
            spread_ok = spread <= CAPTURE_SPREAD
            insertion_ok = insertion <= LANE_INSERTION
            result = "holds" if spread_ok and insertion_ok else "BROKEN"
            lines.append(f"{lane:<5}{corner:<7}{min(data):>7.3f}..{max(data):<6.3f}{min(clock):>7.3f}..{max(clock):<6.3f}"
                         f"{spread * 1000:>11.0f}{view:>7}{insertion:>14.3f}  {result}")
            verdicts.append((spread_ok, f"lane {lane} {corner}: capture spread {spread * 1000:.0f} ps ({view} view, "
                                        f"{low} to {high}), limit {CAPTURE_SPREAD * 1000:.0f} ps"))
            verdicts.append((insertion_ok, f"lane {lane} {corner}: fclk{lane} insertion {insertion:.3f} ns at {latest} "
                                           f"of {sinks} flops, {buffers} tree buffers, limit {LANE_INSERTION} ns"))

    write_csv(folder / f"{name}.csv",
              ["corner", "lane", "bit", "flop", "data_late_ns", "data_early_ns", "clock_late_ns", "clock_early_ns",
               "setup_offset_ns", "hold_offset_ns"], flop_rows)
    return lines, verdicts


def sram_offset(corner, pins):
    flops = [(early, late) for _, macro, early, late in pins if not macro]
    srams = [(early + late) / 2 for _, macro, early, late in pins if macro]
    if not flops or not srams:
        raise Unreadable(f"{corner}: core_clk has {len(flops)} flip-flop and {len(srams)} SRAM clock pins")
    middle = [(early + late) / 2 for early, late in flops]
    mean = sum(middle) / len(middle)
    return {"corner": corner, "flops": len(flops),
            "flop_min": min(early for early, _ in flops), "flop_max": max(late for _, late in flops),
            "flop_skew": max(late for _, late in flops) - min(early for early, _ in flops),
            "flop_mid_skew": max(middle) - min(middle), "flop_mean": mean,
            "srams": len(srams), "sram_min": min(srams), "sram_max": max(srams),
            "offset_min": mean - max(srams), "offset_max": mean - min(srams)}


def macro_leads(corner, pins):
    """Each macro's clock lead over its own output registers: the registers' earliest early arrival less the later
    late arrival of the macro's A_CLK and B_CLK, the derate included as in the skew."""
    expected = [f"u_bank{bank}.u_{side}.u_macro" for bank in range(BANKS) for side in SIDES]
    clocks = {macro: {} for macro in expected}
    registers = {macro: {} for macro in expected}
    for pin, macro, early, late in pins:
        if macro:
            instance, _, port = pin.rpartition("/")
            if instance not in clocks:
                raise Unreadable(f"{corner}: core_clk reaches {pin} of a macro outside the banks")
            clocks[instance][port] = (pin, early, late)
            continue
        match = OUTPUT_REGISTER.fullmatch(pin)
        if match:
            bank, port, side, bit = match.groups()
            owner = f"{bank}.u_{SIDES[int(side)]}.u_macro"
            if owner not in registers:
                raise Unreadable(f"{corner}: output register {pin} of no known macro")
            registers[owner].setdefault((port, int(bit)), []).append((pin, early, late))

    bits = {(port, bit) for port in READ_PORTS for bit in range(WORD_BITS)}
    rows = []
    for macro in expected:
        missing = [port for port in ("A_CLK", "B_CLK") if port not in clocks[macro]]
        if missing:
            raise Unreadable(f"{corner}: no core_clk arrival at {macro} {' and '.join(missing)}")
        found = [item for items in registers[macro].values() for item in items]
        if len(found) != len(bits) or set(registers[macro]) != bits:
            missing = sorted(bits - set(registers[macro]))
            first = f", none at read_{missing[0][0]} bit {missing[0][1]}" if missing else ""
            raise Unreadable(f"{corner}: {macro} has {len(found)} core_clk output registers, expected "
                             f"read_4 and read_word bits 0 to {WORD_BITS - 1}, {len(bits)} in all{first}")
        latest = max(clocks[macro].values(), key=lambda item: item[2])
        earliest = min(found, key=lambda item: item[1])
        clock_middle = max((early + late) / 2 for _, early, late in clocks[macro].values())
        register_middle = min((early + late) / 2 for _, early, late in found)
        rows.append({"macro": macro, "corner": corner, "clock": latest[2], "clock_pin": latest[0],
                     "register_min": earliest[1], "register": earliest[0],
                     "register_max": max(late for _, _, late in found),
                     "lead": earliest[1] - latest[2], "mid_lead": register_middle - clock_middle})
    return rows


def tree_figures(records, folder, name, lead_limit=None):
    figure_rows = []
    sink_rows = []
    lines = []
    verdicts = []
    lines.append(f"{'clock':<10}{'corner':<7}{'sinks':>7}{'macro':>7}{'buffers':>9}{'depth':>7}"
                 f"{'min ns':>9}{'max ns':>9}{'skew ns':>9}{'mid skew':>10}  result")
    counts = {}
    split_rows = []
    lead_rows = []
    for corner in CORNERS:
        macros = records[corner].get("macros", [])
        if len(macros) != 1:
            raise Unreadable(f"{corner}: no macro count")
        macros = int(number(macros[0][0], f"{corner} macros"))
        summaries = {values[0]: values[1:] for values in records[corner].get("clock", [])}
        sinks = {}
        for clock, pin, macro, early, late in records[corner].get("sink", []):
            where = f"{corner} {pin}"
            sinks.setdefault(clock, []).append((pin, int(macro), number(early, where), number(late, where)))
        for clock in CLOCKS:
            if clock not in summaries or clock not in sinks:
                raise Unreadable(f"{corner}: no figures for {clock}")
            count, buffers, gates, shallow, deep = (int(value) for value in summaries[clock])
            pins = sinks[clock]
            if len(pins) != count:
                raise Unreadable(f"{corner}: {clock} names {count} sinks but lists {len(pins)}")
            counts.setdefault(clock, set()).add(count)
            macro_pins = sum(macro for _, macro, _, _ in pins)
            if clock == "core_clk" and (macros == 0 or macro_pins != 2 * macros):
                raise Unreadable(f"{corner}: core_clk reaches {macro_pins} SRAM clock pins of {macros} macros")

            # The checked skew runs from the earliest early arrival to the latest late one, so it carries the derate.
            # The skew of the midpoints between early and late leaves the derate out and is shown beside it.
            early = {pin: value for pin, _, value, _ in pins}
            late = {pin: value for pin, _, _, value in pins}
            middle = [(early[pin] + late[pin]) / 2 for pin in early]
            first = min(early, key=early.get)
            last = max(late, key=late.get)
            insertion = late[last]
            skew = insertion - early[first]
            middle_skew = max(middle) - min(middle)
            result = "report only"
            if clock == "core_clk":
                insertion_ok = insertion <= CORE_INSERTION
                skew_ok = skew <= CORE_SKEW
                result = "holds" if insertion_ok and skew_ok else "BROKEN"
                verdicts.append((insertion_ok, f"core_clk {corner}: insertion {insertion:.3f} ns at {last}, "
                                               f"limit {CORE_INSERTION} ns"))
                verdicts.append((skew_ok, f"core_clk {corner}: skew {skew:.3f} ns ({middle_skew:.3f} ns between midpoints), "
                                          f"earliest {first}, latest {last}, limit {CORE_SKEW} ns"))
            lines.append(f"{clock:<10}{corner:<7}{count:>7}{macro_pins:>7}{buffers:>9}{f'{shallow}-{deep}':>7}"
                         f"{early[first]:>9.3f}{insertion:>9.3f}{skew:>9.3f}{middle_skew:>10.3f}  {result}")
            if clock == "core_clk":
                split_rows.append(sram_offset(corner, pins))
                lead_rows.extend(macro_leads(corner, pins))
            figure_rows.append([clock, corner, count, macro_pins, buffers, gates, shallow, deep,
                                f"{early[first]:.4f}", first, f"{insertion:.4f}", last, f"{skew:.4f}",
                                f"{middle_skew:.4f}"])
            sink_rows.extend([clock, corner, pin, macro, f"{early:.4f}", f"{late:.4f}"]
                             for pin, macro, early, late in pins)
    for clock, seen in counts.items():
        if len(seen) != 1:
            raise Unreadable(f"{clock} has {sorted(seen)} sinks at the two corners")

    # The plan pulls the SRAM clock pins early on purpose, so the flip-flops' own skew is shown apart,
    # with the offset that the SRAM pins got. The limit stays on all sinks, as checked above.
    lines.append("")
    lines.append("core_clk flip-flops apart from the SRAM clock pins, and the SRAM pins' early offset (report only)")
    lines.append(f"{'corner':<8}{'flops':>7}{'min ns':>9}{'max ns':>9}{'skew ns':>9}{'mid skew':>10}"
                 f"{'mean ns':>9}{'SRAM pins':>11}{'SRAM ns':>16}{'early ns':>16}")
    for row in split_rows:
        lines.append(f"{row['corner']:<8}{row['flops']:>7}{row['flop_min']:>9.3f}{row['flop_max']:>9.3f}"
                     f"{row['flop_skew']:>9.3f}{row['flop_mid_skew']:>10.3f}{row['flop_mean']:>9.3f}"
                     f"{row['srams']:>11}{row['sram_min']:>8.3f}-{row['sram_max']:.3f}"
                     f"{row['offset_min']:>8.3f}-{row['offset_max']:.3f}")
    lines.append("early: mean flip-flop midpoint arrival less each SRAM pin's midpoint arrival")

    # The limit holds at the slow corner on the lead between midpoints. The plan's read budget counts the
    # derate on the clock paths apart, so the derated lead is shown beside it but not held to the limit.
    lines.append("")
    if lead_limit is None:
        lines.append("SRAM macro clock pins ahead of the macro's own port A and port B output registers (report only)")
    else:
        lines.append(f"SRAM macro clock pins ahead of the macro's own port A and port B output registers, "
                     f"limit {lead_limit} ns at the slow corner")
    lines.append(f"{'macro':<24}{'corner':<7}{'clock ns':>10}{'registers ns':>16}{'lead ns':>9}{'mid lead':>10}  result")
    for row in lead_rows:
        result = "report only"
        if lead_limit is not None and row["corner"] == "slow":
            lead_ok = row["mid_lead"] >= lead_limit
            result = "holds" if lead_ok else "BROKEN"
            verdicts.append((lead_ok, f"{row['macro']} slow: clock lead {row['mid_lead']:.3f} ns between "
                                      f"midpoints ({row['lead']:.3f} ns with the derate), earliest register "
                                      f"{row['register']}, latest macro pin {row['clock_pin']}, "
                                      f"limit {lead_limit} ns"))
        lines.append(f"{row['macro']:<24}{row['corner']:<7}{row['clock']:>10.3f}"
                     f"{row['register_min']:>10.3f}-{row['register_max']:.3f}"
                     f"{row['lead']:>9.3f}{row['mid_lead']:>10.3f}  {result}")
    lines.append("lead: earliest early arrival at the macro's 64 read_4 and read_word registers less the later late "
                 "arrival of its A_CLK and B_CLK, derate included as in the skew; mid lead the same between midpoints, "
                 "which the limit holds")

    write_csv(folder / f"{name}.csv",
              ["clock", "corner", "sinks", "macro_pins", "buffers", "gates", "depth_min", "depth_max",
               "min_arrival_ns", "earliest_sink", "max_arrival_ns", "latest_sink", "skew_ns", "mid_skew_ns"],
              figure_rows)
    write_csv(folder / f"{name}_sinks.csv",
              ["clock", "corner", "pin", "macro", "early_ns", "late_ns"], sink_rows)
    write_csv(folder / f"{name}_lead.csv",
              ["macro", "corner", "clock_late_ns", "latest_clock_pin", "register_early_ns", "earliest_register",
               "register_late_max_ns", "lead_ns", "mid_lead_ns"],
              [[row["macro"], row["corner"], f"{row['clock']:.4f}", row["clock_pin"], f"{row['register_min']:.4f}",
                row["register"], f"{row['register_max']:.4f}", f"{row['lead']:.4f}", f"{row['mid_lead']:.4f}"]
               for row in lead_rows])
    return lines, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=sorted(SCRIPTS), help="lane: lane timing sheet, tree: clock tree figures")
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF")
    parser.add_argument("--spef", default="", help="parasitics to read instead of estimating or extracting them")
    parser.add_argument("--parasitics", default="auto", choices=("auto", "placement", "extraction"),
                        help="placement estimates, extraction from the routing, or whichever the DEF allows")
    parser.add_argument("--sdc", default="constraints/pwlc_func.sdc")
    parser.add_argument("--out", default="build/timing", help="folder of the sheet")
    parser.add_argument("--name", help="file name stem of the sheet")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2, help="threads of each corner run")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for both corner runs")
    parser.add_argument("--macro-lead", type=float, metavar="NS",
                        help="tree: least lead of each SRAM macro's clock pins over its output registers at the "
                             "slow corner; without it the lead is reported only")
    options = parser.parse_args()
    if options.macro_lead is not None and options.kind != "tree":
        parser.error("--macro-lead is a limit of the tree kind")

    name = options.name or {"lane": "lane_timing", "tree": "clock_tree"}[options.kind]
    title = {"lane": "lane timing", "tree": "clock tree"}[options.kind]
    folder = Path(options.out)
    runs = folder / f"{name}_runs"
    runs.mkdir(parents=True, exist_ok=True)
    sheet = folder / f"{name}.txt"
    for stale in (sheet, folder / f"{name}.csv", folder / f"{name}_sinks.csv", folder / f"{name}_lead.csv"):
        stale.unlink(missing_ok=True)

    try:
        if not Path(options.def_file).is_file():
            raise Unreadable(f"no layout at {options.def_file}")
        paths = run_corners(options.kind, options, runs)
        layout = {"lane": {"lane": (2, 2), "flop": (2, 4)},
                  "tree": {"macros": (0, 0), "clock": (0, 5), "sink": (1, 3)}}[options.kind]
        records = {corner: read_records(path, corner, layout) for corner, path in paths.items()}
        if options.kind == "lane":
            lines, verdicts = lane_sheet(records, folder, name)
        else:
            lines, verdicts = tree_figures(records, folder, name, options.macro_lead)
        if not verdicts:
            raise Unreadable("no figure to check")
    except (Unreadable, ValueError) as problem:
        print(f"{title}: cannot read the layout's timing: {problem}")
        return 2

    held = sum(1 for ok, _ in verdicts if ok)
    broken = len(verdicts) - held
    header = [f"layout {options.def_file}",
              f"constraints {options.sdc}, clocks propagated",
              "parasitics " + ", ".join(f"{corner} {records[corner]['parasitics']}" for corner in CORNERS),
              ""]
    body = header + lines + [""] + [f"{'holds ' if ok else 'BROKEN'} {text}" for ok, text in verdicts]
    body.append(f"{title}: {held} hold, {broken} broken")
    sheet.write_text("\n".join(body) + "\n")
    print("\n".join(body))
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
