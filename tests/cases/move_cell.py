#!/usr/bin/env python3
"""Copies a DEF with one cell moved elsewhere and the routing of its nets removed."""

import argparse
import re
import sys

ROUTING = re.compile(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b.*?(?=\+\s*[A-Z]|;\s*$)", re.S)


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("copy", help="DEF to write")
    parser.add_argument("--instance", required=True, help="instance name, without DEF escapes")
    parser.add_argument("--to", nargs=2, type=float, required=True, metavar=("X", "Y"), help="new origin in um")
    options = parser.parse_args()

    with open(options.source) as source:
        lines = source.readlines()
    units = None
    moved = None
    nets = 0
    stripped = 0
    out = []
    section = None
    statement = []
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        if words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
            section = None

        if section == "COMPONENTS" and words[:1] == ["-"] and plain(words[1]) == options.instance:
            if units is None:
                sys.exit("move_cell.py: no UNITS line ahead of the components")
            location = f"( {round(options.to[0] * units)} {round(options.to[1] * units)} )"
            line, count = re.subn(r"\+\s*(PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)", f"+ PLACED {location}", line)
            if count != 1:
                sys.exit(f"move_cell.py: {options.instance} is not placed on one line")
            moved = line.strip()

        # Nets are handled a whole statement at a time, since one may run over many lines.
        if section == "NETS" and (statement or words[:1] == ["-"]):
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(statement)
                statement = []
                pins = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text.split("+", 1)[0])
                if options.instance in (plain(pin) for pin in pins):
                    nets += 1
                    text, count = ROUTING.subn("", text)
                    stripped += count
                    if not text.rstrip().endswith(";"):
                        text = text.rstrip() + " ;\n"
                out.append(text)
            continue
        out.append(line)

    if moved is None:
        sys.exit(f"move_cell.py: no component {options.instance} in {options.source}")
    if not nets:
        sys.exit(f"move_cell.py: {options.instance} is on no net")
    with open(options.copy, "w") as copy:
        copy.writelines(out)
    print(f"moved {moved}")
    print(f"{nets} nets on it, routing removed from {stripped}")


if __name__ == "__main__":
    main()
