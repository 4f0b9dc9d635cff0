#!/usr/bin/env python3
"""Writes a small DEF with some of pwlc's pins, clean or with one fault that pin_map.py must reject."""

import argparse

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pwlc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1339200 2142720 ) ;
"""

SUPPLY = """    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -1060715 ) ( 2000 1060715 )
        + LAYER TopMetal1 ( -63240 -1060715 ) ( -59240 1060715 )
        + FIXED ( 1318900 1071835 ) N ;
"""

# name, direction, layer, shape, origin
SIGNALS = [
    ("core_clk", "INPUT", "Metal2", "( -100 -360 ) ( 100 360 )", "( 413280 2142360 )"),
    ("dec_valid", "OUTPUT", "Metal3", "( -360 -100 ) ( 360 100 )", "( 1338840 303660 )"),
    ("fclk0", "INPUT", "Metal3", "( -360 -100 ) ( 360 100 )", "( 360 276360 )"),
    ("scan_en", "INPUT", "Metal2", "( -100 -360 ) ( 100 360 )", "( 212160 360 )"),
]

FAULTS = {
    "none": "nothing",
    "unplaced": "dec_valid keeps its shape but loses its FIXED line",
    "no-shape": "dec_valid keeps its FIXED line but loses its LAYER line",
    "unparsed": "dec_valid's shape is given as a POLYGON, which the map does not read",
}


def signal(name, direction, layer, shape, origin, fault):
    lines = [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT"]
    if name == "dec_valid" and fault == "unparsed":
        lines.append(f"        + POLYGON {layer} ( -360 -100 ) ( 360 -100 ) ( 360 100 ) ( -360 100 )")
    elif not (name == "dec_valid" and fault == "no-shape"):
        lines.append(f"        + LAYER {layer} {shape}")
    if name == "dec_valid" and fault == "unplaced":
        lines[-1] += " ;"
    else:
        lines.append(f"        + FIXED {origin} N ;")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True,
                        help="; ".join(f"{key}: {value}" for key, value in FAULTS.items()))
    options = parser.parse_args()

    body = SUPPLY + "".join(signal(*pin, options.fault) for pin in SIGNALS)
    with open(options.output, "w") as out:
        out.write(f"# pwlc pins, fault: {FAULTS[options.fault]}\n")
        out.write(HEAD)
        out.write(f"PINS {len(SIGNALS) + 1} ;\n{body}END PINS\nEND DESIGN\n")


if __name__ == "__main__":
    main()
