#!/usr/bin/env python3
"""Pins of a routed DEF by port group, die edge and layer: span along the edge, pitch and count."""

import argparse
import collections
import re
import sys

# The first pattern that matches names the group, and any other port is a group of its own
GROUPS = [
    (r"dram(\d)_", "dram{}_*"),
    (r"host_req_", "host_req_*"),
    (r"host_rsp_", "host_rsp_*"),
    (r"ring_req_", "ring_req_*"),
    (r"ring_rsp_", "ring_rsp_*"),
    (r"(tck|trst_n|tms|tdi|tdo)$", "tck, trst_n, tms, tdi, tdo"),
    (r"scan_in", "scan_in*"),
    (r"scan_out", "scan_out*"),
    (r"scan_(mode|en)$", "scan_mode, scan_en"),
]

SIDE_ORDER = ["west", "north", "south", "east"]


def group_of(name):
    for pattern, label in GROUPS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return name


def read_pins(path):
    """[(name, layer, x, y)] in database units, and the die box and units."""
    pins = []
    die = None
    units = None
    name = layer = None
    in_pins = False
    try:
        file = open(path)
    except OSError as error:
        sys.exit(f"pins_by_side: cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                name, layer = words[1], None
            elif in_pins and words[:2] == ["+", "LAYER"] and layer is None:
                layer = words[2]
            elif in_pins and len(words) > 4 and words[1] in ("PLACED", "FIXED", "COVER"):
                if name is not None and layer is not None:
                    pins.append((name.replace("\\", ""), layer, int(words[3]), int(words[4])))
                    name = None
    if die is None or units is None:
        sys.exit(f"pins_by_side: {path} has no DIEAREA or UNITS")
    if not pins:
        sys.exit(f"pins_by_side: {path} has no placed pins")
    return pins, die, units


def side_of(x, y, die):
    x0, y0, x1, y1 = die
    distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distance, key=distance.get)


def rows(pins, die, units):
    """One row per port group and side, with each layer's pin count and smallest pitch."""
    table = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, layer, x, y in pins:
        side = side_of(x, y, die)
        along = x if side in ("north", "south") else y
        table[(group_of(name), side)][layer].append(along / units)
    result = []
    for (group, side), layers in table.items():
        places = sorted(place for spots in layers.values() for place in spots)
        pitches = {}
        for layer, spots in layers.items():
            spots.sort()
            gaps = [round(b - a, 3) for a, b in zip(spots, spots[1:])]
            pitches[layer] = min(gaps) if gaps else None
        result.append({
            "group": group, "side": side, "low": places[0], "high": places[-1], "count": len(places),
            "layers": {layer: len(spots) for layer, spots in sorted(layers.items())},
            "pitches": dict(sorted(pitches.items())),
        })
    result.sort(key=lambda row: (SIDE_ORDER.index(row["side"]), row["low"]))
    return result


def layer_text(row):
    if len(row["layers"]) == 1:
        return next(iter(row["layers"]))
    return ", ".join(f"{layer} ({count})" for layer, count in row["layers"].items())


def pitch_text(row):
    known = {layer: pitch for layer, pitch in row["pitches"].items() if pitch is not None}
    if not known:
        return "-"
    if len(row["layers"]) == 1:
        return f"{next(iter(known.values())):.3f}"
    return ", ".join(f"{layer} {pitch:.3f}" for layer, pitch in known.items())


def span_text(row):
    if row["count"] == 1:
        return f"{row['low']:.3f}"
    return f"{row['low']:.3f} to {row['high']:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/dpu_cluster/6_final.def")
    parser.add_argument("--rst", action="store_true", help="print a list-table for the integration notes")
    args = parser.parse_args()

    pins, die, units = read_pins(args.def_file)
    table = rows(pins, die, units)
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    title = f"{args.def_file}: die {width:.3f} x {height:.3f} um, {len(pins)} pins"

    header = ["Group", "Side", "Layer", "Span along the edge (um)", "Smallest pitch (um)", "Pins"]
    lines = [[row["group"], row["side"], layer_text(row), span_text(row), pitch_text(row), str(row["count"])]
             for row in table]
    if args.rst:
        print(f".. {title}\n\n.. list-table::\n   :header-rows: 1\n")
        for index, cells in enumerate([header] + lines):
            print(f"   * - {cells[0] if index == 0 else '``' + cells[0] + '``'}")
            for cell in cells[1:]:
                print(f"     - {cell}")
        return

    print(title)
    widths = [max(len(cells[index]) for cells in [header] + lines) for index in range(len(header))]
    for cells in [header] + lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())


if __name__ == "__main__":
    main()
