#!/usr/bin/env python3
# ==============================================================================
#  pin_table.py
#  Signal pin map of a DEF, as an rst table
# ==============================================================================
"""Print the signal pins of a placed DEF as a reStructuredText table, by edge.

usage: pin_table.py LAYOUT.def

Bits of one bus that stand next to each other at one pitch share a row, with
the bit at the lower coordinate written first. Supply pins are left out.
Exits 1 when the DEF has no outline or PINS section, or when a pin is not
placed, not parsed, or off the die edge.
"""

import re
import sys

EDGE_ORDER = ["west", "north", "east", "south"]
EDGE_TOLERANCE_UM = 1.0

# DEF orientation applied to a shape offset
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class Failure(Exception):
    pass


def read_pins(path):
    units = None
    die = None
    declared = None
    pins = []
    current = None
    in_pins = False
    ended = False

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue

            # header
            if not in_pins:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    if len(numbers) != 4:
                        raise Failure(f"DIEAREA is not a rectangle: {line.strip()}")
                    die = numbers
                elif words[0] == "PINS":
                    in_pins = True
                    declared = int(words[1])
                elif words[0] in ("SPECIALNETS", "NETS") or words[:2] == ["END", "DESIGN"]:
                    break
                continue

            # pin section
            if words[:2] == ["END", "PINS"]:
                ended = True
                break
            if words[0] == "-":
                current = {"name": words[1], "special": "SPECIAL" in words, "use": None,
                           "direction": None, "layer": None, "shape": None, "places": []}
                pins.append(current)
            if current is None:
                raise Failure(f"unparsed line in PINS: {line.strip()}")
            for index, word in enumerate(words):
                if word == "DIRECTION":
                    current["direction"] = words[index + 1]
                elif word == "USE":
                    current["use"] = words[index + 1]
                elif word == "LAYER":
                    current["layer"] = words[index + 1]
                    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(corners) != 2:
                        raise Failure(f"pin {current['name']}: unparsed shape: {line.strip()}")
                    current["shape"] = [(float(x), float(y)) for x, y in corners]
                elif word in ("FIXED", "PLACED", "COVER"):
                    point = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                    if not point:
                        raise Failure(f"pin {current['name']}: unparsed placement: {line.strip()}")
                    current["places"].append((float(point.group(1)), float(point.group(2)), point.group(3)))

    if units is None:
        raise Failure("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise Failure("no DIEAREA line")
    if not in_pins:
        raise Failure("no PINS section")
    if not ended:
        raise Failure("PINS section has no END PINS")
    if declared != len(pins):
        raise Failure(f"PINS declares {declared} pins and lists {len(pins)}")
    return units, die, pins


def locate(pin, units, die):
    """Edge and position along it, in um, of the centre of a pin's shape."""
    if len(pin["places"]) != 1:
        raise Failure(f"pin {pin['name']} has {len(pin['places'])} placements, not one")
    if pin["shape"] is None or pin["layer"] is None:
        raise Failure(f"pin {pin['name']} has no LAYER shape")
    origin_x, origin_y, orientation = pin["places"][0]
    if orientation not in ORIENTATIONS:
        raise Failure(f"pin {pin['name']} has orientation {orientation}")

    (low_x, low_y), (high_x, high_y) = pin["shape"]
    offset_x, offset_y = ORIENTATIONS[orientation]((low_x + high_x) / 2, (low_y + high_y) / 2)
    x = (origin_x + offset_x) / units
    y = (origin_y + offset_y) / units
    die_low_x, die_low_y, die_high_x, die_high_y = [value / units for value in die]

    distances = {"west": x - die_low_x, "east": die_high_x - x,
                 "south": y - die_low_y, "north": die_high_y - y}
    if min(distances.values()) < 0:
        raise Failure(f"pin {pin['name']} at ({x:.3f}, {y:.3f}) um lies outside the die")
    edge = min(distances, key=distances.get)
    if distances[edge] > EDGE_TOLERANCE_UM:
        raise Failure(f"pin {pin['name']} at ({x:.3f}, {y:.3f}) um is {distances[edge]:.3f} um "
                      f"from the nearest edge ({edge})")
    position = y if edge in ("west", "east") else x
    return edge, position


def split_bus(name):
    match = BUS_BIT.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def join_rows(pins):
    """Group neighbouring bits of one bus at one pitch into a row."""
    rows = []
    for pin in pins:
        base, bit = split_bus(pin["name"])
        row = rows[-1] if rows else None
        joins = (row is not None and bit is not None and row["base"] == base
                 and row["direction"] == pin["direction"] and row["layer"] == pin["layer"])
        if joins:
            step = bit - row["last_bit"]
            pitch = round(pin["position"] - row["last_position"], 3)
            if row["count"] == 1:
                joins = step in (1, -1)
            else:
                joins = step == row["step"] and abs(pitch - row["pitch"]) < 0.0005
        if joins:
            if row["count"] == 1:
                row["step"] = step
                row["pitch"] = pitch
            row["last_bit"] = bit
            row["last_position"] = pin["position"]
            row["count"] += 1
            continue
        rows.append({"edge": pin["edge"], "base": base, "first_bit": bit, "last_bit": bit,
                     "direction": pin["direction"], "layer": pin["layer"], "count": 1,
                     "first_position": pin["position"], "last_position": pin["position"],
                     "step": None, "pitch": None})
    return rows


def micrometres(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def print_table(rows):
    header = ["Edge", "Pins", "Direction", "Layer", "From (um)", "To (um)", "Pitch (um)"]
    lines = []
    for row in rows:
        if row["first_bit"] is None:
            name = row["base"]
        elif row["count"] == 1:
            name = f"{row['base']}[{row['first_bit']}]"
        else:
            name = f"{row['base']}[{row['first_bit']}:{row['last_bit']}]"
        lines.append([row["edge"], name, row["direction"].lower(), row["layer"],
                      micrometres(row["first_position"]),
                      micrometres(row["last_position"]) if row["count"] > 1 else "",
                      micrometres(row["pitch"]) if row["count"] > 1 else ""])

    widths = [max(len(header[index]), *(len(line[index]) for line in lines)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


def main(argv):
    if len(argv) != 2:
        print("usage: pin_table.py LAYOUT.def", file=sys.stderr)
        return 1
    try:
        units, die, pins = read_pins(argv[1])
        signals = [pin for pin in pins if not pin["special"] and pin["use"] not in ("POWER", "GROUND")]
        if not signals:
            raise Failure("PINS lists no signal pin")
        for pin in signals:
            if pin["direction"] is None:
                raise Failure(f"pin {pin['name']} has no DIRECTION")
            pin["edge"], pin["position"] = locate(pin, units, die)
    except (OSError, ValueError, Failure) as error:
        print(f"pin_table: FAIL {argv[1]}: {error}", file=sys.stderr)
        return 1

    signals.sort(key=lambda pin: (EDGE_ORDER.index(pin["edge"]), pin["position"]))
    print_table(join_rows(signals))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
