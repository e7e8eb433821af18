#!/usr/bin/env python3
# ==============================================================================
#  handoff_gds.py
#  Hand-off GDS with supply labels named by rail
# ==============================================================================
"""Copies the final GDS and renames the labels of the supply taps in the top
cell from the tap terminals' names (VDD_north_0, VSS_south_2 ...) to their
rail, VDD or VSS, the names that the abstract LEF and the power-aware
netlist give the supply pins. Nothing else changes.
"""

import argparse
import re
import sys

import klayout.db as kdb

TAP_LABEL = re.compile(r"^(VDD|VSS)_(north|south)_\d+$")
TAPS      = 12


def fail(message):
    print(f"handoff gds: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="kingbird")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} can't be read: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} has no cell {args.top}")

    renamed = 0
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            if not shape.is_text():
                continue
            match = TAP_LABEL.match(shape.text_string)
            if match:
                shape.text_string = match.group(1)
                renamed += 1
    if renamed != TAPS:
        fail(f"{renamed} tap labels renamed in {args.gds}, not {TAPS}")

    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out, options)
    print(f"handoff gds: {args.out}, {renamed} tap labels named by rail")


if __name__ == "__main__":
    main()
