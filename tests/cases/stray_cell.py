#!/usr/bin/env python3
"""Copies a DEF or a netlist with one cell added that the cell counts cannot place."""

import argparse
import re
import sys

DEF_CELL = "    - spare_buf_0 sg13g2_buf_1 + PLACED ( 100320 1001700 ) N ;\n"
NETLIST_CELL = """  sg13g2_dfrbpq_1 \\u_monitor.flag$_DFF_P_  (
    .Q(monitor_flag),
    .CLK(core_clk),
    .D(rst_n),
    .RESET_B(rst_n)
  );
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("form", choices=["def", "netlist"])
    parser.add_argument("source")
    parser.add_argument("copy")
    options = parser.parse_args()

    with open(options.source) as source:
        text = source.read()

    # a buffer under a name that no step of the flow gives
    if options.form == "def":
        text, count = re.subn(r"^COMPONENTS (\d+) ;\n",
                              lambda match: f"COMPONENTS {int(match.group(1)) + 1} ;\n" + DEF_CELL,
                              text, count=1, flags=re.M)
    # a register of a unit that pwlc does not have
    else:
        text, count = re.subn(r"^endmodule\b", lambda match: NETLIST_CELL + "endmodule", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"stray_cell.py: {options.source} has no place for the cell")

    with open(options.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
