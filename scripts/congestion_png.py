#!/usr/bin/env python3
# draws one router2 congestion heatmap (overused wires per tile) as a png, white for none and
# darker red for more, with the die's top at the top
import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from placement_png import write_png  # noqa: E402


def read_heatmap(path):
    rows = []
    for line in open(path):
        cells = [cell for cell in line.strip().split(",") if cell != ""]
        if cells:
            rows.append([int(cell) for cell in cells])
    if not rows or len({len(row) for row in rows}) != 1:
        sys.exit(f"congestion_png: {path} is not a rectangular table")
    # the file has one line per column of the die
    return np.array(rows).T


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heatmap", help="congestion_by_coordinate csv written by --router2-heatmap")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=5)
    parser.add_argument("--ceiling", type=int, default=8, help="overuse drawn darkest")
    args = parser.parse_args()

    overuse = read_heatmap(args.heatmap)
    level = np.clip(overuse / args.ceiling, 0.0, 1.0)
    image = np.empty(overuse.shape + (3,), dtype=np.uint8)
    image[..., 0] = 255 - (level * 95).astype(np.uint8)
    image[..., 1] = 255 - (level * 255).astype(np.uint8)
    image[..., 2] = 255 - (level * 255).astype(np.uint8)
    image[overuse == 0] = (255, 255, 255)
    image = np.repeat(np.repeat(image, args.scale, axis=0), args.scale, axis=1)
    write_png(args.png, image)
    print(f"{args.heatmap}: {int(overuse.sum())} overused wires on {int((overuse > 0).sum())} tiles")


if __name__ == "__main__":
    main()
