#!/usr/bin/env python3
"""Copies a layout netlist with one scan flop's SCD cut from its chain and tied low."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", default="u_align.flush_count[1]", help="register name of the flop to cut")
    args = parser.parse_args()

    lines = open(args.netlist).read().split("\n")
    head = re.compile(r"^\s*sg13g2_sdfrbp\w*\s+\\" + re.escape(args.flop) + r"(\$\S*)?\s")
    starts = [index for index, line in enumerate(lines) if head.match(line)]
    if len(starts) != 1:
        print(f"{args.flop} names {len(starts)} scan flops in {args.netlist}, not one")
        return 1

    # the SCD connection within the flop's statement
    index = starts[0]
    while not re.search(r"\.SCD\(", lines[index]):
        if lines[index].rstrip().endswith(";"):
            print(f"{args.flop} has no SCD connection")
            return 1
        index += 1
    old = lines[index]
    lines[index] = re.sub(r"\.SCD\([^)]*\)", ".SCD(scan_cut_low)", old)

    # a tie of its own, declared ahead of endmodule
    end = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")
    lines[end:end] = [" wire scan_cut_low;", " sg13g2_tielo scan_cut_tie (.L_LO(scan_cut_low));"]
    open(args.output, "w").write("\n".join(lines))
    print(f"cut {args.flop}: '{old.strip()}' is now '{lines[index].strip()}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
