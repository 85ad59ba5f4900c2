#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of each level, and of the whole cluster."""

import argparse
import sys

from targets import PARTITION, Unreadable, Verdict, components, is_standard_cell


def count(pairs):
    cells = [master for _, master in pairs if is_standard_cell(master)]
    return len(cells), sum(master.endswith("_SL") for master in cells)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], metavar="NAME=FILE",
                        help="a level and its final DEF or netlist; the partition is named dpu")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    args = parser.parse_args()

    verdict = Verdict()
    limit = f"{args.limit:g}"
    counts, copies = {}, None
    for entry in args.level:
        name, _, path = entry.partition("=")
        try:
            pairs = components(path)
        except Unreadable as error:
            verdict.cannot(f"slvt_share/{name}", limit, str(error))
            continue
        cells, slvt = count(pairs)
        if cells == 0:
            verdict.cannot(f"slvt_share/{name}", limit, f"{path} holds no standard cell")
            continue
        share = 100.0 * slvt / cells
        verdict.item(f"slvt_share/{name}", f"{share:.2f}", limit, share <= args.limit, f"{slvt} of {cells} cells in {path}")
        counts[name] = (cells, slvt)
        if name != PARTITION:
            copies = sum(master == PARTITION for _, master in pairs)

    # The whole cluster: the top's own cells and each placed copy of the partition
    if PARTITION in counts and len(counts) == 2 and copies:
        top = next(value for name, value in counts.items() if name != PARTITION)
        cells = top[0] + copies * counts[PARTITION][0]
        slvt = top[1] + copies * counts[PARTITION][1]
        share = 100.0 * slvt / cells
        verdict.item("slvt_share/cluster", f"{share:.2f}", limit, share <= args.limit,
                     f"{slvt} of {cells} cells, with {copies} copies of the partition")
    if not args.level:
        verdict.cannot("slvt_share", limit, "no level was given")
    return verdict.status()


if __name__ == "__main__":
    sys.exit(main())
