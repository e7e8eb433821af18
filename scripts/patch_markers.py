#!/usr/bin/env python3
# ==============================================================================
#  patch_markers.py
#  Metal patches over same-net rule-check markers
# ==============================================================================
"""Reads a routed DEF and the report of OpenROAD's rule checker on it, and
writes the DEF again with a metal patch on each marker that lies between two
shapes of one net:

- Metal Spacing with one net: the gap between the two shapes is filled, so
  that they become one shape. Where the same marker was in the previous
  round's report as well, the fill also reaches the layer's minimum width
  into the shapes on both sides of the gap, across its narrow side. Of such
  markers that touch on one net and layer, the largest alone is patched,
  since the others lie at its corners.
- Metal Spacing with one net on Metal1, beside the Metal1 pad of a Via1 on a
  cell pin: the via is turned, so that its pad is narrow toward the gap. The
  checker counts the space between such a pad and another leg of the pin
  even where the pin fills it.
- Min Width with one net: the router's narrow patch is widened to the
  layer's minimum width, toward the wire or via that it hangs from.
- Metal Spacing with one net on Metal2 that outlasts its fill, where the gap
  ends at the Metal2 pad of a Via1: the via moves across the gap, with the
  end of the wire that meets it, when nothing else meets it there, and the
  earlier fill of the gap is taken out.
- Min Area with one net: a bar covers the shape's box and lengthens it at
  its lower or western end to the layer's minimum area, so that pads and
  wires of different widths in it leave no notch.

Any other marker, one that names two nets, or one on a net of the --leave
list (which the stage routes again instead) is left alone and counted.
A marker that the report holds twice, as from checks at several gcell
grids, is patched once. The patches go into each net's routing as DEF RECT
statements. The script
prints one summary line and fails on a line of the report or a net that it
can't read.
"""

import argparse
import re
import sys
from collections import defaultdict

MIN_WIDTH_NM = {"Metal1": 160, "Metal2": 200, "Metal3": 200, "Metal4": 200, "Metal5": 200}
MIN_AREA_NM2 = {"Metal1": 90000, "Metal2": 144000, "Metal3": 144000, "Metal4": 144000, "Metal5": 144000}

MARKER = re.compile(r"violation type: (.+)")
SOURCES = re.compile(r"\s*srcs:(.*)")
BOX = re.compile(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer (\S+)")


def fail(message):
    print(f"patch markers: FAIL, {message}")
    sys.exit(1)


def read_markers(path):
    markers = []
    kind = sources = None
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        match = MARKER.match(line)
        if match:
            kind, sources = match.group(1).strip(), None
            continue
        match = SOURCES.match(line)
        if match and kind:
            sources = match.group(1).split()
            continue
        match = BOX.match(line)
        if match and kind and sources is not None:
            box = [round(float(value) * 1000) for value in match.groups()[:4]]
            markers.append((kind, sources, box, match.group(5)))
            kind = sources = None
            continue
        fail(f"unread line {number} of {path}: {line.rstrip()}")
    return markers


def grow_toward(low, high, anchor, width):
    """Widens [low, high] to width on the side of the anchor point."""
    if high - low >= width:
        return low, high
    if anchor >= (low + high) / 2:
        return low, low + width
    return high - width, high


def rect_statements(lines):
    """Absolute boxes of the RECT statements in a net's routing, with their
    anchor points."""
    rects = []
    for line in lines:
        match = re.search(r"NEW (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
        if not match:
            match = re.search(r"ROUTED (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
        if match:
            layer = match.group(1)
            x, y, dx0, dy0, dx1, dy1 = (int(value) for value in match.groups()[1:])
            rects.append((layer, [x + dx0, y + dy0, x + dx1, y + dy1], (x, y)))
    return rects


VIA1_PAD = {"X": (145, 105), "Y": (105, 145)}
VIA1 = re.compile(r"NEW Metal1 \( (-?\d+) (-?\d+) \) Via1_([XY])([XY])(_s)?\b")


def turn_via(box, lines):
    """Turns the Via1 whose Metal1 pad borders the marker across its narrow
    side; returns True when one was turned."""
    x0, y0, x1, y1 = box
    for index, line in enumerate(lines):
        match = VIA1.search(line)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        half_x, half_y = VIA1_PAD[match.group(3)]
        beside_x = (x - half_x == x1 or x + half_x == x0) and y - half_y < y1 and y + half_y > y0
        beside_y = (y - half_y == y1 or y + half_y == y0) and x - half_x < x1 and x + half_x > x0
        if beside_x and match.group(3) == "X":
            turned = "Y"
        elif beside_y and match.group(3) == "Y":
            turned = "X"
        else:
            continue
        old = f"Via1_{match.group(3)}{match.group(4)}{match.group(5) or ''}"
        new = f"Via1_{turned}{match.group(4)}{match.group(5) or ''}"
        lines[index] = line[:match.start()] + match.group(0).replace(old, new) + line[match.end():]
        return True
    return False


VIA1_METAL2_PAD = {"X": (145, 100), "Y": (100, 145)}


def move_via(box, lines):
    """Moves the Via1 whose Metal2 pad ends at the marker across the gap;
    returns True when one was moved."""
    x0, y0, x1, y1 = box
    across_y = x1 - x0 >= y1 - y0
    for index, line in enumerate(lines):
        match = VIA1.search(line)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        half_x, half_y = VIA1_METAL2_PAD[match.group(4)]
        if across_y and x - half_x < x1 and x + half_x > x0:
            if y - half_y == y1:
                new_x, new_y = x, y - (y1 - y0)
            elif y + half_y == y0:
                new_x, new_y = x, y + (y1 - y0)
            else:
                continue
        elif not across_y and y - half_y < y1 and y + half_y > y0:
            if x - half_x == x1:
                new_x, new_y = x - (x1 - x0), y
            elif x + half_x == x0:
                new_x, new_y = x + (x1 - x0), y
            else:
                continue
        else:
            continue

        # Only a wire along the move may end at the via, so that moving its
        # end keeps it joined.
        along_y = re.compile(rf"\( {x} (-?\d+) \) \( \* {y} \)")
        along_x = re.compile(rf"\( (-?\d+) {y} \) \( {x} \* \)")
        wire, crossing = (along_y, along_x) if across_y else (along_x, along_y)
        point = f"( {x} {y} )"
        start = re.compile(rf"\( {x} {y} \) \( \* -?\d+ \)" if across_y else rf"\( {x} {y} \) \( -?\d+ \* \)")
        others = [text for number, text in enumerate(lines)
                  if number != index and ((point in text and not start.search(text)) or crossing.search(text))]
        if others:
            continue
        new_point = f"( {new_x} {new_y} )"
        lines[index] = line.replace(point, new_point)
        # an earlier fill of the gap now lies under the moved pad
        for number, text in enumerate(lines):
            for layer, rect, _ in rect_statements([text]):
                if layer == "Metal2" and x0 <= rect[0] and rect[2] <= x1 and y0 <= rect[1] and rect[3] <= y1 \
                        and re.search(r"NEW Metal2 \( -?\d+ -?\d+ \) RECT \( 0 0 ", text):
                    lines[number] = "      ;\n" if text.rstrip().endswith(";") else ""
        for number, text in enumerate(lines):
            if start.search(text):
                lines[number] = text.replace(point, new_point)
        for number, text in enumerate(lines):
            if across_y:
                lines[number] = wire.sub(lambda found: f"( {x} {found.group(1)} ) ( * {new_y} )", text)
            else:
                lines[number] = wire.sub(lambda found: f"( {found.group(1)} {y} ) ( {new_x} * )", text)
        return True
    return False


def area_patch(box, layer):
    """A lengthening of a shape below its minimum area."""
    area = MIN_AREA_NM2.get(layer)
    if area is None:
        return None
    x0, y0, x1, y1 = box
    width, height = x1 - x0, y1 - y0
    short = min(width, height)
    extra = max(0, area - width * height) // short + 50
    extra = (extra + 4) // 5 * 5
    # The patch covers the shape's whole box as well, so that pads and
    # wires of different widths in it become one bar with no notch.
    if height >= width:
        return [x0, y0 - extra, x1, y1]
    return [x0 - extra, y0, x1, y1]


def patch_box(kind, box, layer, net_lines, again):
    """The patch for one marker, or None."""
    width = MIN_WIDTH_NM.get(layer)
    if width is None:
        return None
    if kind == "Min Area":
        return area_patch(box, layer)
    if kind == "Metal Spacing":
        if not again:
            return box
        x0, y0, x1, y1 = box
        if x1 - x0 <= y1 - y0:
            return [x0 - width, y0, x1 + width, y1]
        return [x0, y0 - width, x1, y1 + width]

    # A narrow piece is one of the router's own patches: widen it toward the
    # point that it hangs from, which lies on the net's wire or via.
    for rect_layer, rect, (x, y) in rect_statements(net_lines):
        if rect_layer == layer and rect == box:
            x0, x1 = grow_toward(box[0], box[2], x, width)
            y0, y1 = grow_toward(box[1], box[3], y, width)
            return [x0, y0, x1, y1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_in")
    parser.add_argument("report")
    parser.add_argument("def_out")
    parser.add_argument("--previous", help="the previous round's report")
    parser.add_argument("--leave", help="nets to leave alone, one a line")
    args = parser.parse_args()

    earlier = set()
    if args.previous:
        earlier = {(kind, tuple(sources), tuple(box), layer)
                   for kind, sources, box, layer in read_markers(args.previous)}

    leave = set()
    if args.leave:
        leave = {line.strip() for line in open(args.leave) if line.strip()}

    markers = defaultdict(list)
    skipped = 0
    for kind, sources, box, layer in read_markers(args.report):
        nets = {source[4:] for source in sources if source.startswith("net:")}
        if kind not in ("Metal Spacing", "Min Width", "Min Area") or len(nets) != 1 or len(sources) != 1 or nets & leave:
            skipped += 1
            continue
        again = (kind, tuple(sources), tuple(box), layer) in earlier
        net = nets.pop()
        if (kind, box, layer, again) not in markers[net]:
            markers[net].append((kind, box, layer, again))

    # persisting markers that touch a larger one of the same net and layer
    for net, items in markers.items():
        kept = []
        for item in items:
            kind, box, layer, again = item
            area = (box[2] - box[0]) * (box[3] - box[1])
            covered = again and any(
                other is not item and other[3] and other[2] == layer
                and (other[1][2] - other[1][0]) * (other[1][3] - other[1][1]) > area
                and other[1][0] <= box[2] and box[0] <= other[1][2]
                and other[1][1] <= box[3] and box[1] <= other[1][3]
                for other in items)
            if covered:
                skipped += 1
            else:
                kept.append(item)
        markers[net] = kept

    patches = defaultdict(list)
    turned = 0
    moved = 0
    seen = set()
    in_nets = False
    current = None
    lines = []
    with open(args.def_in) as source, open(args.def_out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets and current is None:
                match = re.match(r"\s*- (\S+)", line)
                if match and match.group(1) in markers:
                    current = match.group(1)
                    seen.add(current)
                    lines = []
            if current is None:
                out.write(line)
                continue

            lines.append(line)
            if not line.rstrip().endswith(";"):
                continue

            # the net's last line: patches go in before its semicolon
            if not any("ROUTED" in text for text in lines):
                fail(f"net {current} has no routing in the DEF")
            for kind, box, layer, again in markers[current]:
                if kind == "Metal Spacing" and layer == "Metal1" and turn_via(box, lines):
                    turned += 1
                    continue
                if kind == "Metal Spacing" and layer == "Metal2" and again and move_via(box, lines):
                    moved += 1
                    continue
                patch = patch_box(kind, box, layer, lines, again)
                if patch is None:
                    skipped += 1
                else:
                    patches[current].append((layer, patch))
            out.writelines(lines[:-1])
            last = lines[-1].rstrip()[:-1].rstrip()
            if last:
                out.write(last + "\n")
            for layer, (x0, y0, x1, y1) in patches[current]:
                out.write(f"      NEW {layer} ( {x0} {y0} ) RECT ( 0 0 {x1 - x0} {y1 - y0} )\n")
            out.write("      ;\n")
            current = None

    missing = set(markers) - seen
    if missing:
        fail(f"{len(missing)} nets of the report are not in the DEF, such as {sorted(missing)[0]}")
    count = sum(len(boxes) for boxes in patches.values())
    print(f"patch markers: {count} patches on {len(patches)} nets, {turned} vias turned, {moved} moved, {skipped} markers left alone")


if __name__ == "__main__":
    main()
