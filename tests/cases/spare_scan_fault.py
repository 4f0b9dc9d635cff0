#!/usr/bin/env python3
"""Copies a layout netlist with spare cells with a spare flop put on a scan chain or a flop taken off its chain."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def find(text, pattern, what):
    found = [match for match in STATEMENT.finditer(text) if re.fullmatch(pattern, match.group(3).lstrip("\\"))]
    if len(found) != 1:
        sys.exit(f"spare_scan_fault.py: {what} names {len(found)} cells, not one")
    return found[0]


def pins(match):
    return {pin: net.strip() for pin, net in PIN.findall(match.group(4))}


def rewrite(match, changes):
    """The statement of one cell with some pins connected anew; a pin not yet connected is added."""
    body = match.group(4)
    for pin, net in changes.items():
        # an escaped name ends at white space, so it keeps a space before the parenthesis
        net = net + " " if net.startswith("\\") else net
        body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", body)
        if not count:
            body = f".{pin}({net}),\n    " + body
    return f"{match.group(1)}{match.group(2)} {match.group(3)} ({body});"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", required=True, choices=["spare-on-chain", "flop-off-chain", "spare-clocked"])
    parser.add_argument("--flop", default="u_align.flush_count[1]", help="register name of the flop of the function")
    parser.add_argument("--spare", default="spare_00_flop0", help="spare flop put on the chain")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flop = find(text, re.escape(args.flop) + r"(\$\S*)?", args.flop)
    shift_in = pins(flop).get("SCD")
    if not shift_in:
        sys.exit(f"spare_scan_fault.py: {args.flop} has no SCD connection")

    # The spare takes the flop's place at SCD and feeds the flop through a new Q net.
    if args.fault == "spare-on-chain":
        spare = find(text, re.escape(args.spare), args.spare)
        edits = [(spare, rewrite(spare, {"SCD": shift_in, "Q": "spare_chain_link"})),
                 (flop, rewrite(flop, {"SCD": "spare_chain_link"}))]
        wires = [" wire spare_chain_link;"]
        note = f"{args.spare} put on the chain ahead of {args.flop}"

    # The spare takes the flop's clock and scan enable, as a fix would, and
    # joins no chain.
    elif args.fault == "spare-clocked":
        spare = find(text, re.escape(args.spare), args.spare)
        edits = [(spare, rewrite(spare, {"CLK": pins(flop)["CLK"], "SCE": pins(flop)["SCE"]}))]
        wires = []
        note = f"{args.spare} clocked from the clock of {args.flop} and on no chain"

    # The flop's successor on the chain takes the flop's SCD, and the flop's SCD is tied low.
    else:
        output = pins(flop).get("Q")
        followers = [match for match in STATEMENT.finditer(text) if pins(match).get("SCD") == output]
        if not output or len(followers) != 1:
            sys.exit(f"spare_scan_fault.py: Q of {args.flop} reaches {len(followers)} SCD pins directly, not one")
        follower = followers[0]
        edits = [(follower, rewrite(follower, {"SCD": shift_in})),
                 (flop, rewrite(flop, {"SCD": "scan_bypass_low"}))]
        wires = [" wire scan_bypass_low;", " sg13g2_tielo scan_bypass_tie (.L_LO(scan_bypass_low));"]
        note = f"{args.flop} taken off its chain, {follower.group(3)} shifts from {shift_in}"

    for match, statement in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:match.start()] + statement + text[match.end():]
    ends = [match.start() for match in re.finditer(r"^endmodule\b", text, re.M)]
    if len(ends) != 1:
        sys.exit(f"spare_scan_fault.py: {args.netlist} has {len(ends)} endmodule lines, not one")
    if wires:
        text = text[:ends[0]] + "\n".join(wires) + "\n" + text[ends[0]:]
    open(args.output, "w").write(text)
    print(note)
    return 0


if __name__ == "__main__":
    sys.exit(main())
