#!/usr/bin/env python3
"""Generator: copies a GDS with one standard cell of the top cell moved by one placement site."""

import argparse
import sys

import klayout.db as db

SITE = 0.48


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="GDS to copy")
    parser.add_argument("copy", help="GDS to write")
    parser.add_argument("--top", default="pwlc")
    parser.add_argument("--cell", default="sg13g2_nand2_1", help="master of the instance to move")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.source)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"move_one_cell: no cell {options.top} in {options.source}")

    # lowest, then leftmost instance
    instances = [inst for inst in top.each_inst() if inst.cell.name == options.cell]
    if not instances:
        sys.exit(f"move_one_cell: no {options.cell} under {options.top}")
    chosen = min(instances, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x))
    before = chosen.trans.disp

    step = round(SITE / layout.dbu)
    chosen.transform(db.Trans(step, 0))
    after = chosen.trans.disp
    layout.write(options.copy)
    print(f"{options.cell} at ({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) moved to "
          f"({after.x * layout.dbu:.3f}, {after.y * layout.dbu:.3f}) in {options.copy}")


if __name__ == "__main__":
    main()
