#!/usr/bin/env python3
"""Picture of a layout's congestion map, as flow/spare/sites.py builds it, with its spare groups.

Prints the map's worst tile and the share of tiles above 100%, and the fill under each group.
"""

import argparse
import re

import numpy as np

from sites import congestion_map, read_cells, write_png


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cells file of flow/spare/dump.tcl")
    parser.add_argument("--guides", required=True, help="guides file of the same layout")
    parser.add_argument("--adjust", nargs="+", required=True, metavar="LAYER=VALUE")
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    die, core, blockages, macros, points, _ = read_cells(args.cells)
    adjustments = {layer: float(value) for layer, _, value in (entry.partition("=") for entry in args.adjust)}
    fill = congestion_map(args.guides, die, macros, adjustments, args.gcell)
    tile = 4 * args.gcell
    worst = np.unravel_index(fill.argmax(), fill.shape)
    print(f"congestion_map: worst tile {100 * fill.max():.0f}% at ({worst[0] * tile:.1f}, {worst[1] * tile:.1f}) um, "
          f"{100 * (fill > 1).mean():.1f}% of tiles above 100%, {100 * (fill > 0.95).mean():.1f}% above 95%")

    groups = {}
    for name, _, _, x, y in points:
        match = re.match(r"spare_(g\d+)_", name)
        if match:
            groups.setdefault(match[1], []).append((x, y))
    under = []
    for group, places in sorted(groups.items()):
        tiles = {(int(x / tile), int(y / tile)) for x, y in places}
        under.append(max(fill[column, row] for column, row in tiles))
    if under:
        print(f"congestion_map: {len(groups)} spare groups, fill under them up to {100 * max(under):.0f}%, "
              f"median {100 * float(np.median(under)):.0f}%")

    scale = 8
    columns, rows = fill.shape
    shade = np.clip(fill.T[::-1], 0, 1.3) / 1.3
    image = np.full((rows, columns, 3), 255, dtype=np.uint8)
    image[..., 1] = (255 * (1 - shade)).astype(np.uint8)
    image[..., 2] = (255 * (1 - shade)).astype(np.uint8)
    image[fill.T[::-1] > 1] = (160, 0, 0)
    image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
    height = image.shape[0]
    for places in groups.values():
        for x, y in places:
            column, row = int(x / tile * scale), height - int(y / tile * scale)
            image[max(row - 2, 0):row + 2, max(column - 2, 0):column + 2] = (0, 90, 220)
    for _, _, box in macros:
        c0, c1 = int(box[0] / tile * scale), min(int(box[2] / tile * scale), image.shape[1] - 1)
        r0, r1 = height - int(box[3] / tile * scale), min(height - int(box[1] / tile * scale), height - 1)
        image[r0:r1, [c0, c1]] = (0, 0, 0)
        image[[r0, r1], c0:c1] = (0, 0, 0)
    write_png(args.png, image)


if __name__ == "__main__":
    main()
