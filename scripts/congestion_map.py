#!/usr/bin/env python3
# ==============================================================================
#  congestion_map.py
#  Picture of global-route congestion over the macros
# ==============================================================================
"""congestion_map.py REPORT DEF PNG

Draws each gcell of the router's congestion report in yellow to red by its
overflow, over the die of the DEF with its SRAMs in grey.
"""

import os
import re
import struct
import sys
import zlib

WIDTH = 900

ENTRY = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                   r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
DIE   = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")
MACRO = re.compile(r"- \S+ (RM_IHPSG13_\w+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", re.S)


def macro_sizes():
    sizes  = {}
    folder = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    for name in os.listdir(folder):
        text = open(os.path.join(folder, name)).read()
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path):
    header = ""
    macros = []
    with open(path) as design:
        for line in design:
            header += line
            if line.startswith("COMPONENTS"):
                break
        body = ""
        for line in design:
            if line.startswith("END COMPONENTS"):
                break
            if "RM_IHPSG13" in line or body:
                body += line
                if line.rstrip().endswith(";"):
                    match = MACRO.search(body)
                    if match:
                        macros.append(match.groups())
                    body = ""
    units = int(UNITS.search(header).group(1))
    die   = [int(value) / units for value in DIE.search(header).groups()]
    return die, [(name, int(x) / units, int(y) / units, orient) for name, x, y, orient in macros]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    report, layout, output = sys.argv[1:]

    entries = [tuple(float(value) for value in match) for match in ENTRY.findall(open(report).read())]
    if not entries and "congestion" in open(report).read():
        sys.exit("congestion map: the report has entries that this script does not read")
    die, macros = read_def(layout)
    sizes = macro_sizes()

    x0, y0, x1, y1 = die
    scale  = WIDTH / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    pixels = bytearray([236, 236, 236] * WIDTH * height)

    def fill(box, colour):
        left, bottom, right, top = box
        column0 = max(0, int((left - x0) * scale))
        column1 = min(WIDTH, max(column0 + 1, int((right - x0) * scale)))
        row0    = max(0, int((y1 - top) * scale))
        row1    = min(height, max(row0 + 1, int((y1 - bottom) * scale)))
        for row in range(row0, row1):
            start = (row * WIDTH + column0) * 3
            pixels[start:start + (column1 - column0) * 3] = bytes(colour) * (column1 - column0)

    for name, x, y, orient in macros:
        width, tall = sizes[name]
        if orient in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        fill((x, y, x + width, y + tall), (150, 150, 165))

    worst = max((entry[2] for entry in entries), default=1.0)
    for capacity, usage, overflow, left, bottom, right, top in sorted(entries, key=lambda entry: entry[2]):
        share = min(1.0, overflow / max(worst, 1.0))
        fill((left, bottom, right, top), (255, int(220 * (1.0 - share)), int(60 * (1.0 - share))))

    write_png(output, WIDTH, height, pixels)
    print(f"congestion map: {len(entries)} gcells over capacity, worst overflow {worst:.0f} tracks, "
          f"{len(macros)} macros, {output}")


if __name__ == "__main__":
    main()
