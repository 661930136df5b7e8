#!/usr/bin/env python3
import json
import re
import struct
import sys
import zlib

import numpy as np

scale = 6
palette = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207),
    (0, 0, 128), (128, 0, 0),
]
special = {"DP16KD": (0, 0, 0), "MULT18X18D": (200, 0, 200), "ALU54B": (200, 0, 200)}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def unit_of(name):
    # the flattened name keeps the instance path, and its first level names the unit
    name = name.lstrip("\\")
    return name.split(".", 1)[0] if "." in name and not name.startswith("$") else "top"


def main():
    placed, png = sys.argv[1], sys.argv[2]
    design = json.load(open(placed))
    cells = next(iter(design["modules"].values()))["cells"]

    points = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            points.append((int(match.group(1)), int(match.group(2)), cell["type"], unit_of(name)))
    if not points:
        sys.exit(f"placement_png: no placed cells in {placed}")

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
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    # logic first, hard blocks drawn over it
    for x, y, kind, unit in sorted(points, key=lambda p: p[2] in special):
        colour = special.get(kind, colours[unit])
        image[y * scale + 1:(y + 1) * scale, x * scale + 1:(x + 1) * scale] = colour

    write_png(png, image)
    for unit in units:
        count = sum(1 for p in points if p[3] == unit)
        print(f"{unit:40} rgb{colours[unit]} {count} cells")
    print("block RAM black, multipliers magenta")


if __name__ == "__main__":
    main()
