#!/usr/bin/env python3
"""Standard-cell power of the idle cluster against full load, macros left out."""

import argparse
import shlex
import subprocess
import sys
from pathlib import Path

from targets import PARTITION, Unreadable, Verdict, is_standard_cell, read_text


def instances(path):
    """[(instance, cell, total watts)] of an instance power table."""
    lines = read_text(path, "instance power table").splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0]:
        raise Unreadable(f"{path} is not an instance power table")
    column = lines[0].split("\t").index("total_w")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows.append((fields[0], fields[1], float(fields[column])))
        except (IndexError, ValueError):
            raise Unreadable(f"{path} line {number} has no power: {line[:80]}")
    return rows


def step(command, log, done):
    """Runs one step of the idle run; returns why it failed, or an empty string."""
    try:
        with open(log, "w") as stream:
            status = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        return f"cannot start {command.split()[0]}: {error.strerror}"
    text = Path(log).read_text(errors="replace")
    if status != 0 or done not in text:
        last = [line for line in text.splitlines() if line.strip()][-3:]
        return f"ended with status {status} (see {log}): {' | '.join(last)}"
    return ""


def cells(rows):
    return sum(watts for _, cell, watts in rows if is_standard_cell(cell))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--idle", required=True, help="instance power of the flat cluster, idle")
    parser.add_argument("--full-top", required=True, help="instance power of the top at full load")
    parser.add_argument("--full-partition", required=True, help="instance power of the partition at full load")
    parser.add_argument("--limit", type=float, default=15.0, help="largest share of full load, in percent")
    parser.add_argument("--conditions", default="typical corner in func mode", help="corner and mode, for the record")
    parser.add_argument("--simulate", default="", help="command line of the idle simulation, which writes the VCD")
    parser.add_argument("--power", default="", help="command line of the power session, which writes --idle")
    parser.add_argument("--logs", default=".", help="folder for the steps' logs")
    parser.add_argument("--needs", nargs="*", default=[], help="input files of the steps")
    args = parser.parse_args()

    verdict = Verdict()
    limit = f"{args.limit:g}"
    if missing := [path for path in args.needs if not Path(path).is_file()]:
        verdict.cannot("idle_power", limit, f"missing: {', '.join(missing)}")
        return verdict.status()

    # The idle run: a simulation of the netlists after reset, then power with its activity
    Path(args.logs).mkdir(parents=True, exist_ok=True)
    for name, command, done in (("simulation", args.simulate, "FIGURE idle_dpu_clock_edges 0"),
                                ("power", args.power, "WROTE ")):
        if command and (failure := step(command, f"{args.logs}/{name}.log", done)):
            verdict.cannot(f"idle_power/{name}", limit, f"the idle {name} {failure}")
            return verdict.status()

    # Idle: the top's own cells and every copy of the partition, whose cells sit under its instance
    try:
        idle_rows = instances(args.idle)
    except Unreadable as error:
        verdict.cannot("idle_power/idle", limit, str(error))
        return verdict.status()
    idle_top = cells([row for row in idle_rows if "/" not in row[0]])
    idle_partitions = cells([row for row in idle_rows if "/" in row[0]])
    idle = idle_top + idle_partitions
    copies = len({name.split("/", 1)[0] for name, _, _ in idle_rows if "/" in name})
    verdict.note(f"idle standard cells {idle * 1e3:.3f} mW: top {idle_top * 1e3:.3f} mW, "
                 f"{copies} partitions {idle_partitions * 1e3:.3f} mW ({args.conditions})")

    # Full load: the sign-off runs' workloads, the top's with its placed copies of the partition
    tables = {}
    for name, path in (("top", args.full_top), ("partition", args.full_partition)):
        try:
            tables[name] = instances(path)
        except Unreadable as error:
            verdict.cannot(f"idle_power/full_{name}", limit, str(error))
    if len(tables) < 2:
        return verdict.status()
    placed = sum(cell == PARTITION for _, cell, _ in tables["top"])
    if placed == 0 or placed != copies:
        verdict.cannot("idle_power/cluster", limit, f"the top at full load places {placed} partitions, the idle run {copies}")
        return verdict.status()
    full_top, full_partition = cells(tables["top"]), cells(tables["partition"])
    full = full_top + placed * full_partition
    if full <= 0:
        verdict.cannot("idle_power/cluster", limit, "full load gives no standard-cell power")
        return verdict.status()

    share = 100.0 * idle / full
    verdict.item("idle_power/cluster", f"{share:.2f}", limit, share <= args.limit,
                 f"idle {idle * 1e3:.3f} mW against {full * 1e3:.3f} mW at full load, standard cells only, {args.conditions}")
    print(f"  top: idle {idle_top * 1e3:.3f} mW, full load {full_top * 1e3:.3f} mW")
    print(f"  partitions: idle {idle_partitions * 1e3:.3f} mW, full load {placed} x {full_partition * 1e3:.3f} mW")
    return verdict.status()


if __name__ == "__main__":
    sys.exit(main())
