#!/usr/bin/env python3
"""Static drop of each rail at 1.25 times full load, per level and summed over the partition and the top."""

import argparse
import re
import sys

from targets import Unreadable, Verdict, report_json


def drops(path):
    """{supply net: drop in percent of the supply} of one level's sign-off run, at its workload's power."""
    report = report_json(path)
    check = report.get("checks", {}).get("ir")
    if check is None:
        left_out = "ir" in report.get("not_run", [])
        raise Unreadable(f"{path} holds no ir check" + (", which the run left out" if left_out else ""))
    found = {}
    for item in check.get("items", []):
        net = item["name"].removeprefix("drop/")
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*(-?[\d.]+(?:e-?\d+)?)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Unreadable(f"{path}: the drop on {net} was not measured ({item.get('text', '')})")
        found[net] = float(value[1])
    if not found:
        raise Unreadable(f"{path}: the ir check gave no drop for any net (status {check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--scale", type=float, default=1.25, help="load over the sign-off workload's")
    parser.add_argument("--limit", type=float, default=3.0, help="the sum must stay under this, in percent")
    parser.add_argument("--partition-share", type=float, default=0.75, help="the partition's share, in percent")
    parser.add_argument("--top-share", type=float, default=2.25, help="the top's share, in percent")
    parser.add_argument("--margin", type=float, default=10.0, help="margin kept under each share, in percent of it")
    args = parser.parse_args()

    verdict = Verdict()
    levels = {}
    for level, path, share in (("dpu", args.partition, args.partition_share), ("dpu_cluster", args.top, args.top_share)):
        try:
            levels[level] = drops(path)
        except Unreadable as error:
            verdict.cannot(f"ir_drop/{level}", f"{share:g}", str(error))
            continue
        # Static drop is linear in the current, so the workload's drop scales with the load.
        for net, value in sorted(levels[level].items()):
            scaled = value * args.scale
            verdict.item(f"ir_drop/{level}/{net}", f"{scaled:.3f}", f"{share:g}", scaled <= share,
                         f"{value:.3f}% at the workload, times {args.scale:g}, from {path}")
            kept = share * (1 - args.margin / 100)
            verdict.item(f"ir_margin/{level}/{net}", f"{scaled:.3f}", f"{kept:.4g}", scaled <= kept,
                         f"{args.margin:g}% under the share of {share:g}%")

    if len(levels) < 2:
        verdict.cannot("ir_drop/sum", f"{args.limit:g}", "the drop of both levels is needed for the sum")
        return verdict.status()
    for net in sorted(levels["dpu"].keys() | levels["dpu_cluster"].keys()):
        if net not in levels["dpu"] or net not in levels["dpu_cluster"]:
            verdict.cannot(f"ir_drop/sum/{net}", f"{args.limit:g}", f"{net} is measured at one level only")
            continue
        total = args.scale * (levels["dpu"][net] + levels["dpu_cluster"][net])
        verdict.item(f"ir_drop/sum/{net}", f"{total:.3f}", f"{args.limit:g}", total < args.limit,
                     "partition and top added, at the partition's worst point and the top's")
    return verdict.status()


if __name__ == "__main__":
    sys.exit(main())
