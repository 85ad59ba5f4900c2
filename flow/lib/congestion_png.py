#!/usr/bin/env python3
"""Picture of the gcells that a global route left over capacity, on the die and its partitions.

Usage: congestion_png.py DEF CONGESTION_REPORT OUT.png [um_per_pixel]
"""
import re
import struct
import sys
import zlib

import numpy as np


def die_and_blocks(def_path):
    units = 1000
    die = None
    blocks = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                break
        component = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            component += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+dpu\b.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", component, re.S)
            if match:
                blocks.append((int(match.group(2)) / units, int(match.group(3)) / units))
            component = ""
    if die is None:
        raise SystemExit("congestion_png: no DIEAREA in " + def_path)
    return die, blocks


def overflow_boxes(report_path):
    text = open(report_path).read()
    boxes = []
    pattern = r"capacity:(\d+) usage:(\d+) congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)"
    for match in re.finditer(pattern, text, re.S):
        over = int(match.group(3))
        boxes.append((over, *[float(match.group(i)) for i in range(4, 8)]))
    if "violation type" in text and not boxes:
        raise SystemExit("congestion_png: could not read " + report_path)
    return boxes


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
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    def_path, report_path, out_path = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 0.5
    die, blocks = die_and_blocks(def_path)
    boxes = overflow_boxes(report_path)
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def paint(x0, y0, x1, y1, colour):
        c0 = max(0, int((x0 - die[0]) / scale))
        c1 = min(width, max(c0 + 1, int((x1 - die[0]) / scale)))
        r0 = max(0, int((die[3] - y1) / scale))
        r1 = min(height, max(r0 + 1, int((die[3] - y0) / scale)))
        image[r0:r1, c0:c1] = colour

    # Partitions in grey, from the abstract's outline
    block_width, block_height = 180.954, 181.17
    for x, y in blocks:
        paint(x, y, x + block_width, y + block_height, (200, 200, 200))

    # Overflowed gcells, darker red for more tracks over; each is drawn at least 3 pixels wide
    worst = max([box[0] for box in boxes], default=1)
    for over, x0, y0, x1, y1 in boxes:
        shade = int(200 * (1 - over / worst))
        grow = scale
        paint(x0 - grow, y0 - grow, x1 + grow, y1 + grow, (255, shade, shade))

    # Die edge
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(out_path, image)
    print(f"congestion_png: {len(boxes)} gcells over capacity, worst {worst if boxes else 0} tracks, {out_path}")


main()
