#!/usr/bin/env python3
"""Port budgets, wires and clock arrivals of the top's timing sessions, against each partition's mean clock arrival."""

import argparse
import csv
import re
import statistics
from collections import defaultdict


def rows(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def number(text):
    return None if text in ("-", "", None) else float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", required=True, help="MODE_slow.clock.tsv of the top")
    parser.add_argument("--clock-fast", required=True, help="MODE_fast.clock.tsv of the top")
    parser.add_argument("--pins", required=True, help="MODE_slow.pins.tsv of the top")
    parser.add_argument("--wires", required=True, help="MODE_slow.wires.tsv of the top (func)")
    parser.add_argument("--hops", required=True, help="bist_slow.wires.tsv of the top")
    parser.add_argument("--partition-mean", type=float, required=True, help="partition's own mean arrival, slow, ps")
    parser.add_argument("--partition-mean-fast", type=float, required=True)
    parser.add_argument("--period", type=float, default=1111.0)
    args = parser.parse_args()

    # Clock tree
    clock_pin = {}
    for label, path, inner in (("slow", args.clock, args.partition_mean), ("fast", args.clock_fast, args.partition_mean_fast)):
        arrivals = {row["pin"]: float(row["arrival"]) for row in rows(path)}
        mean = arrivals.pop("MEAN")
        top = [value for pin, value in arrivals.items() if not pin.startswith("g_dpu")]
        west = [value for pin, value in arrivals.items() if pin.startswith("u_host_west.u_input.")]
        partitions = {pin.split("/")[0]: value for pin, value in arrivals.items() if pin.endswith("/clk")}
        if label == "slow":
            clock_pin = partitions
        print(f"clock {label}: top registers {len(top)}, mean {mean:.1f}, {min(top):.1f} to {max(top):.1f} ps")
        print(f"clock {label}: west input stage {len(west)} registers, {min(west):.1f} to {max(west):.1f}, "
              f"mean {statistics.mean(west):.1f}, {statistics.mean(west) - mean:+.1f} against the top's mean")
        print(f"clock {label}: partition clk pins {min(partitions.values()):.1f} to {max(partitions.values()):.1f}, "
              f"with the partition's own {inner:.1f} their registers' mean is "
              f"{min(partitions.values()) + inner:.1f} to {max(partitions.values()) + inner:.1f}")

    # Partition pins: input arrivals and output required times against each copy's mean, worst over the copies
    groups = defaultdict(list)
    for row in rows(args.pins):
        copy, pin = row["pin"].split("/")
        name = re.sub(r"\[\d+\]$", "", pin)
        mean = clock_pin[copy] + args.partition_mean
        arrivals = [number(row["arrival_rise"]), number(row["arrival_fall"])]
        slacks = [number(row["slack_rise"]), number(row["slack_fall"])]
        if row["direction"] == "input" and re.match(r"host_|bist_cmd_|bist_active|dpu_id|rst_n$", pin):
            values = [value for value in arrivals if value is not None]
            if values:
                groups[("input", name)].append((max(values) - mean, copy, pin))
        elif row["direction"] == "output" and re.match(r"host_|idle$", pin):
            required = [a + s for a, s in zip(arrivals, slacks) if a is not None and s is not None]
            if required:
                groups[("output", name)].append((args.period + mean - 35 - min(required), copy, pin))
    for (direction, name), values in sorted(groups.items()):
        worst = max(values)
        what = "arrival after the mean" if direction == "input" else "external delay (wire, setup, clock offset)"
        print(f"partition {direction} {name}: {what} {worst[0]:.1f} ps at {worst[1]}/{worst[2]}, "
              f"least {min(values)[0]:.1f}, {len(values)} pins")

    # DRAM wiring between each partition's pins and the die edge
    paths = defaultdict(dict)
    for row in rows(args.wires):
        paths[row["through"]][row["pin"]] = float(row["arrival"])
    wiring = defaultdict(list)
    for port, points in paths.items():
        if not port.startswith("dram"):
            continue
        inner = [pin for pin in points if pin.startswith("g_dpu")]
        if port not in points or not inner:
            continue
        copy = inner[0].split("/")[0]
        delay = abs(points[port] - points[inner[0]])
        direction = "in" if points[port] < points[inner[0]] else "out"
        wiring[(copy, direction)].append((delay, port))
    for (copy, direction), values in sorted(wiring.items()):
        worst = max(values)
        print(f"dram wiring {copy} {direction}: worst {worst[0]:.1f} ps ({worst[1]}), "
              f"mean {statistics.mean(v for v, _ in values):.1f}, {len(values)} ports")

    # BIST status hops
    hops = defaultdict(dict)
    for row in rows(args.hops):
        hops[row["through"]][row["pin"]] = float(row["arrival"])
    for receiver, points in sorted(hops.items()):
        if "bist_status_in" not in receiver:
            continue
        senders = [pin for pin in points if pin.endswith("bist_status_out")]
        if senders and receiver in points:
            print(f"bist hop {senders[0].split('/')[0]} -> {receiver.split('/')[0]}: "
                  f"wire {points[receiver] - points[senders[0]]:.1f} ps")


if __name__ == "__main__":
    main()
