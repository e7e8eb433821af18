#!/usr/bin/env python3
# ==============================================================================
#  check_floorplan.py
#  Outline, utilization, keep-outs, pins and layers of a placed DEF
# ==============================================================================
"""Check a placed DEF of kingbird against its floorplan plan.

usage: check_floorplan.py PLACED.def [--floorplan floorplan/floorplan.tcl]
                          [--flow flow/2_floorplan.tcl] [--max-utilization 75]

Exits 1 on any failed check, and 2 when an input cannot be read.
"""

import argparse
import os
import re
import sys

PLAN_RATIO = 1.5
RATIO_TOLERANCE = 0.01
TARGET_UTILIZATION = 62.0
LEGAL_ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2", "TopVia2"]
UNCOUNTED_CELLS = ("sg13g2_fill_", "sg13g2_decap_")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
SRAM_LEF_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

AHB_PORTS = {"hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot",
             "hmastlock", "hready", "hwdata", "hrdata", "hreadyout", "hresp"}
TEST_PORTS = {"tck", "tap_rst_n", "ijtag_sel", "ijtag_ce", "ijtag_se", "ijtag_ue", "ijtag_si",
              "ijtag_so", "test_mode", "scan_en", "scan_in", "scan_out"}


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
#  Readers
# ------------------------------------------------------------------------------

def read_tcl_settings(path, names):
    """Numeric 'set NAME VALUE' lines of a Tcl script."""
    found = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
            if match and match.group(1) in names:
                found[match.group(1)] = float(match.group(2))
    missing = [name for name in names if name not in found]
    if missing:
        raise Failure(f"{path} sets no {', '.join(missing)}")
    return found


def read_routing_layers(path):
    with open(path) as text:
        for line in text:
            match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", line)
            if match:
                return match.group(1), match.group(2)
    raise Failure(f"{path} sets no signal routing layers")


def read_lef_macros(paths):
    """Size and signal pin rectangles of each macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "RECT" and use == "SIGNAL":
                    macros[name]["pins"].append(tuple(float(value) for value in words[1:5]))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def read_def(path):
    """The parts of a DEF that the checks need, in microns."""
    design = {"rows": [], "components": [], "pins": [], "blockages": [], "soft": [], "layers": set()}
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + stripped
            if section in ("SPECIALNETS", "NETS"):
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", stripped):
                    design["layers"].add(layer)
                for layer in re.findall(r"\+\s*LAYER\s+(\w+)", stripped):
                    design["layers"].add(layer)
            if not stripped.endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
                if match:
                    design["components"].append((match.group(1), match.group(2), float(match.group(3)),
                                                 float(match.group(4)), match.group(5)))
                else:
                    name = statement.split()[1]
                    design["components"].append((name, statement.split()[2], None, None, None))
            elif section == "PINS":
                name = statement.split()[1]
                layers = re.findall(r"\+\s*LAYER\s+(\w+)", statement)
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                design["pins"].append((name, layers, (float(place.group(1)), float(place.group(2))) if place else None))
                design["layers"].update(layers)
            elif section == "BLOCKAGES":
                if "PLACEMENT" in statement:
                    numbers = [float(value) for value in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for value in value]
                    box = (numbers[0], numbers[1], numbers[2], numbers[3])
                    if "SOFT" in statement or "PARTIAL" in statement:
                        design["soft"].append(box)
                    else:
                        design["blockages"].append(box)
            statement = ""
    for key in ("dbu", "die"):
        if key not in design:
            raise Failure(f"{path} has no {key}")
    scale = design["dbu"]
    design["die"] = tuple(value / scale for value in design["die"])
    design["components"] = [(name, master, None if x is None else x / scale, None if y is None else y / scale, orient)
                            for name, master, x, y, orient in design["components"]]
    design["pins"] = [(name, layers, None if place is None else (place[0] / scale, place[1] / scale))
                      for name, layers, place in design["pins"]]
    design["blockages"] = [tuple(value / scale for value in box) for box in design["blockages"]]
    design["soft"] = [tuple(value / scale for value in box) for box in design["soft"]]
    return design


# ------------------------------------------------------------------------------
#  Geometry
# ------------------------------------------------------------------------------

def union_area(boxes):
    """Area of the union of axis-parallel boxes, by coordinate compression."""
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + width, y + height)
    return (x, y, x + height, y + width)


def pin_edge(orient, pins, height):
    """Edge of the placed macro on which its signal pins lie."""
    on_bottom = all(rect[1] < 1.0 for rect in pins)
    on_top = all(rect[3] > height - 1.0 for rect in pins)
    if not (on_bottom or on_top):
        raise Failure("a macro has signal pins on more than one edge")
    flipped = orient in ("FS", "S")
    if on_bottom:
        return "north" if flipped else "south"
    return "south" if flipped else "north"


# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

def check(args):
    failures = []
    notes = []

    settings = read_tcl_settings(args.floorplan, ["macro_keepout_pins", "macro_keepout_other"])
    layer_low, layer_high = read_routing_layers(args.flow)
    lef_files = [CELL_LEF] + [os.path.join(SRAM_LEF_DIR, name) for name in sorted(os.listdir(SRAM_LEF_DIR))
                              if name.endswith(".lef")]
    masters = read_lef_macros(lef_files)
    design = read_def(args.placed)

    # outline
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    ratio = width / height
    notes.append(f"outline {width:.2f} x {height:.2f} um, ratio {ratio:.4f}")
    if abs(ratio / PLAN_RATIO - 1.0) > RATIO_TOLERANCE:
        failures.append(f"outline ratio {ratio:.4f} is not 3:2 within 1%")
    if width <= height:
        failures.append("outline is not wider than tall")

    # core from the rows
    if not design["rows"]:
        raise Failure("the DEF has no rows")
    row_boxes = []
    for words in design["rows"]:
        x, y = float(words[3]) / design["dbu"], float(words[4]) / design["dbu"]
        count = int(words[words.index("DO") + 1])
        step = float(words[words.index("STEP") + 1]) / design["dbu"]
        row_boxes.append((x, y, x + count * step, y + 3.78))
    core = (min(box[0] for box in row_boxes), min(box[1] for box in row_boxes),
            max(box[2] for box in row_boxes), max(box[3] for box in row_boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # macros, orientations and keep-outs
    macros = [component for component in design["components"]
              if component[1] in masters and masters[component[1]]["pins"] and component[1].startswith("RM_IHPSG13")]
    if not macros:
        failures.append("no SRAM macro is placed")
    keepout_boxes = []
    for name, master, x, y, orient in macros:
        if x is None:
            failures.append(f"{name} is not placed")
            continue
        if orient not in LEGAL_ORIENTATIONS:
            failures.append(f"{name} has orientation {orient}, turned by 90 degrees")
            continue
        size = masters[master]["size"]
        box = placed_box(x, y, orient, size)
        edge = pin_edge(orient, masters[master]["pins"], size[1])
        pins_margin = settings["macro_keepout_pins"]
        other_margin = settings["macro_keepout_other"]
        ring = clip((box[0] - other_margin,
                     box[1] - (pins_margin if edge == "south" else other_margin),
                     box[2] + other_margin,
                     box[3] + (pins_margin if edge == "north" else other_margin)), core)
        keepout_boxes.append(ring)
        needed = union_area([ring])
        covered = union_area([clip(blockage, ring) for blockage in design["blockages"]] + [box])
        if covered < needed - 1.0:
            failures.append(f"{name} ({LEGAL_ORIENTATIONS[orient]}, pins {edge}) lacks "
                            f"{needed - covered:.0f} um2 of its keep-out")
    notes.append(f"{len(macros)} macros, orientations "
                 + ", ".join(sorted({LEGAL_ORIENTATIONS.get(component[4], str(component[4])) for component in macros})))

    # utilization by the plan's definition
    cell_area = 0.0
    cells = 0
    unplaced = 0
    for name, master, x, y, orient in design["components"]:
        if master.startswith("RM_IHPSG13") or master.startswith(UNCOUNTED_CELLS):
            continue
        if master not in masters or masters[master]["size"] is None:
            failures.append(f"{name} has master {master}, which no LEF describes")
            continue
        if x is None:
            unplaced += 1
        size = masters[master]["size"]
        cell_area += size[0] * size[1]
        cells += 1
    free_area = core_area - union_area(keepout_boxes)
    utilization = 100.0 * cell_area / free_area
    notes.append(f"{cells} standard cells, {cell_area:.0f} um2, over {free_area:.0f} um2 of core free of macros "
                 f"and keep-outs: utilization {utilization:.1f}% (target {TARGET_UTILIZATION:.0f}%)")
    if unplaced:
        failures.append(f"{unplaced} standard cells are not placed")
    if utilization > args.max_utilization:
        failures.append(f"utilization {utilization:.1f}% is over {args.max_utilization:.0f}%")

    # pins on their planned edges
    centre_x = (die[0] + die[2]) / 2.0
    centre_y = (die[1] + die[3]) / 2.0
    for name, layers, place in design["pins"]:
        base = re.sub(r"\[\d+\]$", "", name)
        if place is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = place
        edge = ("west" if x <= die[0] + 1.0 else "east" if x >= die[2] - 1.0 else
                "south" if y <= die[1] + 11.0 else "north" if y >= die[3] - 11.0 else "inside")
        if base in ("clk", "rst_n"):
            wanted = edge == "west" and y - die[1] <= 300.0
            plan = "west, within 300 um of the southwest corner"
        elif base.startswith(("ch0_in_", "ch1_in_")):
            lower = base.startswith("ch0_in_")
            wanted = edge == "west" and abs(y - centre_y) < height / 4.0 and (y < centre_y) == lower
            plan = "west centre, channel 1 above channel 0"
        elif base.startswith("trig_"):
            wanted = edge == "east" and abs(y - centre_y) < height / 4.0
            plan = "east centre"
        elif base in AHB_PORTS:
            wanted = edge == "north" and x > centre_x
            plan = "north, east end"
        elif base in TEST_PORTS:
            wanted = edge == "south" and x > centre_x
            plan = "south, east end"
        elif base.startswith(("VDD", "VSS")):
            wanted = edge in ("north", "south") and layers == ["TopMetal1"]
            plan = "north or south edge on TopMetal1"
        else:
            wanted = False
            plan = "a planned edge"
        if not wanted:
            failures.append(f"pin {name} at ({x:.1f}, {y:.1f}) is not {plan}")
    notes.append(f"{len(design['pins'])} pins checked against their edges")

    # layers
    if layer_low not in SIGNAL_LAYERS or layer_high != "TopMetal1":
        failures.append(f"signal routing layers are {layer_low}-{layer_high}, not within Metal1-TopMetal1 up to TopMetal1")
    for layer in sorted(design["layers"]):
        if layer in CHIP_LAYERS:
            failures.append(f"the layout uses {layer}, which belongs to the chip")
    notes.append(f"layers in use: {', '.join(sorted(design['layers']))}; signal routing {layer_low}-{layer_high}")

    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placed")
    parser.add_argument("--floorplan", default="floorplan/floorplan.tcl")
    parser.add_argument("--flow", default="flow/2_floorplan.tcl")
    parser.add_argument("--max-utilization", type=float, default=75.0)
    args = parser.parse_args()
    try:
        failures, notes = check(args)
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot check {args.placed}: {error}")
        return 2
    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
