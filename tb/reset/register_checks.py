#!/usr/bin/env python3
"""Write the testbench's table of control registers, found by name in a netlist."""

import argparse
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^\s*(sg13g2_s?dfrbpq?_\d+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
RANGE = re.compile(r"\{(\d+)\.\.(\d+)\}")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def expand(pattern):
    match = RANGE.search(pattern)
    if not match:
        return [pattern]
    first, last = int(match.group(1)), int(match.group(2))
    names = []
    for index in range(first, last + 1):
        names += expand(pattern[:match.start()] + str(index) + pattern[match.end():])
    return names


def read_list(path):
    groups = []
    group = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                group = None
                continue
            if text.startswith("#"):
                if group is None:
                    group = text.lstrip("# ").strip()
                continue
            if group is None:
                sys.exit(f"{path}:{number}: register {text} has no group heading")
            if not re.fullmatch(r"[\w.\[\]{}]+", text):
                sys.exit(f"{path}:{number}: cannot read {text!r}")
            groups += [(group, name) for name in expand(text)]
    return groups


def read_flops(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+pwlc\b", text, re.M):
        sys.exit(f"{path}: no module pwlc")
    flops = defaultdict(dict)
    for _master, instance in FLOP.findall(text):
        register = instance.lstrip("\\").split("$", 1)[0]
        flops[register][None] = instance
        bit = BIT.match(register)
        if bit:
            flops[bit.group(1)][int(bit.group(2))] = instance
    if not flops:
        sys.exit(f"{path}: no flip-flops found")
    return flops


def bits_of(flops, name):
    bits = {index: instance for index, instance in flops.get(name, {}).items() if index is not None}
    if bits:
        return bits
    if None in flops.get(name, {}):
        return {0: flops[name][None]}
    return {}


def reference(instance):
    if instance.startswith("\\"):
        return f"dut.{instance} .Q"
    return f"dut.{instance}.Q"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("registers")
    parser.add_argument("output")
    args = parser.parse_args()

    wanted = read_list(args.registers)
    flops = read_flops(args.netlist)

    rows = []
    missing = []
    for group, name in wanted:
        bits = bits_of(flops, name)
        if not bits:
            missing.append(name)
            continue
        if len(bits) > 64:
            sys.exit(f"{name}: {len(bits)} bits, more than the testbench takes")
        rows.append((group, name, [bits[index] for index in sorted(bits, reverse=True)]))
    for name in missing:
        print(f"FAIL no flip-flop of register {name} in {args.netlist}")
    if missing:
        sys.exit(1)

    lines = [f"localparam int REGISTER_COUNT = {len(rows)};", ""]
    lines.append("string register_group [REGISTER_COUNT] = '{")
    lines.append(",\n".join(f'  "{group}"' for group, _, _ in rows))
    lines.append("};")
    lines.append("string register_name [REGISTER_COUNT] = '{")
    lines.append(",\n".join(f'  "{name}"' for _, name, _ in rows))
    lines.append("};")
    lines.append("int register_width [REGISTER_COUNT] = '{")
    lines.append(",\n".join(f"  {len(bits)}" for _, _, bits in rows))
    lines.append("};")
    lines.append("")
    lines.append("function automatic logic [63:0] register_value(int index);")
    lines.append("  case (index)")
    for index, (_, _, bits) in enumerate(rows):
        lines.append(f"    {index}: return {{{', '.join(reference(bit) for bit in bits)}}};")
    lines.append("    default: return 'x;")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(rows)} registers, {sum(len(bits) for _, _, bits in rows)} flip-flops, from {args.netlist}")


if __name__ == "__main__":
    main()
