#!/usr/bin/env python3
# ==============================================================================
#  tap_currents.py
#  Current of each supply tap from a static drop run
# ==============================================================================
"""Sums the branch currents that leave each supply tap in the sign-off ir
check's solution (NET.current.csv in its folder) and prints an rst table of
the taps with their currents. A tap is the 30 um end of its TopMetal1 spine
at the die edge, around the source point that the locked limits give.
"""

import argparse
import csv
import sys
import tomllib
from pathlib import Path

NETS       = ("VDD", "VSS")
TAP_HALF   = 15.0
TAP_DEPTH  = 30.0


def fail(message):
    print(f"tap currents: FAIL, {message}")
    sys.exit(1)


def tap_boxes(sources, die_height):
    boxes = []
    for layer, x, y in sources:
        bottom = 0.0 if y < die_height / 2.0 else die_height - TAP_DEPTH
        boxes.append((layer, x - TAP_HALF, bottom, x + TAP_HALF, bottom + TAP_DEPTH))
    return boxes


def tap_of(boxes, layer, x, y):
    for index, (box_layer, x0, y0, x1, y1) in enumerate(boxes):
        if layer == box_layer and x0 <= x <= x1 and y0 <= y <= y1:
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_folder", type=Path, help="the ir folder of a sign-off run")
    parser.add_argument("--limits", type=Path, default=Path("signoff/kingbird.limits.toml"))
    parser.add_argument("--die-height", type=float, default=1840.0)
    args = parser.parse_args()

    try:
        sources = tomllib.loads(args.limits.read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no supply sources in {args.limits}: {error}")

    table = []
    for net in NETS:
        if net not in sources:
            fail(f"{args.limits} gives no sources for {net}")
        boxes  = tap_boxes(sources[net], args.die_height)
        totals = [0.0] * len(boxes)
        path   = args.ir_folder / f"{net}.current.csv"
        if not path.exists():
            fail(f"no {path}")
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or len(header) < 7:
                fail(f"{path} has no header of seven columns")
            rows = 0
            for number, row in enumerate(reader, start=2):
                try:
                    first  = tap_of(boxes, row[0], float(row[1]), float(row[2]))
                    second = tap_of(boxes, row[3], float(row[4]), float(row[5]))
                    current = float(row[6])
                except (IndexError, ValueError):
                    fail(f"{path} line {number} is not a branch: {row}")
                rows += 1

                # a branch from inside a tap to outside it
                if (first is None) != (second is None):
                    totals[first if first is not None else second] += abs(current)
        if rows == 0:
            fail(f"{path} holds no branch")
        if min(totals) <= 0.0:
            fail(f"a {net} tap carries no current in {path}")
        for (layer, x, y), total in zip(sources[net], totals):
            edge = "south" if y < args.die_height / 2.0 else "north"
            table.append((net, edge, x, 1000.0 * total))
        print(f"tap currents: {net} {1000.0 * sum(totals):.2f} mA over {len(totals)} taps")

    print()
    print("======  =====  =========  ============")
    print("Rail    Edge   x (um)     Current (mA)")
    print("======  =====  =========  ============")
    for net, edge, x, milliamps in table:
        print(f"{net:<6}  {edge:<5}  {x:9.1f}  {milliamps:12.2f}")
    print("======  =====  =========  ============")


if __name__ == "__main__":
    main()
