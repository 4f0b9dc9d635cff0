#!/usr/bin/env python3
"""Copy a netlist with the asynchronous reset of one flip-flop tied inactive."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    # Lane 0's write pointer holds its value while no word is written, so
    # without its reset it stays unknown, and through the FIFO level so do
    # the alignment state and dec_valid.
    parser.add_argument("--register", default="u_lane0.write_ptr[0]")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    instance = re.compile(r"^\s*sg13g2_s?dfrbpq?_\d+\s+\\" + re.escape(args.register) + r"\$\S*\s*\((.*?)\);", re.M | re.S)
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        sys.exit(f"{args.netlist}: {len(matches)} flip-flops named {args.register}, expected one")
    match = matches[0]

    pin = re.search(r"\.RESET_B\(\s*([^)]*?)\s*\)", match.group(1))
    if not pin:
        sys.exit(f"{args.register} has no RESET_B pin")
    net = pin.group(1)
    driver = re.search(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(\s*" + re.escape(net) + r"\s*\)", text)
    if driver or net in ("1'b1", "1'h1"):
        sys.exit(f"{args.register}: RESET_B is already tied high ({net})")

    start = match.start(1) + pin.start()
    end = match.start(1) + pin.end()
    broken = text[:start] + ".RESET_B(1'b1)" + text[end:]
    with open(args.output, "w") as handle:
        handle.write(broken)
    print(f"{args.register}: RESET_B moved from {net} to 1'b1 in {args.output}")


if __name__ == "__main__":
    main()
