#!/usr/bin/env python3
"""Copies a DEF with spare cells, with one cluster removed or one spare output put on a net."""

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"spoil_spares.py: no {name} section")
    return match


def replace_section(text, match, name, count, body):
    return text[:match.start()] + f"{name} {count} ;\n{body}END {name}\n" + text[match.end():]


def drop_cluster(text, cluster):
    prefix = f"{cluster}_"

    # components
    found = section(text, "COMPONENTS")
    kept = []
    dropped = 0
    for statement in found.group(2).split(";")[:-1]:
        words = statement.split()
        if len(words) > 1 and words[0] == "-" and plain(words[1]).startswith(prefix):
            dropped += 1
        else:
            kept.append(statement)
    if not dropped:
        sys.exit(f"spoil_spares.py: no component of {cluster}")
    body = ";".join(kept) + ";\n" if kept else ""
    text = replace_section(text, found, "COMPONENTS", int(found.group(1)) - dropped, body.lstrip("\n"))

    # their pins, and the nets left without a pin
    member = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)\s*")
    found = section(text, "NETS")
    kept = []
    emptied = 0
    taken = 0
    for statement in found.group(2).split(";")[:-1]:
        if prefix not in statement:
            kept.append(statement)
            continue
        head, plus, rest = statement.partition("+")
        head, count = member.subn("", head)
        taken += count
        if re.search(r"\(\s*\S+\s+\S+\s*\)", head):
            kept.append(head + plus + rest)
        else:
            emptied += 1
    body = ";".join(kept) + ";\n" if kept else ""
    text = replace_section(text, found, "NETS", int(found.group(1)) - emptied, body.lstrip("\n"))
    print(f"removed {dropped} components of {cluster}, {taken} of their pins from the nets and {emptied} nets "
          f"left without a pin")
    return text


def connect_output(text, pin, net):
    cell, _, pin_name = pin.partition("/")
    if not re.search(rf"^\s*- {re.escape(cell)} \S+", text, re.M):
        sys.exit(f"spoil_spares.py: no component {cell}")
    found = section(text, "NETS")
    if re.search(rf"\(\s*{re.escape(cell)}\s+{re.escape(pin_name)}\s*\)", found.group(2)):
        sys.exit(f"spoil_spares.py: {pin} is on a net already")
    statements = found.group(2).split(";")
    for index, statement in enumerate(statements):
        words = statement.split(None, 2)
        if len(words) > 1 and words[0] == "-" and plain(words[1]) == net:
            start = statement.index(words[1]) + len(words[1])
            statements[index] = statement[:start] + f" ( {cell} {pin_name} )" + statement[start:]
            break
    else:
        sys.exit(f"spoil_spares.py: no net {net}")
    text = replace_section(text, found, "NETS", int(found.group(1)), ";".join(statements))
    print(f"put {pin} on net {net}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("form", choices=["drop-cluster", "connect-output"])
    parser.add_argument("source", help="DEF to copy")
    parser.add_argument("copy", help="DEF to write")
    parser.add_argument("--cluster", help="cluster to remove, for drop-cluster")
    parser.add_argument("--pin", help="spare output as cell/pin, for connect-output")
    parser.add_argument("--net", help="net of the function to put it on, for connect-output")
    options = parser.parse_args()

    with open(options.source) as source:
        text = source.read()
    if options.form == "drop-cluster":
        if not options.cluster:
            parser.error("drop-cluster needs --cluster")
        text = drop_cluster(text, options.cluster)
    else:
        if not options.pin or not options.net:
            parser.error("connect-output needs --pin and --net")
        text = connect_output(text, options.pin, options.net)
    with open(options.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
