#!/usr/bin/env python3
# ==============================================================================
#  block_picture.py
#  Block picture of macros, units, spines and clock
# ==============================================================================

"""Draws the shapes that scripts/block_picture_dump.tcl wrote into a PNG."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


# ------------------------------------------------------------------------------
#  Colours and names
# ------------------------------------------------------------------------------

# Channel 0 takes the full shade and channel 1 the light one.
CHANNEL_UNITS = [
    ("timing",    "timing recovery",      "#1f78b4", "#a6cee3"),
    ("equalizer", "equalizer",            "#33a02c", "#b2df8a"),
    ("carrier",   "carrier loop",         "#ff7f00", "#fdbf6f"),
    ("measure",   "measurement",          "#6a3d9a", "#cab2d6"),
    ("history",   "history, SRAM ports",  "#a6501e", "#e2b48c"),
    ("control",   "input and registers",  "#00868b", "#86d6d3"),
    ("mbist",     "memory BIST",          "#b8a200", "#eee08a"),
]

SHARED_UNITS = [
    ("trigger",   "trigger",              "#e7298a"),
    ("bus",       "AHB and registers",    "#404040"),
    ("test",      "IJTAG and log BIST",   "#8c8c8c"),
    ("neutral",   "clock tree, repair",   "#d2d2d2"),
    ("spare",     "spare cells",          "#ff0000"),
]

UNIT_OF_INSTANCE = {
    "u_timing":        "timing",
    "u_equalizer":     "equalizer",
    "u_carrier":       "carrier",
    "u_measure":       "measure",
    "u_history":       "history",
    "u_raw0":          "history",
    "u_raw1":          "history",
    "u_sym_interp":    "history",
    "u_sym_equalized": "history",
    "u_sym_measure":   "history",
    "u_tap_store":     "history",
    "u_limit_table":   "history",
    "u_mbist":         "mbist",
}

SHARED_OF_INSTANCE = {
    "u_trigger":           "trigger",
    "u_ahb":               "bus",
    "u_bridge":            "bus",
    "u_regs":              "bus",
    "u_rst_sync":          "bus",
    "u_ijtag":             "test",
    "u_log_mbist":         "test",
    "u_tap_rst_sync":      "test",
    "u_tck_mux":           "test",
    "u_hclk_mux":          "test",
    "u_scan_en_fall_gate": "test",
}

MEMORY_NAMES = {
    "u_raw0":          "raw A",
    "u_raw1":          "raw B",
    "u_sym_interp":    "interp",
    "u_sym_equalized": "eq",
    "u_sym_measure":   "evm",
    "u_tap_store":     "taps",
    "u_limit_table":   "limits",
    "u_event_log":     "event log",
}

BACKGROUND   = "#ffffff"
DIE_FILL     = "#f4f4f4"
DIE_EDGE     = "#606060"
MACRO_FILL   = "#e9ecf2"
MACRO_EDGE   = "#202020"
TEXT_COLOUR  = "#101010"
VDD_COLOUR   = "#c00018"
VSS_COLOUR   = "#101010"
TRUNK_COLOUR = "#ffd400"
TRUNK_EDGE   = "#000000"

# KLayout's sans-serif stroke font, which scales with the text size. Its
# characters advance by about 0.8 of the text height.
TEXT_FONT       = 2
CHARACTER_WIDTH = 0.8
LABEL_HEIGHT    = 38


def unit_group(name):
    if name.startswith("spare_"):
        return "spare"
    parts = name.split(".")
    top = parts[0]
    if top in ("u_ch0", "u_ch1"):
        unit = UNIT_OF_INSTANCE.get(parts[1], "control") if len(parts) > 2 else "control"
        return unit + top[-1]
    if top in SHARED_OF_INSTANCE:
        return SHARED_OF_INSTANCE[top]
    return "neutral"


def memory_label(name):
    parts = name.split(".")
    wrapper = parts[-2] if len(parts) > 1 else parts[0]
    function = MEMORY_NAMES.get(wrapper, wrapper)
    if parts[0] in ("u_ch0", "u_ch1"):
        return parts[0][2:] + " " + function
    return function


# ------------------------------------------------------------------------------
#  Shapes file
# ------------------------------------------------------------------------------

# Fields after the record name: names, then integers (a box in DEF units)
RECORDS = {"units": (0, 1), "die": (0, 4), "macro": (2, 4), "cell": (1, 4),
           "supply": (1, 4), "clock": (1, 4), "pin": (1, 4)}


def read_shapes(path):
    shapes = {kind: [] for kind in RECORDS}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind not in RECORDS:
                sys.exit(f"block picture: {path} line {number}: unknown record {kind}")
            names, values = RECORDS[kind]
            if len(fields) != 1 + names + values:
                sys.exit(f"block picture: {path} line {number}: {len(fields)} fields, {1 + names + values} expected")
            try:
                box = tuple(int(value) for value in fields[1 + names:])
            except ValueError:
                sys.exit(f"block picture: {path} line {number}: values are not integers")
            shapes[kind].append(tuple(fields[1:1 + names]) + (box,))
    for kind in RECORDS:
        if not shapes[kind]:
            sys.exit(f"block picture: {path} has no {kind} record")
    shapes["units"] = shapes["units"][0][0][0]
    shapes["die"] = shapes["die"][0][0]
    return shapes


# ------------------------------------------------------------------------------
#  Drawing
# ------------------------------------------------------------------------------

class Picture:

    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("block")
        self.styles = []
        self.layers = {}

    def layer(self, name, fill, frame=None, pattern=0, line_width=1):
        if name not in self.layers:
            index = self.layout.layer(len(self.layers) + 1, 0, name)
            self.layers[name] = index
            self.styles.append((index, fill, frame or fill, pattern, line_width))
        return self.layers[name]

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(self.layers[layer]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

    def text(self, string, x, y, height, centred=False, right=False):
        text = db.Text(string, db.Trans(db.Vector(int(x), int(y))))
        text.size = int(height)
        text.font = TEXT_FONT
        if centred:
            text.halign = db.HAlign.HAlignCenter
        elif right:
            text.halign = db.HAlign.HAlignRight
        else:
            text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(self.layers["text"]).insert(text)

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", str(TEXT_FONT))
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", TEXT_COLOUR)
        view.set_config("cell-box-visible", "false")
        index = view.show_layout(self.layout, False)
        view.active_cellview_index = index
        view.clear_layers()
        for layer, fill, frame_colour, pattern, line_width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(layer).layer}/0@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame_colour[1:], 16)
            node.dither_pattern = pattern
            node.width = line_width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(width * frame.height() / frame.width()))
        view.save_image_with_options(path, width, height, 0, 3, 0, frame.to_dtype(self.layout.dbu), False)
        return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    shapes = read_shapes(args.shapes)
    um = shapes["units"]
    picture = Picture(um)
    die = db.Box(*shapes["die"])

    # Layers, drawn in this order
    picture.layer("die", DIE_FILL, DIE_EDGE)
    for key, _, shade0, shade1 in CHANNEL_UNITS:
        picture.layer(key + "0", shade0)
        picture.layer(key + "1", shade1)
    for key, _, colour in SHARED_UNITS:
        picture.layer(key, colour)
    picture.layer("macro", MACRO_FILL, MACRO_EDGE, line_width=2)
    picture.layer("VDD", VDD_COLOUR, VDD_COLOUR, pattern=5)
    picture.layer("VSS", VSS_COLOUR, VSS_COLOUR, pattern=9)
    picture.layer("plate", MACRO_FILL)
    picture.layer("trunk_edge", TRUNK_EDGE)
    picture.layer("trunk", TRUNK_COLOUR)
    picture.layer("text", TEXT_COLOUR)

    picture.box("die", die.left, die.bottom, die.right, die.top)

    # Standard cells by unit
    counts = {}
    for name, (x0, y0, x1, y1) in shapes["cell"]:
        group = unit_group(name)
        counts[group] = counts.get(group, 0) + 1
        picture.box(group, x0, y0, x1, y1)

    # SRAM macros, each label on a plate over the spines and sized to fit
    for name, master, (x0, y0, x1, y1) in shapes["macro"]:
        picture.box("macro", x0, y0, x1, y1)
        label = memory_label(name)
        height = min(LABEL_HEIGHT * um, 0.9 * (x1 - x0) / (CHARACTER_WIDTH * len(label)))
        half_width = CHARACTER_WIDTH * height * len(label) / 2 + 6 * um
        half_height = 0.7 * height
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        picture.box("plate", x - half_width, y - half_height, x + half_width, y + half_height)
        picture.text(label, x, y, height, centred=True)

    # Supply spines reach the die edge at the taps, and the core stripes do not.
    spines = 0
    for net, (x0, y0, x1, y1) in shapes["supply"]:
        if net in ("VDD", "VSS") and (y0 <= die.bottom or y1 >= die.top):
            picture.box(net, x0, y0, x1, y1)
            spines += 1
    if spines == 0:
        sys.exit("block picture: no supply spine reaches the die edge")

    # Clock trunk, widened and edged to stand out over the cells
    trunk_width = 10 * um
    edge = 4 * um
    for net, (x0, y0, x1, y1) in shapes["clock"]:
        box = widened(x0, y0, x1, y1, trunk_width)
        picture.box("trunk_edge", box.left - edge, box.bottom - edge, box.right + edge, box.top + edge)
        picture.box("trunk", box.left, box.bottom, box.right, box.top)
    for name, (x0, y0, x1, y1) in shapes["pin"]:
        picture.text(name, die.left - 8 * um, (y0 + y1) / 2, 30 * um, centred=False, right=True)

    # Legend below the die
    margin = 40 * um
    row = 50 * um
    swatch = 60 * um
    swatch_height = 36 * um
    gap = 16 * um
    text_height = 30 * um
    legend_top = die.bottom - margin

    def row_y(line):
        return legend_top - (line + 1.5) * row

    def swatch_row(layers, label, x, y):
        for offset, layer in enumerate(layers):
            left = x + offset * (swatch + gap)
            picture.box(layer, left, y - swatch_height / 2, left + swatch, y + swatch_height / 2)
        picture.text(label, x + len(layers) * (swatch + gap) + gap, y, text_height)

    columns = [die.left, die.left + 720 * um]
    for column in columns:
        picture.text("ch0", column + swatch / 2, row_y(-1), 22 * um, centred=True)
        picture.text("ch1", column + swatch * 1.5 + gap, row_y(-1), 22 * um, centred=True)
    for index, (key, label, _, _) in enumerate(CHANNEL_UNITS):
        column, line = divmod(index, 4)
        swatch_row([key + "0", key + "1"], label, columns[column], row_y(line))

    x = die.left + 1400 * um
    for line, (key, label, _) in enumerate(SHARED_UNITS):
        swatch_row([key], label, x, row_y(line))

    x = die.left + 2080 * um
    symbols = [("macro", "SRAM macro"), ("VDD", "VDD spine"), ("VSS", "VSS spine")]
    for line, (layer, label) in enumerate(symbols):
        swatch_row([layer], label, x, row_y(line))
    y = row_y(3)
    picture.box("trunk_edge", x - edge, y - trunk_width / 2 - edge, x + swatch + edge, y + trunk_width / 2 + edge)
    picture.box("trunk", x, y - trunk_width / 2, x + swatch, y + trunk_width / 2)
    picture.text("clock trunk", x + swatch + 2 * gap, y, text_height)

    frame = db.Box(die.left - 3 * margin, row_y(4) - margin, die.right + margin, die.top + margin)
    height = picture.save(args.out, frame, args.width)

    summary = ", ".join(f"{key} {counts[key]}" for key in sorted(counts))
    print(f"block picture: {len(shapes['macro'])} macros, {len(shapes['cell'])} cells ({summary})")
    print(f"block picture: {spines} spines, {len(shapes['clock'])} clock trunk wires")
    print(f"block picture: {args.out} {args.width} x {height} px, {os.path.getsize(args.out)} bytes")


def widened(x0, y0, x1, y1, width):
    if x1 - x0 >= y1 - y0:
        middle = (y0 + y1) // 2
        return db.Box(x0, middle - width // 2, x1, middle + width // 2)
    middle = (x0 + x1) // 2
    return db.Box(middle - width // 2, y0, middle + width // 2, y1)


if __name__ == "__main__":
    main()
