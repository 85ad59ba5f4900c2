#!/usr/bin/env python3
"""Spare group sites of a level, chosen on an earlier layout of it.

Reads the cells and global-route guides that flow/spare/dump.tcl wrote for the earlier layout,
builds its congestion map, and picks group sites greedily until every standard cell lies within the
cover radius of a group and every flop within it of a group whose local flop is on its branch. Writes
the sites file that the placement stage reads, and a picture of map and sites.
"""

import argparse
import sys
import zlib
import struct
from collections import defaultdict

import numpy as np

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}
MACRO_BLOCKED = {"M1", "M2", "M3", "M4"}


def read_cells(path):
    die = core = None
    blockages, macros, points, rows = [], [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "#die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "#core":
                core = [float(value) for value in fields[1:5]]
            elif fields[0] == "#row":
                rows.append([float(value) for value in fields[1:5]])
            elif fields[0] == "#blockage":
                blockages.append([float(value) for value in fields[1:5]])
            elif line.startswith("#"):
                continue
            else:
                name, master, kind, branch = fields[:4]
                box = [float(value) for value in fields[4:8]]
                if kind == "macro":
                    macros.append((name, master, box))
                elif kind in ("cell", "flop"):
                    points.append((name, kind, branch, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    if die is None or core is None or not points:
        sys.exit(f"spare_sites: {path} gives no die, core or cells")
    return die, core, blockages, macros, points, rows


def congestion_map(guide_path, die, macros, adjustments, gcell):
    """Per tile, the larger of horizontal and vertical demand on its gcell edges over their adjusted capacity."""
    columns = int(np.ceil((die[2] - die[0]) / gcell))
    rows = int(np.ceil((die[3] - die[1]) / gcell))
    demand = {layer: np.zeros((columns, rows)) for layer in adjustments}
    with open(guide_path) as handle:
        lines = handle.read().split("\n")
    index = 0
    boxes = 0
    while index < len(lines):
        if lines[index + 1 if index + 1 < len(lines) else index] == "(":
            covered = defaultdict(set)
            index += 2
            while lines[index] != ")":
                x0, y0, x1, y1, layer = lines[index].split()
                if layer in demand:
                    # Edges that a segment crosses in its layer's direction; pin and via patches
                    # of one gcell carry no through wire
                    c0 = int(int(x0) / 1000 / gcell)
                    c1 = int(round(int(x1) / 1000 / gcell))
                    r0 = int(int(y0) / 1000 / gcell)
                    r1 = int(round(int(y1) / 1000 / gcell))
                    if layer in HORIZONTAL:
                        edges = [(column, row) for column in range(c0, min(c1, columns) - 1)
                                 for row in range(r0, min(max(r1, r0 + 1), rows))]
                    else:
                        edges = [(column, row) for column in range(c0, min(max(c1, c0 + 1), columns))
                                 for row in range(r0, min(r1, rows) - 1)]
                    covered[layer].update(edges)
                    boxes += 1
                index += 1
            for layer, cells in covered.items():
                if cells:
                    where = np.array(list(cells))
                    np.add.at(demand[layer], (where[:, 0], where[:, 1]), 1)
        index += 1
    if boxes == 0:
        sys.exit(f"spare_sites: {guide_path} holds no guide on the routing layers")

    centres_x = die[0] + (np.arange(columns) + 0.5) * gcell
    centres_y = die[1] + (np.arange(rows) + 0.5) * gcell
    over_macro = np.zeros((columns, rows), dtype=bool)
    for _, _, box in macros:
        inside_x = (centres_x >= box[0]) & (centres_x <= box[2])
        inside_y = (centres_y >= box[1]) & (centres_y <= box[3])
        over_macro |= np.outer(inside_x, inside_y)
    used = {"H": np.zeros((columns, rows)), "V": np.zeros((columns, rows))}
    room = {"H": np.zeros((columns, rows)), "V": np.zeros((columns, rows))}
    for layer, adjustment in adjustments.items():
        direction = "H" if layer in HORIZONTAL else "V"
        tracks = np.full((columns, rows), gcell / PITCH[layer] * (1 - adjustment))
        if layer in MACRO_BLOCKED:
            tracks[over_macro] = 0
        used[direction] += demand[layer]
        room[direction] += tracks
    # Tiles of four by four gcells, the unit in which the router reports its tightest area
    tile_columns, tile_rows = columns // 4, rows // 4

    def tiled(values):
        return values[:tile_columns * 4, :tile_rows * 4].reshape(tile_columns, 4, tile_rows, 4).sum(axis=(1, 3))

    with np.errstate(divide="ignore", invalid="ignore"):
        fill = np.maximum(np.where(tiled(room["H"]) > 0, tiled(used["H"]) / tiled(room["H"]), 0),
                          np.where(tiled(room["V"]) > 0, tiled(used["V"]) / tiled(room["V"]), 0))
    return fill


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cells file of spare_dump.tcl")
    parser.add_argument("--guides", required=True, help="guides file of the same layout")
    parser.add_argument("--free-clock", required=True, help="the branch name of the level's ungated clock")
    parser.add_argument("--radius", type=float, required=True, help="cover radius, Manhattan, um")
    parser.add_argument("--adjust", nargs="+", required=True, metavar="LAYER=VALUE",
                        help="the router's layer adjustments")
    parser.add_argument("--max-fill", type=float, default=0.95, help="no group on a tile above this fill")
    parser.add_argument("--keepout", type=float, default=2.0, help="distance kept from macros, um")
    parser.add_argument("--exclude", nargs="*", default=[], metavar="X0,Y0,X1,Y1",
                        help="boxes where no group may go, um")
    parser.add_argument("--footprint", nargs=2, type=float, default=[2.2, 1.08], help="group width and height, um")
    parser.add_argument("--step", type=float, nargs=2, default=[0.54, 0.54], help="candidate grid steps in x and y, um")
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell size, um")
    parser.add_argument("--near", type=float, default=0.95,
                        help="among sites that cover at least this share of the best, the least crowded is taken")
    parser.add_argument("--placed", nargs="*", default=[],
                        help="cells files of placements with earlier sites, whose cells must be covered too")
    parser.add_argument("--keep", help="sites file whose groups stay, the new ones coming after them")
    parser.add_argument("--source", default="", help="what the cells came from, for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--png")
    args = parser.parse_args()

    die, core, blockages, macros, points, rows = read_cells(args.cells)
    row_spans = {}
    for x0, y0, x1, _ in rows:
        row_spans.setdefault(round(y0, 3), []).append((x0, x1))
    row_height = min(y1 - y0 for _, y0, _, y1 in rows)
    adjustments = {}
    for entry in args.adjust:
        layer, _, value = entry.partition("=")
        adjustments[layer] = float(value)
    for placed in args.placed:
        points += [point for point in read_cells(placed)[4] if not point[0].startswith("spare_")]
    fill = congestion_map(args.guides, die, macros, adjustments, args.gcell)
    columns, rows = fill.shape
    tile = 4 * args.gcell

    # Candidates: the group's box on four rows, clear of macros, blockages and the excluded boxes, on
    # tiles no fuller than the bar
    width, height = args.footprint
    keep = [(box[0] - args.keepout, box[1] - args.keepout, box[2] + args.keepout, box[3] + args.keepout)
            for _, _, box in macros]
    keep += [tuple(box) for box in blockages]
    keep += [tuple(float(value) for value in entry.split(",")) for entry in args.exclude]
    candidates = []
    for x in np.arange(core[0], core[2] - width + 1e-6, args.step[0]):
        for y in np.arange(core[1], core[3] - height + 1e-6, args.step[1]):
            if any(x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1] for box in keep):
                continue
            levels = [round(y + level * row_height, 3) for level in range(round(height / row_height))]
            if not all(any(x0 <= x and x + width <= x1 for x0, x1 in row_spans.get(level, [])) for level in levels):
                continue
            c0, c1 = int(x / tile), int((x + width) / tile) + 1
            r0, r1 = int(y / tile), int((y + height) / tile) + 1
            crowd = fill[c0:min(c1, columns), r0:min(r1, rows)].max()
            if crowd > args.max_fill:
                continue
            candidates.append((x, y, crowd))
    if not candidates:
        sys.exit("spare_sites: no candidate site")
    sites = np.array([(x + width / 2, y + height / 2) for x, y, _ in candidates])
    crowd = np.array([value for _, _, value in candidates])

    # Cover: candidates by cells, and by the flops of each branch but the ungated one
    where = np.array([(point[3], point[4]) for point in points])
    covers = np.zeros((len(sites), len(points)), dtype=bool)
    for start in range(0, len(sites), 512):
        chunk = sites[start:start + 512]
        distance = np.abs(chunk[:, None, 0] - where[None, :, 0]) + np.abs(chunk[:, None, 1] - where[None, :, 1])
        covers[start:start + 512] = distance <= args.radius
    branches = sorted({point[2] for point in points if point[1] == "flop" and point[2] != args.free_clock})
    flop_of = {branch: np.array([point[1] == "flop" and point[2] == branch for point in points]) for branch in branches}
    cells_left = np.ones(len(points), dtype=bool)
    flops_left = {branch: flop_of[branch].copy() for branch in branches}

    chosen = []
    if args.keep:
        with open(args.keep) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                _, x, y, branch = line.split()
                x, y = float(x), float(y)
                centre = np.array([x + width / 2, y + height / 2])
                reach = (np.abs(where[:, 0] - centre[0]) + np.abs(where[:, 1] - centre[1])) <= args.radius
                fill_here = fill[int(x / tile):int((x + width) / tile) + 1, int(y / tile):int((y + height) / tile) + 1].max()
                chosen.append(((x, y, fill_here), branch))
                cells_left &= ~reach
                if branch in flops_left:
                    flops_left[branch] &= ~reach
        kept = len(chosen)
    while cells_left.any() or any(left.any() for left in flops_left.values()):
        gain_cells = covers[:, cells_left].sum(axis=1)
        gain_branch = np.stack([covers[:, flops_left[branch]].sum(axis=1) for branch in branches])
        best_branch = gain_branch.argmax(axis=0)
        score = gain_cells + gain_branch.max(axis=0)
        top = score.max()
        if top == 0:
            sys.exit("spare_sites: cells that no candidate reaches remain")
        near = np.flatnonzero(score >= args.near * top)
        pick = near[np.argmin(crowd[near])]
        if gain_branch[:, pick].max() > 0:
            branch = branches[best_branch[pick]]
        else:
            # Nothing left to serve: the branch with the most flops around the site
            counts = [int((covers[pick] & flop_of[name]).sum()) for name in branches]
            branch = branches[int(np.argmax(counts))] if max(counts, default=0) > 0 else args.free_clock
        chosen.append((candidates[pick], branch))
        cells_left &= ~covers[pick]
        if branch in flops_left:
            flops_left[branch] &= ~covers[pick]

    # Largest distance to a group and to a group with a flop on the own branch, on the earlier layout
    centres = np.array([(x + width / 2, y + height / 2) for (x, y, _), _ in chosen])
    distance = (np.abs(centres[:, None, 0] - where[None, :, 0]) + np.abs(centres[:, None, 1] - where[None, :, 1]))
    worst_cell = distance.min(axis=0).max()
    group_branch = [branch for _, branch in chosen]
    worst_flop = {}
    for branch in [args.free_clock] + branches:
        serving = [index for index, name in enumerate(group_branch) if name == branch or branch == args.free_clock]
        mask = np.array([point[1] == "flop" and point[2] == branch for point in points])
        if mask.any():
            worst_flop[branch] = distance[np.ix_(serving, np.flatnonzero(mask))].min(axis=0).max()

    with open(args.out, "w") as handle:
        handle.write(f"# Spare group sites, written by flow/spare/sites.py from {args.source or args.cells}.\n")
        if args.keep:
            placements = "one placement" if len(args.placed) == 1 else f"{len(args.placed)} placements"
            handle.write(f"# Groups after g{kept:02d} cover what {placements} with the earlier ones left out.\n")
        handle.write(f"# Cover radius {args.radius:g} um, no group above {100 * args.max_fill:.0f}% fill; on that layout\n")
        handle.write(f"# every cell is within {worst_cell:.1f} um of a group and every flop within\n")
        for branch, value in worst_flop.items():
            handle.write(f"#   {value:.1f} um of a spare flop on {branch}\n")
        handle.write("# group x y branch (lower left corner, um; the branch of flop1)\n")
        for index, ((x, y, value), branch) in enumerate(chosen, start=1):
            handle.write(f"g{index:02d} {x:.3f} {y:.3f} {branch}\n")
    print(f"spare_sites: {len(chosen)} groups, cells within {worst_cell:.1f} um, fill at sites up to "
          f"{100 * max(value for (_, _, value), _ in chosen):.0f}%, map up to {100 * fill.max():.0f}%, "
          f"{100 * (fill > 1).mean():.1f}% of tiles above 100%")
    for branch, value in worst_flop.items():
        print(f"spare_sites: flops on {branch} within {value:.1f} um")

    if args.png:
        scale = 8
        image = np.full((rows, columns, 3), 255, dtype=np.uint8)
        shade = np.clip(fill.T[::-1], 0, 1.3) / 1.3
        image[..., 0] = 255
        image[..., 1] = (255 * (1 - shade)).astype(np.uint8)
        image[..., 2] = (255 * (1 - shade)).astype(np.uint8)
        image[(fill.T[::-1] > 1)] = (160, 0, 0)
        image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
        for (x, y, _), _ in chosen:
            c0, c1 = int(x / tile * scale), int((x + width) / tile * scale)
            r1 = image.shape[0] - int(y / tile * scale)
            r0 = image.shape[0] - int((y + height) / tile * scale) - 2
            image[max(r0, 0):r1, max(c0, 0):c1] = (0, 90, 220)
        for _, _, box in macros:
            c0, c1 = int(box[0] / tile * scale), int(box[2] / tile * scale)
            r0, r1 = image.shape[0] - int(box[3] / tile * scale), image.shape[0] - int(box[1] / tile * scale)
            image[r0:r1, [c0, min(c1, image.shape[1] - 1)]] = (0, 0, 0)
            image[[r0, min(r1, image.shape[0] - 1)], c0:c1] = (0, 0, 0)
        write_png(args.png, image)


if __name__ == "__main__":
    main()
