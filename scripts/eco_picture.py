#!/usr/bin/env python3
# ==============================================================================
#  eco_picture.py
#  Picture of the release 1.1 change on its layout
# ==============================================================================

"""Draws the region of a metal-only change from its final DEF: the SRAM
macros, the spare cells, those in use, and the wires of the changed nets on
Metal2, Metal3 and Metal4."""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from block_picture import Picture  # noqa: E402

# ------------------------------------------------------------------------------
#  Colours
# ------------------------------------------------------------------------------

DIE_FILL    = "#f4f4f4"
MACRO_FILL  = "#c8c8c8"
SPARE_FILL  = "#f2b6b6"
USED_FILL   = "#d00000"
WIRE_COLOUR = {"Metal2": "#1f5fbf", "Metal3": "#2a9d2a", "Metal4": "#e07b00"}
WIRE_WIDTH  = 2.0
MARK_SIZE   = 16.0
TEXT_HEIGHT = 14.0


def macro_sizes(lef_paths):
    """SIZE of each LEF macro, in microns."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, nets):
    """Die, components and the routed segments of the named nets."""
    units = 1000
    die = None
    components = []
    segments = []
    section = None
    current = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    current = [match.group(1), match.group(2), None]
                    components.append(current)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed and current:
                    current[2] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                if current not in nets:
                    continue
                wire = re.search(r"(?:ROUTED|NEW) (Metal\d)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)", line)
                if not wire:
                    continue
                points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", wire.group(2))
                x, y = None, None
                path_points = []
                for px, py in points:
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    path_points.append((x, y))
                for start, end in zip(path_points, path_points[1:]):
                    segments.append((wire.group(1), start, end))
    return units, die, components, segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--spares", required=True, help="spares in use: master and name a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    with open(args.nets) as lines:
        nets = {line.strip() for line in lines if line.strip()}
    with open(args.spares) as lines:
        used = {line.split()[1] for line in lines if line.strip()}
    sizes = macro_sizes(args.lef)
    units, die, components, segments = read_def(args.layout, nets)
    if die is None or not segments:
        sys.exit("eco picture: no die or no wires of the changed nets in the DEF")

    picture = Picture(units)
    picture.layer("die", DIE_FILL)
    picture.layer("macro", MACRO_FILL, "#808080")
    picture.layer("spare", SPARE_FILL)
    picture.layer("used", USED_FILL)
    for layer, colour in WIRE_COLOUR.items():
        picture.layer(layer, colour)
    picture.layer("mark", USED_FILL, "#000000", line_width=2)
    picture.layer("text", "#000000")
    picture.box("die", *die)

    # macros and spare cells, turned with their orientation
    counts = {"macro": 0, "spare": 0, "used": 0}
    groups = {}
    for name, master, place in components:
        if place is None:
            continue
        x, y, orient = place
        kind = "macro" if master.startswith("RM_") else "used" if name in used else \
            "spare" if name.startswith("spare_") else None
        if kind is None or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        picture.box(kind, x, y, x + width * units, y + height * units)
        counts[kind] += 1
        if kind == "used":
            group = re.sub(r"^spare_(\w+?_\d+)_.*$", r"\1", name)
            groups.setdefault(group, []).append((x, y))

    # wires of the changed nets, widened to show at this scale
    half = WIRE_WIDTH * units / 2
    x0, y0, x1, y1 = die[2], die[3], die[0], die[1]
    for layer, (ax, ay), (bx, by) in segments:
        if layer not in WIRE_COLOUR:
            continue
        picture.box(layer, min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)
        x0, y0, x1, y1 = min(x0, ax, bx), min(y0, ay, by), max(x1, ax, bx), max(y1, ay, by)

    # a mark and the group's name over the spares in use of each group
    mark = MARK_SIZE * units / 2
    for group, places in sorted(groups.items()):
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        picture.box("mark", x - mark, y - mark, x + mark, y + mark)
        picture.text(f"{group} ({len(places)})", x + 1.5 * mark, y + 1.5 * mark, TEXT_HEIGHT * units)

    margin = 60 * units
    # room on the right for the names of the groups
    frame = db.Box(int(x0 - margin), int(y0 - margin), int(x1 + margin + 150 * units), int(y1 + margin))
    height = picture.save(args.out, frame, args.width)
    print(f"eco picture: {counts['used']} spares in use of {counts['used'] + counts['spare']}, "
          f"{len(segments)} wire segments of {len(nets)} nets")
    print(f"eco picture: {args.out} {args.width} x {height} px, {os.path.getsize(args.out)} bytes")


if __name__ == "__main__":
    main()
