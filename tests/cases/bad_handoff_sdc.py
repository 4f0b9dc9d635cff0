#!/usr/bin/env python3
"""Copy the hand-off func constraints with every output's budget 1 ns tighter and a load on a port that does not
exist."""

import re
import sys

OUTPUTS = 79


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bad_handoff_sdc.py GOOD.sdc BAD.sdc")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    pattern = re.compile(r"^set_output_delay (\d+\.\d+)( .* -max )", re.M)
    text, count = pattern.subn(lambda match: f"set_output_delay {float(match.group(1)) + 1.0:.4f}{match.group(2)}", text)
    if count != OUTPUTS:
        sys.exit(f"bad_handoff_sdc.py: {count} output budgets found, {OUTPUTS} expected")
    text += "set_load 0.0200 [get_ports {dec_data4[0]}]\n"
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"bad_handoff_sdc.py: {sys.argv[2]} with {count} output budgets 1 ns tighter and a load on dec_data4[0]")


if __name__ == "__main__":
    main()
