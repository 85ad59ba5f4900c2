#!/usr/bin/env python3
"""Flat setup and hold slack of every DRAM and host link port in func, against the top's sign-off table."""

import argparse
import re
import sys
from pathlib import Path

from targets import Unreadable, Verdict, read_text, relay, run_sessions

# Setup is compared at the slow corner and hold at the fast one.
CHECKS = {"setup": ("slow", "max"), "hold": ("fast", "min")}
PORT = re.compile(r"^(dram\d+|host_req|host_rsp)_")
TIMED_OUT = (124, 137)


def netlist_ports(path, module):
    """{port: direction} of the module's DRAM and host ports, one entry per bit."""
    text = read_text(path, "top netlist")
    body = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path} has no module {module}")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?"
                                              r"\s*([^;]+);", body[1], re.M):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if not PORT.match(name):
                continue
            if width:
                high, low = (int(bound) for bound in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise Unreadable(f"{path} declares no DRAM or host port in {module}")
    return ports


def top_slacks(path, side, ports):
    """{port: (slack ns, far end)} of the worst row that starts at an input or ends at an output,
    {input: [endpoints]} of the rows that start at each input, and the rows that could not be read."""
    worst, named, unread = {}, {}, []
    for number, line in enumerate(read_text(path, "sign-off timing table").splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ValueError
            slack = float(fields[4])
        except ValueError:
            unread.append(f"{path}:{number}: {line.strip()}")
            continue
        if fields[1] != side:
            continue
        end, start = fields[5], fields[6]
        if ports.get(start) == "input":
            named.setdefault(start, []).append(end)
        for port, far in ((start, end), (end, start)):
            direction = ports.get(port)
            if direction is None or (direction == "input") != (port == start):
                continue
            if port not in worst or slack < worst[port][0]:
                worst[port] = (slack, far)
    return worst, named, unread


def flat_slacks(verdict, label, check, result):
    """{port: (direction, worst ns, ns to the named endpoints, far end)} of a session, or None where it did
    not finish."""
    status, lines = result
    found, done, unread, unannotated, unknown = {}, None, [], [], []
    figure = r"(-|-?\d+\.\d+)"
    for line in lines:
        if line.startswith("PORT "):
            match = re.match(rf"PORT (\S+) (input|output|bidirect) (\w+) {figure} {figure} (\S+)$", line)
            if not match or match[3] != check:
                unread.append(line)
                continue
            worst, named = (None if value == "-" else float(value) for value in (match[4], match[5]))
            found[match[1]] = (match[2], worst, named, match[6])
        elif match := re.match(r"PORTS DONE (\w+) (\d+) (\d+)$", line):
            done = int(match[2])
        elif line.startswith("UNKNOWN "):
            unknown.append(line.split(" ", 1)[1])
        elif match := re.match(r"PARASITICS (\d+) (\d+)$", line):
            verdict.item(f"flat_ports_parasitics/{label}", match[2], "0", match[2] == "0",
                         f"{match[1]} outputs that drive nothing get an empty pi model")
        elif line.startswith("UNANNOTATED "):
            unannotated.append(line.split()[1])
        elif match := re.match(r"REFERENCE (\S+) (\S+)$", line):
            print(f"{label}: {match[1]} budgets count from {match[2]}")
    for driver in unannotated[:10]:
        print(f"{label}: no parasitics on the timed driver {driver}")
    if len(unannotated) > 10:
        print(f"{label}: and {len(unannotated) - 10} more drivers without parasitics")
    if unread:
        verdict.cannot(f"flat_ports_session/{label}", "0", f"{len(unread)} unread lines, first: {unread[0]}")
    if unknown:
        verdict.cannot(f"flat_ports_session/{label}", "0",
                       f"{len(unknown)} endpoints of the top's table are not in the flat design, first: {unknown[0]}")
    if status in TIMED_OUT:
        verdict.cannot(f"flat_ports_session/{label}", "0", f"the session timed out (status {status})")
        return None
    if status != 0 or done is None:
        relay(verdict, f"flat_ports_session/{label}", "0", (status or 1, lines))
        return None
    ports = sum(line.startswith("PORT ") for line in lines)
    if done != ports:
        verdict.cannot(f"flat_ports_session/{label}", "0", f"the session counts {done} ports and printed {ports}")
        return None
    return found


def group_of(port, direction):
    return f"{'dram' if port.startswith('dram') else 'host'}_{direction}s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tool", required=True, help="command line of the timer, without the script")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", nargs=2, default=["", ""], metavar=("SLOW", "FAST"))
    parser.add_argument("--partition-spef", nargs=2, default=["", ""], metavar=("SLOW", "FAST"))
    parser.add_argument("--sdc", required=True, help="the top's SDC of func")
    parser.add_argument("--top-setup", required=True, help="sta.tsv of the top's sign-off run in func at SS")
    parser.add_argument("--top-hold", required=True, help="sta.tsv of the top's sign-off run in func at FF")
    parser.add_argument("--bound", type=float, default=5.0, help="widest flat minus top difference in ps")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a session may take")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()

    verdict = Verdict()
    for path in (args.top_netlist, args.partition_netlist, args.sdc, args.top_setup, args.top_hold,
                 *args.top_spef, *args.partition_spef):
        if path and not Path(path).is_file():
            verdict.cannot("flat_ports", "0", f"no file {path}")
    try:
        ports = netlist_ports(args.top_netlist, "dpu_cluster")
    except Unreadable as error:
        verdict.cannot("flat_ports", "0", str(error))
    if verdict.failed:
        return verdict.status()

    # The top's tables, and for each input the endpoints that they name for it
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    tops = {}
    for (check, (_, side)), table in zip(CHECKS.items(), (args.top_setup, args.top_hold)):
        try:
            tops[check] = top_slacks(table, side, ports)
        except Unreadable as error:
            verdict.cannot(f"flat_ports_top/{check}", "0", str(error))
            continue
        unread = tops[check][2]
        if unread:
            verdict.cannot(f"flat_ports_top/{check}", "0", f"{len(unread)} unread rows, first: {unread[0]}")
        with open(logs / f"endpoints_{check}.tsv", "w") as stream:
            for port, endpoints in sorted(tops[check][1].items()):
                stream.writelines(f"{port}\t{endpoint}\n" for endpoint in endpoints)
    if verdict.failed:
        return verdict.status()

    # One session for each check
    runs = []
    for index, (check, (corner, _)) in enumerate(CHECKS.items()):
        runs.append((f"func/{corner}", {
            "MODE": "func", "CORNER": corner, "CHECK": check, "SDC": args.sdc, "REPORTS": args.logs,
            "ENDPOINTS": str(logs / f"endpoints_{check}.tsv"),
            "TOP_NETLIST": args.top_netlist, "PARTITION_NETLIST": args.partition_netlist,
            "TOP_SPEF": args.top_spef[index], "PARTITION_SPEF": args.partition_spef[index]}))
    tool = f"timeout --kill-after=60 {args.timeout} {args.tool}"
    results = run_sessions(tool, str(Path(__file__).with_suffix(".tcl")), runs, args.threads, args.logs)

    # Flat and top slack of each port, in ns
    rows = []
    for check, (corner, _) in CHECKS.items():
        label = f"func/{corner}"
        flat = flat_slacks(verdict, label, check, results[label])
        if flat is None:
            continue
        top = tops[check][0]
        timed = {port for port, (_, worst, _, _) in flat.items() if worst is not None}
        for name, found in (("flat", timed), ("top", top)):
            missing = [port for port in ports if port not in found]
            detail = ""
            if missing:
                detail = f"no timed path for {', '.join(missing[:6])}"
                if len(missing) > 6:
                    detail += f" and {len(missing) - 6} more"
            verdict.item(f"flat_ports_found/{check}/{name}", str(len(missing)), "0", not missing, detail)
        strays = sorted(set(flat) - set(ports))
        if strays:
            verdict.cannot(f"flat_ports_found/{check}/flat", "0", f"ports not in the top netlist: {', '.join(strays[:6])}")
        unmatched = []
        for port, direction in ports.items():
            if port not in timed or port not in top:
                continue
            kind, worst, named, far = flat[port]
            if kind != direction:
                verdict.cannot(f"flat_ports_found/{check}/flat", "0",
                               f"{port} is an {kind} flat and an {direction} in the netlist")
            if named is None:
                unmatched.append(port)
                continue
            rows.append((port, direction, check, worst, named, top[port][0], far, top[port][1]))
        if unmatched:
            verdict.cannot(f"flat_ports_found/{check}/named", "0", f"{len(unmatched)} ports have no flat path to the "
                           f"endpoints that the top's table names for them, first: {unmatched[0]}")

    # Table of every port compared
    table = logs / "flat_ports.tsv"
    with open(table, "w") as stream:
        stream.write("port\tdirection\tcheck\tflat_worst_ns\tflat_named_ns\ttop_ns\tdifference_ps\tflat_end\ttop_end\n")
        for port, direction, check, worst, named, top, far, top_far in rows:
            stream.write(f"{port}\t{direction}\t{check}\t{worst:.6f}\t{named:.6f}\t{top:.6f}\t"
                         f"{(named - top) * 1000:+.2f}\t{far}\t{top_far}\n")
    print(f"{'port':24} {'check':5} {'flat ns':>9} {'top ns':>9} {'diff ps':>8}")
    for port, direction, check, worst, named, top, *_ in rows:
        print(f"{port:24} {check:5} {named:9.4f} {top:9.4f} {(named - top) * 1000:+8.2f}")
    print(f"table: {table}")

    # Inputs whose worst flat path ends where the top's table keeps another start's path
    for check in CHECKS:
        hidden = sorted((named - worst, port) for port, direction, row_check, worst, named, *_ in rows
                        if direction == "input" and row_check == check and named - worst > 0.00001)
        if hidden:
            gap, port = hidden[-1]
            verdict.note(f"{check}: {len(hidden)} inputs have a worse flat path to an endpoint where the top's table "
                         f"keeps another start, by up to {gap * 1000:.2f} ps ({port})")

    # Widest difference of each group and overall
    if not rows:
        verdict.cannot("flat_ports_difference/all", f"{args.bound:g}", "no port was compared")
        return verdict.status()
    groups = {}
    for row in rows:
        groups.setdefault(group_of(row[0], row[1]), []).append(row)
    groups["all"] = rows
    for name in ("dram_inputs", "dram_outputs", "host_inputs", "host_outputs", "all"):
        if name not in groups:
            verdict.cannot(f"flat_ports_difference/{name}", f"{args.bound:g}", "no port of the group was compared")
            continue
        port, _, check, _, flat, top, *_ = max(groups[name], key=lambda row: abs(row[4] - row[5]))
        difference = (flat - top) * 1000
        verdict.item(f"flat_ports_difference/{name}", f"{abs(difference):.2f}", f"{args.bound:g}",
                     abs(difference) <= args.bound,
                     f"{port} {check}: flat {flat:.4f} ns, top {top:.4f} ns, {difference:+.2f} ps "
                     f"over {len(groups[name])} port checks")
    return verdict.status()


if __name__ == "__main__":
    sys.exit(main())
