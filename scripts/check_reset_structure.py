#!/usr/bin/env python3
"""Checks that no core_clk register in the fan-in of a macro input has an asynchronous reset."""

import argparse
import re
import sys
from collections import defaultdict

PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)")
FLOP = re.compile(r"sg13g2_s?df")
TIE_HIGH = re.compile(r"sg13g2_tiehi")
CLOCK_PINS = {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}


def liberty_outputs(paths):
    """Output pin names of every cell in the given Liberty files."""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(re.sub(r"\[.*", "", pin))
    return outputs


def split_items(expression):
    """Nets of one connection, a single net or a concatenation."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:expression.rindex("}")]
    items = []
    for match in re.finditer(r"\\\S+|[^\s,{}]+", expression):
        items.append(match.group(0))
    return items


def parse_netlist(path):
    """Instances of the top module: name -> (cell, {pin: [nets]})."""
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pins[connection.group(1)] = split_items(connection.group(2))
        instances[name] = (cell, pins)
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--clock", default="core_clk")
    args = parser.parse_args()

    outputs = liberty_outputs(args.lib)
    instances = parse_netlist(args.netlist)
    if not instances:
        print("FAIL no instances read from the netlist")
        return 1

    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()):
                for net in nets:
                    drivers[net] = (name, cell, pin)

    macros = [name for name, (cell, _) in instances.items() if cell == args.macro]
    if not macros:
        print(f"FAIL no instance of {args.macro}")
        return 1
    if not outputs.get(args.macro):
        print(f"FAIL the Liberty files give no outputs of {args.macro}")
        return 1

    # walk back from every macro input through logic and core_clk registers
    start = []
    for name in macros:
        cell, pins = instances[name]
        for pin, nets in pins.items():
            if pin in outputs[cell] or pin in CLOCK_PINS:
                continue
            start.extend(nets)

    seen = set()
    registers = set()
    pending = list(start)
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, cell, _ = drivers[net]
        if cell == args.macro:
            continue
        pins = instances[name][1]
        if FLOP.match(cell):
            if pins.get("CLK") != [args.clock]:
                continue
            registers.add(name)
            pending.extend(pins.get("D", []))
            continue
        for pin, nets in pins.items():
            if pin not in outputs.get(cell, ()):
                pending.extend(nets)

    failures = 0
    for name in sorted(registers):
        cell, pins = instances[name]
        reset = pins.get("RESET_B", ["1'b1"])
        for net in reset:
            if net in ("1'b1", "1'h1"):
                continue
            driver = drivers.get(net)
            if driver and TIE_HIGH.match(driver[1]):
                continue
            print(f"FAIL {name.lstrip(chr(92))} ({cell}) feeds a macro input and has an asynchronous reset on {net}")
            failures += 1

    print(f"{len(registers)} {args.clock} registers in the fan-in of {len(macros)} macros, {failures} with an asynchronous reset")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
