#!/usr/bin/env python3
"""Tables of power in operation, from the six operating-point sign-off runs.

Each case is NAME=RUN:BREAKDOWN:REPORT, where NAME is pwlc_<release>_<point>
(release metal, lp or 160; point tone or peak), RUN the sign-off run's name,
BREAKDOWN the text of scripts/power_breakdown.py on that run and REPORT the
run's report.json. The whole-run figures come from the sign-off record
(runs/signoff.csv). The tables are written as reStructuredText:

1. each layout's power over the whole workload run, streaming the tone and
   streaming the peak input, the supply current and the IR drop at the peak;
2. release 1.6's saving against release 1.5 in operation, on both inputs, by
   group and by unit;
3. the breakdown by group and unit of all six.

Every case must have used the streaming window (the power check's note says
over which part of the run it counted activity), the breakdown must add up to
the report's power_mw, and the report must hold passed power and ir checks;
anything missing or unread fails.
"""

import argparse
import csv
import json
import re
import sys

RELEASES = [("metal", "1.5", "pwlc_metal"), ("lp", "1.6", "pwlc_lp"), ("160", "1.3", "pwlc_160")]
POINTS = [("tone", "calibration tone"), ("peak", "full-scale tone near Nyquist")]
WINDOW_NOTE = re.compile(r"activity is counted from ([0-9.e+]+) to ([0-9.e+]+) ns of the run's ([0-9.e+]+)")
CORNER_VOLTS = re.compile(r"corner \w*?_(\d+)p(\d+)V")
LINE = re.compile(r"^  (\S.*?)\s{2,}(-?[0-9.]+)\s+(-?[0-9.]+)(\s|$)")
SUB_LINE = re.compile(r"^    (u_\w+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$")
NET_ONCE = re.compile(r"Counting each net once, port A would take ([0-9.]+) mW and port B ([0-9.]+) mW after scaling")
TOLERANCE_MW = 0.002


class InputError(Exception):
    pass


def read_breakdown(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read breakdown {path}: {error.strerror}")
    sections = {"groups": {}, "units": {}}
    current = None
    for line in text.splitlines():
        head = line.split()
        if head and head[0] in sections and line.startswith(head[0]) and "mW" in line:
            current = head[0]
            continue
        if current is None:
            continue
        if not line.strip():
            current = None
            continue
        match = LINE.match(line)
        if match:
            sections[current][match.group(1)] = float(match.group(2))
            continue
        match = SUB_LINE.match(line)
        if match:
            sections[current][match.group(1)] = float(match.group(2))
    for name, values in sections.items():
        if "sum" not in values or len(values) < 4:
            raise InputError(f"{path}: no {name} table")
    once = NET_ONCE.search(text)
    if not once:
        raise InputError(f"{path}: no port split with each control net counted once")
    sections["net_once"] = (float(once.group(1)), float(once.group(2)))
    return sections


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read report {path}: {error}")
    checks = report.get("checks", {})
    figures = report.get("figures", {})
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") != "pass":
            raise InputError(f"{path}: check {name} did not pass ({checks.get(name, {}).get('status', 'not run')})")
    power = figures.get("power_mw")
    if power is None:
        raise InputError(f"{path}: no power_mw")
    window = None
    for note in checks["power"].get("notes", []):
        match = WINDOW_NOTE.search(note)
        if match:
            window = tuple(float(value) for value in match.groups())
    if window is None:
        raise InputError(f"{path}: the power check names no window, so it counted the whole run")
    volts = None
    for item in checks["power"].get("items", []):
        if item.get("name") == "total":
            match = CORNER_VOLTS.search(item.get("text", ""))
            if match:
                volts = float(f"{match.group(1)}.{match.group(2)}")
    if volts is None:
        raise InputError(f"{path}: no corner voltage in the power check's total")
    drops = {}
    for item in checks["ir"].get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        text = re.match(r"([0-9.]+) % .*?, ([0-9.]+) mV", item.get("text", ""))
        if match and text:
            drops[match.group(1)] = (float(text.group(1)), float(text.group(2)))
    if set(drops) != {"VDD", "VSS"}:
        raise InputError(f"{path}: IR drop of {sorted(drops)} found, VDD and VSS expected")
    return {"power": power, "window": window, "volts": volts, "drops": drops, "verdict": report.get("verdict")}


def read_record(path):
    whole = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if row["figure"] == "power_mw":
                    whole[row["name"]] = float(row["value"])
    except (OSError, KeyError, ValueError) as error:
        raise InputError(f"cannot read record {path}: {error}")
    return whole


def table(header, rows):
    out = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    out.append("")
    return out


def saving(old, new):
    return f"{old - new:+.3f}".replace("+", ""), (f"{100 * (old - new) / old:.1f}%" if old else "n/a")


def build(cases, whole):
    out = ["Power in operation", "==================", "",
           "Generated by ``scripts/op_table.py`` (``make op-record``) from the breakdowns of the six",
           "operating-point sign-off runs and the sign-off record ``runs/signoff.csv``; do not edit.",
           "Power is the sign-off's ``power`` at its typical corner over the bench's streaming window",
           "alone; the macros' port split is an estimate from the kit's typical SRAM Liberty.", ""]
    header = ["layout", "whole run (mW)", "tone (mW)", "peak (mW)", "supply current at the peak (mA)",
              "supply current, higher of the two (mA)", "IR drop at the peak, VDD / VSS",
              "IR drop streaming the tone, VDD / VSS", "window (ns)", "runs"]
    rows = []
    for key, release, config in RELEASES:
        tone = cases[f"{config}_tone"]
        peak = cases[f"{config}_peak"]
        if config not in whole:
            raise InputError(f"the record has no power_mw of {config}")
        current = peak["report"]["power"] / peak["report"]["volts"]
        higher = max(tone["report"]["power"] / tone["report"]["volts"], current)
        drops = peak["report"]["drops"]
        tone_drops = tone["report"]["drops"]
        rows.append([
            f"release {release} (``{config}``)",
            f"{whole[config]:.3f}",
            f"{tone['report']['power']:.3f}",
            f"{peak['report']['power']:.3f}",
            f"{current:.2f} at {peak['report']['volts']:.2f} V",
            f"{higher:.2f} ({'tone' if higher > current else 'peak'})",
            f"{drops['VDD'][0]:.3f}% ({drops['VDD'][1]:.3f} mV) / {drops['VSS'][0]:.3f}% ({drops['VSS'][1]:.3f} mV)",
            f"{tone_drops['VDD'][0]:.3f}% ({tone_drops['VDD'][1]:.3f} mV) / {tone_drops['VSS'][0]:.3f}% ({tone_drops['VSS'][1]:.3f} mV)",
            "tone {:.1f} to {:.1f}; peak {:.1f} to {:.1f}".format(*tone["report"]["window"][:2], *peak["report"]["window"][:2]),
            f"``{tone['run']}``, ``{peak['run']}``"])
    out += ["Whole run, tone and peak", "------------------------", ""]
    out += table(header, rows)

    out += ["Release 1.6 against release 1.5 in operation", "---------------------------------------------", ""]
    out += ["Saving is release 1.5's power less release 1.6's; a negative saving is a rise.", ""]
    for section in ("groups", "units"):
        rows = []
        names = [name for name in cases["pwlc_metal_tone"]["breakdown"][section]]
        for name in cases["pwlc_lp_tone"]["breakdown"][section]:
            if name not in names:
                names.append(name)
        for name in names:
            row = [name if not name.startswith("u_") else f"``{name}``"]
            for point, _ in POINTS:
                old = cases[f"pwlc_metal_{point}"]["breakdown"][section].get(name, 0.0)
                new = cases[f"pwlc_lp_{point}"]["breakdown"][section].get(name, 0.0)
                mw, pct = saving(old, new)
                row += [f"{old:.3f}", f"{new:.3f}", mw, pct]
            rows.append(row)
        header = ["by " + section[:-1], "1.5 tone (mW)", "1.6 tone (mW)", "saving (mW)", "saving",
                  "1.5 peak (mW)", "1.6 peak (mW)", "saving (mW)", "saving"]
        out += table(header, rows)

    out += ["Port B with each control net counted once", "-----------------------------------------", ""]
    out += ["The power tool multiplies the duties of ``B_MEN`` and ``B_REN``, which share a net, so",
            "the sign-off's figure counts port B's accesses at the square of their rate. The breakdown",
            "also gives the split with each net counted once (unscaled to the sign-off's macro power).", ""]
    rows = []
    for key, release, config in RELEASES:
        for point, what in POINTS:
            case = cases[f"{config}_{point}"]
            groups = case["breakdown"]["groups"]
            port_b = next((value for name, value in groups.items() if name.startswith("macro port B")), None)
            if port_b is None:
                raise InputError(f"{config}_{point}: no port B group")
            rows.append([f"release {release}, {what}", f"{port_b:.3f}", f"{case['breakdown']['net_once'][1]:.3f}",
                         f"{case['breakdown']['net_once'][0]:.3f}"])
    out += table(["case", "port B, sign-off (mW)", "port B, each net once (mW)", "port A, each net once (mW)"], rows)

    out += ["Breakdown of all six", "--------------------", ""]
    for section in ("groups", "units"):
        names = []
        for key, release, config in RELEASES:
            for point, _ in POINTS:
                for name in cases[f"{config}_{point}"]["breakdown"][section]:
                    if name not in names and not name.startswith("u_"):
                        names.append(name)
        header = ["by " + section[:-1]] + [f"{release} {point} (mW)" for key, release, config in RELEASES for point, _ in POINTS]
        rows = [[name] + [f"{cases[f'{config}_{point}']['breakdown'][section].get(name, 0.0):.3f}"
                          for key, release, config in RELEASES for point, _ in POINTS] for name in names]
        out += table(header, rows)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--record", required=True)
    parser.add_argument("--case", action="append", default=[], help="NAME=RUN:BREAKDOWN:REPORT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    wanted = {f"{config}_{point}" for _, _, config in RELEASES for point, _ in POINTS}
    try:
        cases = {}
        for text in args.case:
            name, _, rest = text.partition("=")
            parts = rest.split(":")
            if name not in wanted or len(parts) != 3:
                raise InputError(f"case {text!r} is not NAME=RUN:BREAKDOWN:REPORT with a known NAME")
            run, breakdown, report = parts
            cases[name] = {"run": run, "breakdown": read_breakdown(breakdown), "report": read_report(report)}
            total = cases[name]["breakdown"]["groups"]["sum"]
            if abs(total - cases[name]["report"]["power"]) > TOLERANCE_MW:
                raise InputError(f"{name}: the breakdown adds up to {total:.3f} mW, the report gives "
                                 f"{cases[name]['report']['power']:.3f} mW")
        missing = sorted(wanted - set(cases))
        if missing:
            raise InputError(f"no case for {', '.join(missing)}")
        text = build(cases, read_record(args.record))
    except InputError as error:
        print(f"FAIL {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    for name in sorted(cases):
        print(f"{name}: {cases[name]['report']['power']:.3f} mW over {cases[name]['report']['window'][0]:.1f} to "
              f"{cases[name]['report']['window'][1]:.1f} ns ({cases[name]['run']})")
    print(f"PASS wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
