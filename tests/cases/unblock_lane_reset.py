#!/usr/bin/env python3
"""Copies a layout netlist with scan_mode taken off the lane reset synchronizers' reset gate."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_scan  # noqa: E402


def source_port(design, net, inverted=False):
    """The input port behind a net through buffers and inverters, with the polarity."""
    while True:
        driver = design.driver(net)
        if driver is None or driver[0] == "const":
            return None, inverted
        if driver[0] == "port":
            return driver[1], inverted
        instance = driver[1]
        kind = design.kind(instance)
        if kind not in ("buffer", "inverter"):
            return None, inverted
        inverted ^= kind == "inverter"
        net = design.pin_net(instance, design.cells[instance.cell].inputs()[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--flop", default="u_reset.g_lane[0].u_lane_reset.stage1")
    args = parser.parse_args()

    cells = check_scan.read_liberty(args.lib)
    netlist = check_scan.Parser(args.netlist).parse()
    design = check_scan.Design(netlist, cells)

    # the gate behind the synchronizer's reset pin
    flops = [instance for instance in netlist.instances if design.is_flop(instance)
             and re.fullmatch(re.escape(args.flop) + r"(\$.*)?", check_scan.display(instance.name))]
    if len(flops) != 1:
        print(f"{args.flop} names {len(flops)} flops, not one")
        return 1
    net = design.pin_net(flops[0], "RESET_B")
    while True:
        driver = design.driver(net)
        if driver is None or driver[0] != "pin":
            print(f"the reset of {args.flop} comes from no gate")
            return 1
        gate = driver[1]
        if design.kind(gate) != "buffer":
            break
        net = design.pin_net(gate, "A")

    # its scan_mode input, tied to the value it has out of scan mode
    blocking = []
    for pin in design.cells[gate.cell].inputs():
        port, inverted = source_port(design, design.pin_net(gate, pin))
        if port == "scan_mode":
            blocking.append((pin, inverted))
    if len(blocking) != 1:
        print(f"{check_scan.display(gate.name)} has {len(blocking)} inputs from scan_mode, not one")
        return 1
    pin, inverted = blocking[0]
    tie, tie_pin = ("sg13g2_tiehi", "L_HI") if inverted else ("sg13g2_tielo", "L_LO")

    lines = open(args.netlist).read().split("\n")
    index = gate.line - 1
    while not re.search(r"\." + pin + r"\(", lines[index]):
        index += 1
    lines[index] = re.sub(r"\." + pin + r"\([^)]*\)", f".{pin}(scan_mode_unblocked)", lines[index])
    end = max(number for number, line in enumerate(lines) if line.strip() == "endmodule")
    lines[end:end] = [" wire scan_mode_unblocked;", f" {tie} scan_mode_unblocked_tie (.{tie_pin}(scan_mode_unblocked));"]
    open(args.output, "w").write("\n".join(lines))
    print(f"{check_scan.display(gate.name)} ({gate.cell}) pin {pin} now on {tie}, so the datapath reset "
          f"reaches {args.flop} in scan mode")
    return 0


if __name__ == "__main__":
    sys.exit(main())
