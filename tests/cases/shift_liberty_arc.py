#!/usr/bin/env python3
"""Copy a Liberty model with every value of one pin's timing arc shifted, for the Liberty check's bad input."""

import argparse
import re
import sys
from pathlib import Path


def block_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc")
    parser.add_argument("--shift", type=float, required=True, help="ns added to every value of the arc")
    options = parser.parse_args()

    text = Path(options.model).read_text()
    pin = text.find(f'pin("{options.pin}")')
    if pin < 0:
        print(f"no pin {options.pin} in {options.model}")
        return 1
    pin_end = block_end(text, text.index("{", pin))

    arcs = []
    for match in re.finditer(r"timing\(\)\s*\{", text[pin:pin_end]):
        start = pin + match.end() - 1
        end = block_end(text, start)
        group = text[start:end]
        if f'related_pin : "{options.related}";' in group and f"timing_type : {options.type};" in group:
            arcs.append((start, end))
    if len(arcs) != 1:
        print(f"{len(arcs)} {options.type} arcs of {options.pin} against {options.related}, expected one")
        return 1
    start, end = arcs[0]

    def shift_rows(rows):
        return re.sub(r"-?[0-9.]+(?:e-?\d+)?", lambda number: f"{float(number.group()) + options.shift:.5f}", rows)

    group, count = re.subn(r"values\(([^)]*)\)", lambda match: "values(" + shift_rows(match.group(1)) + ")",
                           text[start:end])
    if count == 0:
        print(f"the {options.type} arc of {options.pin} has no values")
        return 1
    Path(options.output).write_text(text[:start] + group + text[end:])
    print(f"shifted {count} tables of the {options.type} arc of {options.pin} against {options.related} "
          f"by {options.shift * 1000:+.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
