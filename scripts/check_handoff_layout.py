#!/usr/bin/env python3
# ==============================================================================
#  check_handoff_layout.py
#  Abstract LEF and GDS against the final DEF
# ==============================================================================

"""Compares the hand-off LEF, GDS and netlist ports with the final DEF."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db

RESOLUTION = 0.0005
TOP_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


class CheckError(Exception):
    pass


def same(a, b):
    return abs(a - b) <= RESOLUTION


def same_rect(a, b):
    return all(same(x, y) for x, y in zip(a, b))


# ------------------------------------------------------------------------------
#  DEF
# ------------------------------------------------------------------------------

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not pins_section:
        raise CheckError(f"{path}: no UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())

    pins = {}
    for entry in pins_section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unreadable pin entry {' '.join(words[:4])}")
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        # one port per LAYER ... placement pair
        for port in re.finditer(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                                r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry):
            layer = port.group(1)
            x1, y1, x2, y2, px, py = (int(value) for value in port.groups()[1:7])
            turn = ORIENTATIONS.get(port.group(8))
            if turn is None:
                raise CheckError(f"{path}: pin {name} has orientation {port.group(8)}")
            corners = [turn(x1, y1), turn(x2, y2)]
            xs = sorted(c[0] + px for c in corners)
            ys = sorted(c[1] + py for c in corners)
            shapes.append((layer, (xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale)))
        if not shapes:
            raise CheckError(f"{path}: pin {name} has no placed shape")
        pins[name] = {"net": net, "use": use, "shapes": shapes}

    # routing layers of the regular and special nets
    routed = set()
    for section in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not block:
            raise CheckError(f"{path}: no {section} section")
        routed.update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) ([A-Za-z]\w*)", block.group(1)))
    return outline, pins, routed, text


# ------------------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise CheckError(f"{path}: no MACRO")
    body = macro.group(2)
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", body)
    origin = re.search(r"ORIGIN (-?[0-9.]+) (-?[0-9.]+) ;", body)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise CheckError(f"{path}: ORIGIN is not 0 0")

    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        name = pin.group(1)
        use = re.search(r"USE (\w+) ;", pin.group(2))
        shapes = []
        for port in re.finditer(r"PORT(.*?)END", pin.group(2), re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    if layer is None:
                        raise CheckError(f"{path}: pin {name} has a RECT before its LAYER")
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
                elif words and words[0] not in (";",):
                    raise CheckError(f"{path}: pin {name} has an unread line: {line.strip()}")
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    obstruction = re.search(r"^  OBS(.*?)^  END", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER (\w+) ;", obstruction.group(1))) if obstruction else set()
    return (macro.group(1), float(size.group(1)), float(size.group(2))), pins, blocked, text


# ------------------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------------------

def read_layer_map(path):
    """GDS layer and datatype of each metal's drawing, pin and label shapes."""
    layers = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0].startswith("#"):
            continue
        name, purpose, number, datatype = words
        if purpose.startswith("NET"):
            layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
        elif purpose == "PIN,LEFPIN":
            layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
        elif name == "NAME" and purpose.endswith("/PIN"):
            layers.setdefault(purpose.split("/")[0], {})["label"] = (int(number), int(datatype))
    if TOP_LAYER not in layers or CHIP_LAYER not in layers:
        raise CheckError(f"{path}: no {TOP_LAYER} or {CHIP_LAYER} entries")
    return layers


def rail_of(pin):
    """The rail of a supply tap's terminal, or the pin's own name."""
    match = re.match(r"^(VDD|VSS)_(north|south)_\d+$", pin)
    return match.group(1) if match else pin


def check_gds(path, layer_map, outline, def_pins, routed):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "kingbird":
        raise CheckError(f"GDS top cells are {[cell.name for cell in tops]}, not kingbird alone")
    top = tops[0]
    box = top.dbbox()
    if not same_rect((box.left, box.bottom, box.right, box.top), outline):
        raise CheckError(f"GDS outline {box} differs from the DEF die {outline}")

    def index(pair):
        return layout.find_layer(pair[0], pair[1])

    def used(pair):
        found = index(pair)
        return found is not None and not top.begin_shapes_rec(found).at_end()

    # layers with shapes
    chip = [pair for purpose, pair in layer_map[CHIP_LAYER].items()]
    if any(used(pair) for pair in chip):
        raise CheckError(f"GDS has shapes on {CHIP_LAYER}")
    metals = {name for name, purposes in layer_map.items()
              if "drawing" in purposes and used(purposes["drawing"])}
    if metals != routed:
        raise CheckError(f"GDS metal layers {sorted(metals)} differ from the DEF's routing layers {sorted(routed)}")

    # Pin shapes and labels in the top cell. A supply tap's label is its
    # rail's name (VDD for the terminal VDD_north_0), as in the LEF.
    shapes = {}
    labels = {}
    for name, purposes in layer_map.items():
        for purpose in ("pin", "label"):
            if purpose not in purposes or index(purposes[purpose]) is None:
                continue
            for shape in top.shapes(index(purposes[purpose])).each():
                if purpose == "pin" and (shape.is_box() or shape.is_polygon()):
                    bbox = shape.dbbox()
                    shapes.setdefault(name, []).append((bbox.left, bbox.bottom, bbox.right, bbox.top))
                elif purpose == "label" and shape.is_text():
                    position = shape.text_dpos
                    labels.setdefault(shape.text_string, []).append((name, position.x, position.y))
    for pin, data in def_pins.items():
        for layer, rect in data["shapes"]:
            if not any(same_rect(rect, found) for found in shapes.get(layer, [])):
                raise CheckError(f"GDS has no {layer} pin shape for {pin} at {rect}")
            label = rail_of(pin)
            if not any(found == layer and rect[0] - RESOLUTION <= x <= rect[2] + RESOLUTION
                       and rect[1] - RESOLUTION <= y <= rect[3] + RESOLUTION
                       for found, x, y in labels.get(label, [])):
                raise CheckError(f"GDS has no {layer} label {label} inside {rect}")
    extra = set(labels) - {rail_of(pin) for pin in def_pins}
    if extra:
        raise CheckError(f"GDS has labels that the DEF has no pin for: {sorted(extra)[:5]}")
    return len(def_pins)


# ------------------------------------------------------------------------------
#  LEF against DEF
# ------------------------------------------------------------------------------

def on_edge(rect, width, height):
    return same(rect[0], 0) or same(rect[1], 0) or same(rect[2], width) or same(rect[3], height)


def check_lef(lef, def_pins, outline, routed, limits):
    (name, width, height), lef_pins, blocked, text = lef
    if name != "kingbird":
        raise CheckError(f"LEF macro is {name}, not kingbird")
    if not same_rect((0, 0, width, height), outline):
        raise CheckError(f"LEF size {width} x {height} differs from the DEF die {outline}")
    if CHIP_LAYER in text:
        raise CheckError(f"LEF names {CHIP_LAYER}")

    # The LEF joins each rail's taps into one pin, so supply pins are compared
    # by rail and signal pins by name.
    expected = {}
    for pin, data in def_pins.items():
        key = data["net"] if data["use"] in ("POWER", "GROUND") else pin
        expected.setdefault(key, {"use": data["use"], "shapes": []})["shapes"].extend(data["shapes"])
    missing = set(expected) - set(lef_pins)
    extra = set(lef_pins) - set(expected)
    if missing or extra:
        raise CheckError(f"LEF pins differ from the DEF: missing {sorted(missing)[:5]}, extra {sorted(extra)[:5]}")
    for pin, data in expected.items():
        found = lef_pins[pin]
        if found["use"] != data["use"]:
            raise CheckError(f"LEF pin {pin} is USE {found['use']}, the DEF's is {data['use']}")
        if len(found["shapes"]) != len(data["shapes"]):
            raise CheckError(f"LEF pin {pin} has {len(found['shapes'])} shapes, the DEF {len(data['shapes'])}")
        for layer, rect in data["shapes"]:
            if not any(layer == got and same_rect(rect, shape) for got, shape in found["shapes"]):
                near = ", ".join(f"{got} {shape}" for got, shape in found["shapes"])
                raise CheckError(f"LEF pin {pin} lacks {layer} {rect} (has {near})")
            if not on_edge(rect, width, height):
                raise CheckError(f"pin {pin} at {rect} is not on the die edge")

    # supply taps of the limits file
    sources = limits.get("power", {}).get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        raise CheckError("limits file has no [power] sources for VDD and VSS")
    for rail, taps in sources.items():
        for layer, x, y in taps:
            if not any(got == layer and rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]
                       for got, rect in lef_pins[rail]["shapes"]):
                raise CheckError(f"LEF pin {rail} has no {layer} port at the tap ({x}, {y})")
        if len(lef_pins[rail]["shapes"]) != len(taps):
            raise CheckError(f"LEF pin {rail} has {len(lef_pins[rail]['shapes'])} ports for {len(taps)} taps")

    if blocked != routed:
        raise CheckError(f"LEF obstructions on {sorted(blocked)} differ from the DEF's routing layers {sorted(routed)}")
    return len(lef_pins)


# ------------------------------------------------------------------------------
#  Netlists against the LEF
# ------------------------------------------------------------------------------

def module_ports(path):
    with open(path) as handle:
        head = ""
        for line in handle:
            head += line
            if ");" in line:
                break
    match = re.search(r"module kingbird \((.*?)\);", head, re.S)
    if not match:
        raise CheckError(f"{path}: no module kingbird header")
    return {name.strip() for name in match.group(1).split(",")}


def bus_names(pins):
    return {re.sub(r"\[\d+\]$", "", pin) for pin in pins}


def check_netlists(netlist, pg_netlist, lef_pins):
    signals = {pin for pin, data in lef_pins.items() if data["use"] not in ("POWER", "GROUND")}
    supplies = set(lef_pins) - signals
    ports = module_ports(netlist)
    if ports != bus_names(signals):
        raise CheckError(f"{netlist.name} ports differ from the LEF's signal pins: "
                         f"{sorted(ports ^ bus_names(signals))[:5]}")
    pg_ports = module_ports(pg_netlist)
    if pg_ports != bus_names(signals) | supplies:
        raise CheckError(f"{pg_netlist.name} ports differ from the LEF's pins: "
                         f"{sorted(pg_ports ^ (bus_names(signals) | supplies))[:5]}")
    text = pg_netlist.read_text()
    for supply in sorted(supplies):
        if f"({supply})" not in text:
            raise CheckError(f"{pg_netlist.name} connects no cell to {supply}")
    return len(pg_ports)


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--pg-netlist", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--layer-map", required=True, type=Path)
    args = parser.parse_args()

    try:
        outline, def_pins, routed, def_text = read_def(args.def_file)
        if CHIP_LAYER in routed:
            raise CheckError(f"the DEF routes on {CHIP_LAYER}")
        if TOP_LAYER not in routed:
            raise CheckError(f"the DEF routes nothing on {TOP_LAYER}")
        limits = tomllib.loads(args.limits.read_text())
        lef = read_lef(args.lef)
        lef_count = check_lef(lef, def_pins, outline, routed, limits)
        port_count = check_netlists(args.netlist, args.pg_netlist, lef[1])
        gds_count = check_gds(args.gds, read_layer_map(args.layer_map), outline, def_pins, routed)
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"layout check: FAIL, {error}")
        return 1

    print(f"layout check: PASS, outline {outline[2]:g} x {outline[3]:g} um, {lef_count} LEF pins and "
          f"{gds_count} GDS pins as the DEF's, {port_count} netlist ports, layers {', '.join(sorted(routed))}, {CHIP_LAYER} unused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
