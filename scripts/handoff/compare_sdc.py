#!/usr/bin/env python3
"""Compares a flat SDC with the one that sign-off wrote of the same mode, line by line."""

import argparse
import re
import sys
from collections import defaultdict

NUMBER = re.compile(r"^-?\d+(\.\d+)?(e-?\d+)?$")
REFERENCE = re.compile(r"(-clock \[get_clocks \{(\S+)\}\].*?-reference_pin \[get_pins \{)[^}]+(\}\])")


def read(path):
    """{skeleton: [numbers, ...]}, each line with its numbers taken out. Reference registers stand
    as their clock, since mode_sdc.tcl holds them against sign-off's on its own."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    lines = defaultdict(list)
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        line = REFERENCE.sub(lambda m: m.group(1) + "REFERENCE_OF_" + m.group(2) + m.group(3), line)
        words = line.split()
        numbers = tuple(float(w) for w in words if NUMBER.match(w))
        skeleton = " ".join("#" if NUMBER.match(w) else w for w in words)
        lines[skeleton].append(numbers)
    return lines


def same(ours, theirs):
    # Times may be written in ps on one side and in ns on the other
    for scale in (1.0, 1000.0):
        if abs(ours - theirs * scale) <= max(1e-3, 1e-5 * abs(ours)):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("ours")
    parser.add_argument("theirs")
    args = parser.parse_args()

    ours, theirs = read(args.ours), read(args.theirs)
    differences = []
    for skeleton in sorted(set(ours) | set(theirs)):
        mine, signed = sorted(ours.get(skeleton, [])), sorted(theirs.get(skeleton, []))
        if len(mine) != len(signed):
            differences.append(f"{len(mine)} against {len(signed)} lines: {skeleton}")
            continue
        for a, b in zip(mine, signed):
            if len(a) != len(b) or not all(same(x, y) for x, y in zip(a, b)):
                differences.append(f"{a} against {b}: {skeleton}")
    count = sum(len(v) for v in ours.values())
    for difference in differences[:10]:
        print(f"sdc: {difference[:300]}")
    status = "differs from" if differences else "matches"
    print(f"sdc: {args.ours} {status} {args.theirs} ({count} lines, {len(differences)} differences)")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
