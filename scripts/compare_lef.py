#!/usr/bin/env python3
"""Compare the footprint of two abstracts of pwlc: outline, pins and pin shapes."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def footprint(path):
    """SIZE, and per pin its direction, use and port shapes; antenna figures and obstructions are left out."""
    try:
        text = open(path).read()
    except OSError as problem:
        raise Unreadable(f"{path}: {problem}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kept = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words or words[0].startswith("ANTENNA"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                kept.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                kept.append((words[0], words[1]))
        pins[name] = sorted(kept, key=str)
    if not pins:
        raise Unreadable(f"{path}: no PIN")
    return tuple(float(value) for value in size.groups()), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the release the design must drop into")
    parser.add_argument("candidate")
    options = parser.parse_args()
    try:
        reference_size, reference = footprint(options.reference)
        candidate_size, candidate = footprint(options.candidate)
    except Unreadable as problem:
        print(f"CANNOT READ {problem}")
        return 2

    faults = []
    if reference_size != candidate_size:
        faults.append(f"outline {candidate_size[0]:g} x {candidate_size[1]:g} um, reference "
                      f"{reference_size[0]:g} x {reference_size[1]:g} um")
    for name in sorted(set(reference) - set(candidate)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(candidate) - set(reference)):
        faults.append(f"pin {name} is not in the reference")
    for name in sorted(set(reference) & set(candidate)):
        if reference[name] != candidate[name]:
            faults.append(f"pin {name} differs: {candidate[name][:3]} against {reference[name][:3]}")

    shapes = sum(len(shapes) for shapes in candidate.values())
    print(f"outline {candidate_size[0]:g} x {candidate_size[1]:g} um, {len(candidate)} pins, {shapes} entries")
    for fault in faults:
        print(f"DIFFERS {fault}")
    if faults:
        print(f"footprint: {len(faults)} differences")
        return 1
    print("footprint: outline, pins, directions, uses and pin shapes equal the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
