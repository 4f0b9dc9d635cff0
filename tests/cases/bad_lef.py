#!/usr/bin/env python3
"""Write spoiled copies of the pwlc abstract for the LEF check's bad-input run."""

import argparse
import sys

MOVED_PIN = "lane0_data[0]"
CLOCK_PIN = "ring_clk"
SUPPLY_PIN = "VSS"
PITCH = 2.88


def spoil(lines):
    """A comment with a path and a date, a pin moved one pitch north, a clock pin taken for a signal, a supply
    strap lifted to TopMetal2, and obstructions over the keep-out and on TopMetal2."""
    out = [lines[0], "# from /var/cache/pwlc/build/pnr/final/pwlc.odb, 2026-12-23\n"]
    lines = lines[1:]
    planted = set()
    pin = None
    in_obs = False
    skip = None
    for number, line in enumerate(lines):
        words = line.split()
        if number == skip:
            continue
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:2] == ["END", pin]:
            pin = None
        elif words == ["OBS"]:
            in_obs = True

        if pin == MOVED_PIN and words[:1] == ["RECT"] and "moved" not in planted:
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            line = f"        RECT  {x1:g} {y1 + PITCH:g} {x2:g} {y2 + PITCH:g} ;\n"
            planted.add("moved")
        elif pin == CLOCK_PIN and words == ["USE", "CLOCK", ";"]:
            line = line.replace("CLOCK", "SIGNAL")
            planted.add("clock")
        elif pin == SUPPLY_PIN and words == ["LAYER", "TopMetal1", ";"] and "lifted" not in planted:
            out += [line.replace("TopMetal1", "TopMetal2"), lines[number + 1]]
            skip = number + 1
            planted.add("lifted")
        elif in_obs and words == ["LAYER", "Metal2", ";"]:
            out.append(line)
            line = "     RECT  0 0 200 200 ;\n"
            planted.add("keepout")
        elif in_obs and words == ["END"]:
            out += ["    LAYER TopMetal2 ;\n", "     RECT  0 200 1339.2 2142.72 ;\n"]
            in_obs = False
            planted.add("top")
        out.append(line)
    return out, planted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="good abstract")
    parser.add_argument("folder", help="where bad.lef, unparsed.lef and no_obs.lef go")
    options = parser.parse_args()

    with open(options.lef) as handle:
        lines = handle.readlines()

    bad, planted = spoil(lines)
    wanted = {"moved", "clock", "lifted", "keepout", "top"}
    if planted != wanted:
        sys.exit(f"bad_lef.py: could not plant {', '.join(sorted(wanted - planted))} in {options.lef}")
    with open(f"{options.folder}/bad.lef", "w") as handle:
        handle.writelines(bad)

    # a statement that the check does not know, inside the macro
    at = next(number for number, line in enumerate(lines) if line.split()[:1] == ["SIZE"])
    with open(f"{options.folder}/unparsed.lef", "w") as handle:
        handle.writelines(lines[:at + 1] + ["  PROPERTY keepout_checked TRUE ;\n"] + lines[at + 1:])

    # no obstructions at all
    start = next(number for number, line in enumerate(lines) if line.split() == ["OBS"])
    end = next(number for number in range(start, len(lines)) if lines[number].split() == ["END"])
    with open(f"{options.folder}/no_obs.lef", "w") as handle:
        handle.writelines(lines[:start] + lines[end + 1:])
    print(f"bad_lef.py: bad.lef, unparsed.lef and no_obs.lef in {options.folder}")


if __name__ == "__main__":
    main()
