#!/usr/bin/env python3
import argparse
import collections
import json
import re
import struct
import sys
import zlib

import numpy as np

from netlist_units import source_units, spread, unit_by_name

scale = 6
palette = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
    (0, 0, 128), (128, 0, 0), (174, 199, 232), (255, 187, 120), (152, 223, 138),
    (255, 152, 150), (197, 176, 213), (196, 156, 148), (0, 128, 128), (219, 219, 141),
    (158, 218, 229), (128, 128, 0), (90, 60, 0), (0, 90, 40),
]
special = {"DP16KD": (0, 0, 0), "MULT18X18D": (200, 0, 200), "ALU54B": (200, 0, 200)}

# 5 by 7 glyphs for the legend, one row of five bits each
glyphs = {
    "a": (0, 0, 14, 1, 15, 17, 15), "b": (16, 16, 22, 25, 17, 17, 30), "c": (0, 0, 14, 16, 16, 17, 14),
    "d": (1, 1, 13, 19, 17, 17, 15), "e": (0, 0, 14, 17, 31, 16, 14), "f": (6, 9, 8, 28, 8, 8, 8),
    "g": (0, 15, 17, 17, 15, 1, 14), "h": (16, 16, 22, 25, 17, 17, 17), "i": (4, 0, 12, 4, 4, 4, 14),
    "j": (2, 0, 6, 2, 2, 18, 12), "k": (16, 16, 18, 20, 24, 20, 18), "l": (12, 4, 4, 4, 4, 4, 14),
    "m": (0, 0, 26, 21, 21, 17, 17), "n": (0, 0, 22, 25, 17, 17, 17), "o": (0, 0, 14, 17, 17, 17, 14),
    "p": (0, 0, 30, 17, 30, 16, 16), "q": (0, 0, 13, 19, 15, 1, 1), "r": (0, 0, 22, 25, 16, 16, 16),
    "s": (0, 0, 14, 16, 14, 1, 30), "t": (8, 8, 28, 8, 8, 9, 6), "u": (0, 0, 17, 17, 17, 19, 13),
    "v": (0, 0, 17, 17, 17, 10, 4), "w": (0, 0, 17, 17, 21, 21, 10), "x": (0, 0, 17, 10, 4, 10, 17),
    "y": (0, 0, 17, 17, 15, 1, 14), "z": (0, 0, 31, 2, 4, 8, 31), "0": (14, 17, 19, 21, 25, 17, 14),
    "1": (4, 12, 4, 4, 4, 4, 14), "2": (14, 17, 1, 2, 4, 8, 31), "3": (31, 2, 4, 2, 1, 17, 14),
    "4": (2, 6, 10, 18, 31, 2, 2), "5": (31, 16, 30, 1, 1, 17, 14), "6": (6, 8, 16, 30, 17, 17, 14),
    "7": (31, 1, 2, 4, 8, 8, 8), "8": (14, 17, 17, 14, 17, 17, 14), "9": (14, 17, 17, 15, 1, 2, 12),
    "_": (0, 0, 0, 0, 0, 0, 31), " ": (0, 0, 0, 0, 0, 0, 0),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def draw_text(image, left, top, text):
    for index, char in enumerate(text):
        for row, bits in enumerate(glyphs.get(char, glyphs["_"])):
            for column in range(5):
                if bits >> (4 - column) & 1:
                    image[top + row, left + 6 * index + column] = (0, 0, 0)


def unit_of(name):
    # the flattened name keeps the instance path, and its first level names the unit
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name and not name.startswith("$") else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="placed design written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--netlist", help="synthesized netlist, to find each cell's unit by its source file")
    parser.add_argument("--regions", help="regions written by the floorplan, drawn as outlines")
    args = parser.parse_args()
    design = json.load(open(args.placed))
    cells = next(iter(design["modules"].values()))["cells"]
    by_file = source_units(json.load(open(args.netlist))) if args.netlist else {}

    units = {}
    nets = collections.defaultdict(list)
    for name, cell in cells.items():
        source = cell.get("attributes", {}).get("src", "").split(":", 1)[0]
        unit = by_file.get(source) or (unit_by_name(name) if by_file else unit_of(name))
        if unit and unit != "top":
            units[name] = unit
        for bits in cell["connections"].values():
            for bit in bits:
                nets[bit].append(name)
    if by_file:
        spread(units, nets.values(), [name for name, cell in cells.items() if cell["type"].startswith("TRELLIS_")])

    points = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            points.append((int(match.group(1)), int(match.group(2)), cell["type"], units.get(name, "top")))
    if not points:
        sys.exit(f"placement_png: no placed cells in {args.placed}")

    # units of a few cells (reset and pipeline copies) are drawn with the top level, so that
    # the palette is not used up by them
    sizes = {}
    for point in points:
        sizes[point[3]] = sizes.get(point[3], 0) + 1
    points = [(x, y, kind, unit if sizes[unit] >= 100 else "top") for x, y, kind, unit in points]
    units = sorted({p[3] for p in points if p[2] not in special})
    colours = {unit: palette[i % len(palette)] for i, unit in enumerate(units)}
    width = (max(p[0] for p in points) + 2) * scale
    height = (max(p[1] for p in points) + 2) * scale

    entries = [(unit, colours[unit]) for unit in units] + [("block ram", special["DP16KD"]),
                                                           ("multiplier", special["MULT18X18D"])]
    legend = 6 * max(len(name) for name, _ in entries) + 40
    height = max(height, 14 * len(entries) + 10)
    image = np.full((height, width + legend, 3), 255, dtype=np.uint8)

    # logic first, hard blocks drawn over it
    for x, y, kind, unit in sorted(points, key=lambda p: p[2] in special):
        colour = special.get(kind, colours[unit])
        image[y * scale + 1:(y + 1) * scale, x * scale + 1:(x + 1) * scale] = colour

    if args.regions:
        for name, (x0, y0, x1, y1) in json.load(open(args.regions)).items():
            image[y0 * scale, x0 * scale:(x1 + 1) * scale] = 0
            image[(y1 + 1) * scale - 1, x0 * scale:(x1 + 1) * scale] = 0
            image[y0 * scale:(y1 + 1) * scale, x0 * scale] = 0
            image[y0 * scale:(y1 + 1) * scale, (x1 + 1) * scale - 1] = 0
            image[y0 * scale + 1:y0 * scale + 10, x0 * scale + 1:x0 * scale + 6 * len(name) + 3] = 255
            draw_text(image, x0 * scale + 2, y0 * scale + 2, name)

    for row, (name, colour) in enumerate(entries):
        top, left = 6 + 14 * row, width + 10
        image[top:top + 10, left:left + 10] = colour
        draw_text(image, left + 16, top + 1, name.lower())

    write_png(args.png, image)
    for unit in units:
        count = sum(1 for p in points if p[3] == unit)
        print(f"{unit:40} rgb{colours[unit]} {count} cells")
    print("block RAM black, multipliers magenta")


if __name__ == "__main__":
    main()
