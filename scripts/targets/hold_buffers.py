#!/usr/bin/env python3
"""Area of the buffers that hold repair inserted, as a share of the standard-cell area of each level."""

import argparse
import re
import sys

from targets import PARTITION, Unreadable, Verdict, components, is_standard_cell, lef_masters

SPARE = re.compile(r"spare_g\d+_\w+")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", default=[], metavar="NAME=FILE",
                        help="a level and its final DEF or netlist; the partition is named dpu")
    parser.add_argument("--lef", nargs="+", default=[], help="the standard cells' LEF files")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of the hold repair's buffers")
    parser.add_argument("--limit", type=float, default=10.0, help="the share must stay under this, in percent")
    args = parser.parse_args()

    verdict = Verdict()
    limit = f"{args.limit:g}"
    try:
        masters = lef_masters(args.lef)
    except Unreadable as error:
        verdict.cannot("hold_buffers", limit, str(error))
        return verdict.status()
    pattern = re.compile(args.pattern)

    areas, copies = {}, None
    for entry in args.level:
        name, _, path = entry.partition("=")
        try:
            pairs = components(path)
        except Unreadable as error:
            verdict.cannot(f"hold_buffers/{name}", limit, str(error))
            continue
        cells = [(instance, master) for instance, master in pairs if is_standard_cell(master)]
        unknown = sorted({master for _, master in cells if master not in masters})
        if unknown or not cells:
            verdict.cannot(f"hold_buffers/{name}", limit,
                           f"no LEF size for {', '.join(unknown[:5])}" if unknown else f"{path} holds no standard cell")
            continue
        area = {instance: masters[master][1] * masters[master][2] for instance, master in cells}
        hold = [(instance, master) for instance, master in cells
                if pattern.fullmatch(instance) and not SPARE.fullmatch(instance)]
        spares = [instance for instance, _ in cells if SPARE.fullmatch(instance)]
        total, held = sum(area.values()), sum(area[instance] for instance, _ in hold)
        share = 100.0 * held / total
        kinds = sorted({master for _, master in hold})
        verdict.item(f"hold_buffers/{name}", f"{share:.2f}", limit, share < args.limit,
                     f"{len(hold)} buffers, {held:.1f} of {total:.1f} um2 in {path}"
                     + (f" ({', '.join(kinds[:6])})" if kinds else ""))
        if stray := [master for master in kinds if not master.startswith(("BUF", "HB"))]:
            verdict.note(f"{name}: cells named as hold buffers that are not buffers: {', '.join(stray)}")
        if spares:
            verdict.note(f"{name}: {len(spares)} spare cells, {sum(area[instance] for instance in spares):.1f} um2, "
                         "counted in the standard-cell area and none as hold buffers")
        areas[name] = (total, held)
        if name != PARTITION:
            copies = sum(master == PARTITION for _, master in pairs)

    # The whole cluster: the top's own cells and each placed copy of the partition
    if PARTITION in areas and len(areas) == 2 and copies:
        top = next(value for name, value in areas.items() if name != PARTITION)
        total = top[0] + copies * areas[PARTITION][0]
        held = top[1] + copies * areas[PARTITION][1]
        share = 100.0 * held / total
        verdict.item("hold_buffers/cluster", f"{share:.2f}", limit, share < args.limit,
                     f"{held:.1f} of {total:.1f} um2, with {copies} copies of the partition")
    if not args.level:
        verdict.cannot("hold_buffers", limit, "no level was given")
    return verdict.status()


if __name__ == "__main__":
    sys.exit(main())
