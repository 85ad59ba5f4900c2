#!/usr/bin/env python3
"""Static drop of both levels scaled from the 800 MHz sign-off runs to another clock, leakage held."""

import argparse
import json
import re


def level(path):
    report = json.load(open(path))
    figures = report["figures"]
    drops = {}
    for item in report["checks"]["ir"]["items"]:
        if item["name"].startswith("drop/"):
            drops[item["name"][5:]] = float(re.match(r"\s*([\d.]+)", item["text"])[1])
    return figures, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--scale", type=float, default=1250 / 1111, help="frequency ratio")
    parser.add_argument("--load", type=float, default=1.25)
    args = parser.parse_args()

    partition, partition_drops = level(args.partition)
    top, top_drops = level(args.top)

    # The top's macro power is the partitions' own, leakage included.
    partition_leakage = partition["leakage_power_mw"]
    top_leakage = top["leakage_power_mw"] + args.copies * partition_leakage
    ratios = {}
    for name, total, leakage in (("partition", partition["power_mw"], partition_leakage),
                                 ("top", top["power_mw"], top_leakage)):
        scaled = (total - leakage) * args.scale + leakage
        ratios[name] = scaled / total
        print(f"{name}: {total:.2f} mW with {leakage:.2f} mW leakage, {scaled:.2f} mW at the new clock, "
              f"ratio {ratios[name]:.4f}")

    for rail in sorted(partition_drops):
        inner = partition_drops[rail] * ratios["partition"]
        outer = top_drops[rail] * ratios["top"]
        print(f"{rail}: partition {partition_drops[rail]:.3f}% -> {inner:.3f}% (bar 0.4), "
              f"top {top_drops[rail]:.3f}% -> {outer:.3f}% (bar 2.0); at {args.load:g} times load "
              f"{args.load * inner:.3f}% (0.5) + {args.load * outer:.3f}% (2.5) = {args.load * (inner + outer):.3f}% (3)")


if __name__ == "__main__":
    main()
