#!/usr/bin/env python3
"""Flat setup and hold timing of the cluster in every mode at the slow and fast corners, against the top's own run."""

import argparse
import re
import sys
from pathlib import Path

from targets import Unreadable, Verdict, relay, report_json, run_sessions

CORNERS = {"slow": "SS", "fast": "FF"}

# Modes in which every DPU's DRAM ports and every BIST status hop must have a timed path
DRAM_MODES = {"func", "capture", "bist"}
HOP_MODES = {"bist"}


def dpu_name(instance):
    match = re.match(r"g_dpu\[(\d+)\]", instance)
    return f"dpu{match[1]}" if match else instance


def chain_order(hops):
    """The (source, sink) hops in chain order from the first source, then any that the chain does not reach."""
    following = dict(hops)
    start = [source for source in following if source not in following.values()]
    ordered = []
    while start and start[0] in following and len(ordered) < len(hops):
        ordered.append((start[0], following[start[0]]))
        start = [following[start[0]]]
    return ordered + [hop for hop in hops if hop not in ordered]


def report_groups(verdict, label, groups, partitions):
    """Worst slack of each BIST status hop and of each DPU's DRAM ports. They fail only when negative."""
    mode = label.split("/")[0]
    hops = chain_order(list(dict.fromkeys(tuple(item.split(">")) for group, item, _ in groups if group == "bist_hop")))
    drams = sorted({item for group, item, _ in groups if group == "dram"}, key=int)
    for group, items, names in (("bist_hop", [">".join(hop) for hop in hops],
                                 [f"{dpu_name(source)}-{dpu_name(sink)}" for source, sink in hops]),
                                ("dram", drams, [f"dpu{item}" for item in drams])):
        for check in ("setup", "hold"):
            for item, name in zip(items, names):
                if (group, item, check) not in groups:
                    verdict.cannot(f"flat_{group}_{check}/{label}/{name}", "0", "no timed path")
                    continue
                value, start, end = groups[(group, item, check)]
                verdict.item(f"flat_{group}_{check}/{label}/{name}", f"{value:.3f}", "0", value >= 0,
                             f"{start} to {end}")
    if mode in HOP_MODES and len(hops) != partitions - 1:
        verdict.cannot(f"flat_bist_hop/{label}", "0",
                       f"{len(hops)} status hops between the {partitions} partitions, not {partitions - 1}")
    if mode in DRAM_MODES and len(drams) != partitions:
        verdict.cannot(f"flat_dram/{label}", "0", f"the DRAM ports of {len(drams)} of {partitions} DPUs are timed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command line of the timer, without the script")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", nargs=2, default=["", ""], metavar=("SLOW", "FAST"))
    parser.add_argument("--partition-spef", nargs=2, default=["", ""], metavar=("SLOW", "FAST"))
    parser.add_argument("--mode", action="append", default=[], metavar="NAME=SDC", help="a mode and the top's SDC")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    verdict = Verdict()
    for path in (args.top_netlist, args.partition_netlist, *args.top_spef, *args.partition_spef):
        if path and not Path(path).is_file():
            verdict.cannot("flat_timing", "0", f"no file {path}")
    if verdict.failed or not args.mode:
        if not args.mode:
            verdict.cannot("flat_timing", "0", "no mode was given")
        return verdict.status()

    # One session for each mode and corner
    runs = []
    for entry in args.mode:
        mode, _, sdc = entry.partition("=")
        for index, corner in enumerate(CORNERS):
            runs.append((f"{mode}/{corner}", {
                "MODE": mode, "CORNER": corner, "SDC": sdc, "REPORTS": args.logs,
                "TOP_NETLIST": args.top_netlist, "PARTITION_NETLIST": args.partition_netlist,
                "TOP_SPEF": args.top_spef[index], "PARTITION_SPEF": args.partition_spef[index]}))
    results = run_sessions(args.tool, str(Path(__file__).with_suffix(".tcl")), runs, args.threads, args.logs)

    # Worst slack of each check, in ns
    slacks, crossings = {}, {"setup": [], "hold": []}
    for label, (status, lines) in results.items():
        found, groups, partitions = {}, {}, 0
        for line in lines:
            if match := re.match(r"SLACK (\w+) (\w+) (\w+) (\S+)$", line):
                found[match[1]] = float(match[4]) / 1000
            elif match := re.match(r"GROUP (\w+) \w+ \w+ (\w+) (\S+) (\S+) (\S+) (\S+)$", line):
                groups[(match[2], match[3], match[1])] = (float(match[4]) / 1000, match[5], match[6])
            elif match := re.match(r"PARTITIONS (\d+)$", line):
                partitions = int(match[1])
            elif match := re.match(r"MEAN (\S+) (\d+) (\d+)$", line):
                print(f"{label}: {match[1]} budgets from the mean over {match[2]} top registers, "
                      f"{match[3]} partition registers left out")
            elif match := re.match(r"REFERENCE (\S+) (\S+)$", line):
                print(f"{label}: {match[1]} budgets count from {match[2]}")
            elif match := re.match(r"CROSSING (\w+) (\w+) (\w+) \d+ (\S+) (\S+) (\S+)$", line):
                crossings[match[1]].append((float(match[4]) / 1000, match[2], match[3], match[5], match[6]))
            elif match := re.match(r"PARASITICS (\d+) (\d+)$", line):
                found["parasitics"] = (int(match[1]), int(match[2]))
            elif line.startswith("UNANNOTATED "):
                print(f"{label}: no parasitics on the timed driver {line.split()[1]}")
            elif line.startswith("note: "):
                print(line)
        parasitics = found.pop("parasitics", None)
        if parasitics is not None:
            unloaded, missing = parasitics
            verdict.item(f"flat_parasitics/{label}", str(missing), "0", missing == 0)
            print(f"{label}: {unloaded} outputs that drive nothing get an empty pi model")
        if status != 0 or len(found) != 2 or not any(line.startswith("DONE ") for line in lines):
            relay(verdict, f"flat_timing/{label}", "0", (status or 1, lines))
            continue
        for check, value in found.items():
            slacks[(check, label)] = value
            verdict.item(f"flat_{check}/{label}", f"{value:.3f}", "0", value >= 0)
        report_groups(verdict, label, groups, partitions)

    # The ten worst paths across a partition boundary, each in the mode and at the corner where it is worst
    for check, paths in crossings.items():
        worst = {}
        for path in sorted(paths):
            worst.setdefault(path[3:], path)
        for rank, (slack, mode, corner, start, end) in enumerate(sorted(worst.values())[:10], 1):
            print(f"crossing {check} {rank}: {slack:.3f} ns in {mode} at {corner}, {start} to {end}")

    # The difference from the top's own run, which times each partition by its Liberty view
    try:
        figures = report_json(args.top_report).get("figures", {})
    except Unreadable as error:
        verdict.cannot("flat_compare", "-", str(error))
        return verdict.status()
    missing = []
    for (check, label), value in sorted(slacks.items()):
        mode, corner = label.split("/")
        name = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
        if name not in figures:
            missing.append(name)
            continue
        print(f"compare {check} {label}: flat {value:.3f} ns, top's run {figures[name]:.3f} ns, "
              f"difference {value - figures[name]:+.3f} ns")
    if missing:
        verdict.cannot("flat_compare", "-", f"{args.top_report} lacks {', '.join(missing[:4])}"
                       + (f" and {len(missing) - 4} more" if len(missing) > 4 else ""))
    return verdict.status()


if __name__ == "__main__":
    sys.exit(main())
