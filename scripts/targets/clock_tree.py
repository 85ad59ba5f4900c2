#!/usr/bin/env python3
"""Utilization of a level's core, and its clock skew and insertion delay at the slow and fast corners."""

import argparse
import sys
from pathlib import Path

from targets import Verdict, relay, run_sessions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True, help="the level's final database")
    parser.add_argument("--sdc", required=True, help="the level's functional constraints")
    parser.add_argument("--spef", nargs=2, default=["", ""], metavar=("SLOW", "FAST"),
                        help="extracted parasitics at the slow and fast corner; empty for a placement estimate")
    parser.add_argument("--partition-lib", nargs=2, default=["", ""], metavar=("SLOW", "FAST"),
                        help="the partition's timing views, for the top")
    parser.add_argument("--start-utilization", default="", help="utilization of the floorplan, in percent")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    script = str(Path(__file__).with_suffix(".tcl"))
    runs = []
    for index, corner in enumerate(("slow", "fast")):
        runs.append((corner, {"LEVEL": args.level, "CORNER": corner, "DATABASE": args.database, "SDC": args.sdc,
                              "SPEF": args.spef[index], "PARTITION_LIB": args.partition_lib[index],
                              "UTILIZATION": "1" if index == 0 else "0", "START_UTILIZATION": args.start_utilization}))
    verdict = Verdict()
    results = run_sessions(args.tool, script, runs, args.threads, args.logs)
    for corner, result in results.items():
        relay(verdict, f"clock_tree/{args.level}/{corner}", "-", result)
    return verdict.status()


if __name__ == "__main__":
    sys.exit(main())
