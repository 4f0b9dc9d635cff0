#!/usr/bin/env python3
"""Copies a metal layout netlist with one used spare flop left off its scan chain and the chain closed over it."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^(\s*)(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def pins(match):
    return {pin: net.strip() for pin, net in PIN.findall(match.group(4))}


def rewrite(match, pin, net):
    # an escaped name ends at white space, so it keeps a space before the parenthesis
    net = net + " " if net.startswith("\\") else net
    body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", match.group(4))
    if count != 1:
        sys.exit(f"used_flop_off_chain.py: {match.group(3)} has no {pin} connection")
    return f"{match.group(1)}{match.group(2)} {match.group(3)} ({body});"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--used", required=True, help="list of the used spares")
    parser.add_argument("--flop", help="used spare flop to leave off; the first listed flop by default")
    args = parser.parse_args()

    flops = []
    for line in open(args.used):
        words = line.split()
        if len(words) > 1 and not words[0].startswith("#") and re.fullmatch(r"sg13g2_s?df\w+", words[1]):
            flops.append(words[0])
    name = args.flop or (flops[0] if flops else None)
    if name not in flops:
        sys.exit(f"used_flop_off_chain.py: {name or 'no flop'} is no used spare flop of {args.used}")

    text = open(args.netlist).read()
    statements = {match.group(3).lstrip("\\"): match for match in STATEMENT.finditer(text)}
    if name not in statements:
        sys.exit(f"used_flop_off_chain.py: {name} is not in {args.netlist}")
    flop = statements[name]
    shift_in = pins(flop).get("SCD")
    output = pins(flop).get("Q")
    followers = [match for match in statements.values() if output and pins(match).get("SCD") == output]
    if not shift_in or len(followers) != 1:
        sys.exit(f"used_flop_off_chain.py: Q of {name} reaches {len(followers)} SCD pins directly, not one")

    # The flop's SCD goes back to a low tie of its cluster, and its
    # successor shifts from the flop's predecessor.
    cluster = re.match(r"(spare_\d+)_", name)
    ties = [pins(match).get("L_LO") for tie, match in statements.items()
            if cluster and tie.startswith(cluster.group(1) + "_tie") and match.group(2) == "sg13g2_tielo"]
    ties = [net for net in ties if net]
    if not ties:
        sys.exit(f"used_flop_off_chain.py: {name} has no low tie in its cluster")
    follower = followers[0]
    edits = [(follower, rewrite(follower, "SCD", shift_in)), (flop, rewrite(flop, "SCD", ties[0]))]
    for match, statement in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:match.start()] + statement + text[match.end():]
    open(args.output, "w").write(text)
    successor = follower.group(3).lstrip("\\")
    print(f"{name} left off its chain with SCD on {ties[0]}, {successor} shifts from {shift_in}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
