#!/usr/bin/env python3
"""Slew at every pin of the clock trees, in each mode at each corner, wherever the SDC limits clock-path slew."""

import argparse
import re
import sys
from pathlib import Path

from targets import PARTITION, Unreadable, Verdict, read_text, relay, run_sessions

CORNERS = ("slow", "fast")


def clock_path_limits(paths):
    """[(file, line)] of every set_max_transition with -clock_path, comments left out."""
    found = []
    for path in paths:
        text = read_text(path, "SDC").replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                found.append((path, number))
    return found


def pairs(entries):
    return dict(entry.split("=", 1) for entry in entries)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scan", nargs="+", required=True, help="every SDC file of the project")
    parser.add_argument("--tool", required=True, help="command line of the layout tool, without the script")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=DATABASE")
    parser.add_argument("--mode", action="append", default=[], metavar="LEVEL:MODE=SDC")
    parser.add_argument("--spef", action="append", default=[], metavar="LEVEL:CORNER=SPEF")
    parser.add_argument("--partition-lib", action="append", default=[], metavar="CORNER=LIB")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    verdict = Verdict()
    try:
        limits = clock_path_limits(args.scan)
    except Unreadable as error:
        verdict.cannot("clock_slew", "-", str(error))
        return verdict.status()
    if not limits:
        verdict.item("clock_slew", "-", "-", True,
                     f"no SDC sets set_max_transition -clock_path, so there is no limit to hold the trees to "
                     f"({len(args.scan)} files read)")
        return verdict.status()
    print("clock-path slew limits: " + ", ".join(f"{path} line {line}" for path, line in limits))

    # One session for each level, mode and corner
    databases, spefs, partition_libs = pairs(args.level), pairs(args.spef), pairs(args.partition_lib)
    runs = []
    for entry in args.mode:
        where, _, sdc = entry.partition("=")
        level, _, mode = where.partition(":")
        if level not in databases:
            verdict.cannot(f"clock_slew/{level}", "-", f"no database was given for {level}")
            continue
        for corner in CORNERS:
            runs.append((f"{level}/{mode}/{corner}", {
                "LEVEL": level, "MODE": mode, "CORNER": corner, "SDC": sdc, "DATABASE": databases[level],
                "SPEF": spefs.get(f"{level}:{corner}", ""),
                "PARTITION_LIB": partition_libs.get(corner, "") if level != PARTITION else ""}))
    if not runs:
        verdict.cannot("clock_slew", "-", "no level and mode to measure")
    results = run_sessions(args.tool, str(Path(__file__).with_suffix(".tcl")), runs, args.threads, args.logs)
    for label, result in results.items():
        relay(verdict, f"clock_slew/{label}", "-", result)
    return verdict.status()


if __name__ == "__main__":
    sys.exit(main())
