#!/usr/bin/env python3
"""Worst slack and endpoint counts of each class of path in the study's endpoint lists."""

import argparse
import csv
import re
from collections import defaultdict
from pathlib import Path


def unit(name, partitions):
    if "/" not in name:
        return "port:" + re.sub(r"\[\d+\]$", "", name)
    instance = name.rsplit("/", 1)[0].replace("\\", "")
    prefix = ""
    if partitions and (match := re.match(r"(g_dpu\[\d+\]\.u_dpu)/(.*)", instance)):
        prefix, instance = "dpu:", match[2]
    first = instance.split("/")[-1 if not prefix else 0].split(".")[0]
    return prefix + re.sub(r"\[\d+\]", "", first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lists", nargs="+", help="MODE_CORNER.endpoints.tsv files")
    parser.add_argument("--flat", action="store_true", help="names carry the partitions' instances")
    args = parser.parse_args()

    print("run\tcheck\tclass\tworst_ps\tfailing\tunder_30\tworst_start\tworst_end")
    for path in args.lists:
        run = Path(path).name.split(".")[0]
        classes = defaultdict(list)
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                key = (row["check"], f"{unit(row['start'], args.flat)} -> {unit(row['end'], args.flat)}")
                classes[key].append((float(row["slack"]), row["start"], row["end"]))
        for (check, name), ends in sorted(classes.items(), key=lambda item: (item[0][0], min(item[1])[0])):
            worst = min(ends)
            failing = sum(1 for slack, *_ in ends if slack < 0)
            print(f"{run}\t{check}\t{name}\t{worst[0]:.1f}\t{failing}\t{len(ends)}\t{worst[1]}\t{worst[2]}")


if __name__ == "__main__":
    main()
