#!/usr/bin/env python3
"""Checks the top's Liberty against its own port timing, and its LEF against its DEF and pin plan."""

import argparse
import bisect
import json
import re
import sys
from collections import defaultdict

PORT_GROUPS = [
    ("host_req", re.compile(r"^host_req_")),
    ("host_rsp", re.compile(r"^host_rsp_")),
] + [(f"dram{k}", re.compile(rf"^dram{k}_")) for k in range(8)] + [
    ("ring_req", re.compile(r"^ring_req_")),
    ("ring_rsp", re.compile(r"^ring_rsp_")),
]

WEST_PINS = re.compile(r"^(host_req_|host_rsp_|ring_req_|ring_rsp_|scan_|clk$|ring_clk$|rst_n$|ring_rst_n$|trst_n$|"
                       r"tck$|tms$|tdi$|tdo$)")
WEST_LAYERS = {"M4", "M6"}
SIGNOFF_CORNERS = {"slow": "SS", "typ": "TT", "fast": "FF"}


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!$]+|[{}():;,]', text)


def liberty_parse(path):
    """Nested groups as dicts: {'type', 'args', 'attrs', 'groups'}."""
    with open(path) as file:
        tokens = liberty_tokens(file.read())
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attrs"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1]["attrs"].setdefault(name, args)
                position = close + (2 if after == ";" else 1)
        else:
            position += 1
    return root


def numbers(values):
    return [float(v) for v in ",".join(values).split(",") if v.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group["args"][0], {}) if group["args"] else {}
        self.variables = [template.get(f"variable_{n}") for n in (1, 2) if template.get(f"variable_{n}")]
        self.indices = []
        for n in range(1, len(self.variables) + 1):
            own = group["attrs"].get(f"index_{n}")
            self.indices.append(numbers(own if own else template[f"index_{n}"]))
        values = numbers(group["attrs"]["values"])
        if len(self.indices) == 2:
            width = len(self.indices[1])
            self.values = [values[row * width:(row + 1) * width] for row in range(len(self.indices[0]))]
        else:
            self.values = values

    def lookup(self, point):
        """Linear in each variable, extrapolated past the ends, as timers do."""
        def axis(index, x):
            if len(index) == 1:
                return 0, 0, 0.0
            at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
            return at, at + 1, (x - index[at]) / (index[at + 1] - index[at])

        coordinates = [point[v] for v in self.variables]
        if len(self.indices) == 1:
            low, high, weight = axis(self.indices[0], coordinates[0])
            return self.values[low] + weight * (self.values[high] - self.values[low])
        low1, high1, weight1 = axis(self.indices[0], coordinates[0])
        low2, high2, weight2 = axis(self.indices[1], coordinates[1])
        row_low = self.values[low1][low2] + weight2 * (self.values[low1][high2] - self.values[low1][low2])
        row_high = self.values[high1][low2] + weight2 * (self.values[high1][high2] - self.values[high1][low2])
        return row_low + weight1 * (row_high - row_low)


def liberty_arcs(path):
    """{port: {(kind, side): {'clock', 'rise', 'fall'}}} with kind c2o, setup or hold, side max or min."""
    library = liberty_parse(path)["groups"][0]
    units = library["attrs"].get("time_unit", "")
    if units != "1ps":
        raise SystemExit(f"{path}: time unit {units!r}, expected 1ps")
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            templates[group["args"][0]] = {k: v for k, v in group["attrs"].items()}
    cell = next(g for g in library["groups"] if g["type"] == "cell")
    pins = []
    for group in cell["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(g for g in group["groups"] if g["type"] == "pin")
    arcs = {}
    for pin in pins:
        found = {}
        for timing in (g for g in pin["groups"] if g["type"] == "timing"):
            kind = timing["attrs"].get("timing_type")
            tables = {g["type"]: Table(g, templates) for g in timing["groups"]}
            clock = timing["attrs"].get("related_pin")
            if kind == "rising_edge":
                # Where a pin has two such arcs, the one with an sdf_cond carries the early delays
                side = "min" if "sdf_cond" in timing["attrs"] else "max"
                found[("c2o", side)] = {"clock": clock, "rise": tables["cell_rise"], "fall": tables["cell_fall"]}
            elif kind in ("setup_rising", "hold_rising"):
                found[(kind.split("_")[0], "max" if kind.startswith("setup") else "min")] = {
                    "clock": clock, "rise": tables["rise_constraint"], "fall": tables["fall_constraint"]}
        if ("c2o", "max") in found and ("c2o", "min") not in found:
            found[("c2o", "min")] = found[("c2o", "max")]
        found["capacitance"] = float(pin["attrs"].get("capacitance", 0.0))
        arcs[pin["args"][0]] = found
    return arcs


# The top's own timing

def read_port_timing(path):
    header, rows = {}, {}
    columns = None
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("# "):
                header[fields[0][2:]] = float(fields[1])
            elif columns is None:
                columns = fields
            else:
                rows[fields[0]] = dict(zip(columns, fields))
    return header, rows


def value(row, field):
    text = row.get(field, "")
    try:
        number = float(text)
    except ValueError:
        return None
    return number if abs(number) < 1e20 else None


def read_flat_sdc(path):
    """Clock periods, uncertainties, output loads and derates from a written SDC."""
    periods, uncertainty, loads = {}, defaultdict(dict), {}
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if match:
            periods[match.group(1)] = float(match.group(2))
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", line)
        if match:
            uncertainty[match.group(3)][match.group(1)] = float(match.group(2))
        match = re.match(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
        match = re.match(r"set_timing_derate -(early|late) (\S+)$", line)
        if match:
            derates[match.group(1)] = float(match.group(2))
    return periods, uncertainty, loads, derates


def compare_corner(view, arcs, signoff_header, rows, sdc, tolerance, signoff_figures, failures):
    periods, uncertainty, loads, derates = sdc
    corner = SIGNOFF_CORNERS[view]
    for kind, figure in (("setup", "setup_slack_func"), ("hold", "hold_slack_func")):
        key = f"{figure}_{corner}_ns"
        if key not in signoff_figures or f"{kind}_slack" not in signoff_header:
            failures.append(f"{view}: no {kind} slack to hold against sign-off's")
        else:
            own = signoff_header[f"{kind}_slack"]
            theirs = signoff_figures[key] * 1000
            status = "ok" if abs(own - theirs) <= tolerance else "FAIL"
            print(f"{view}: worst {kind} slack in func, this session {own:.1f} ps, sign-off {theirs:.1f} ps  {status}")
            if status != "ok":
                failures.append(f"{view}: the session's {kind} slack differs from sign-off's by over {tolerance} ps")

    # Per port and edge: the top's figure, the Liberty's at the same conditions, and how much more
    # optimistic the Liberty is (positive is optimistic)
    results = defaultdict(lambda: defaultdict(list))
    for port, row in rows.items():
        group = next((name for name, pattern in PORT_GROUPS if pattern.match(port)), None)
        if group is None:
            continue
        found = arcs.get(port)
        if found is None:
            failures.append(f"{view}: {port} has no pin in the Liberty")
            continue
        output = row["direction"] == "output"
        kinds = [("c2o", "max"), ("c2o", "min")] if output else [("setup", "max"), ("hold", "min")]
        if not any(k in found for k in kinds):
            # A port without arcs must be one that the top leaves untimed too
            if value(row, "required_max_rise") is not None or value(row, "required_max_fall") is not None:
                failures.append(f"{view}: {port} is timed at the top but has no arc in the Liberty")
            continue
        for kind, side in kinds:
            arc = found.get((kind, side))
            if arc is None:
                failures.append(f"{view}: {port} has no {kind} arc")
                continue
            clock = arc["clock"]
            clock_row = rows[clock]
            clock_slew = value(clock_row, f"slew_{'max' if side == 'max' else 'min'}_rise")
            for edge in ("rise", "fall"):
                if output:
                    arrival = value(row, f"arrival_{side}_{edge}")
                    if arrival is None:
                        continue
                    top = arrival
                    # The timer adds the output pin's own capacitance, which stands for the top's wire to
                    # the port, to the load. The clock-to-output arcs are written without the OCV
                    # derates, which the timer applies to them as to any cell's arcs; setup and hold
                    # arcs carry them already.
                    load = loads.get(port, 0.0) + found["capacitance"]
                    raw = arc[edge].lookup({"input_net_transition": clock_slew, "total_output_net_capacitance": load})
                    model = raw * derates["late" if side == "max" else "early"]
                    optimism = (top - model) if side == "max" else (model - top)
                else:
                    required = value(row, f"required_{side}_{edge}")
                    if required is None:
                        continue
                    if kind == "setup":
                        top = periods[clock] - uncertainty[clock].get("setup", 0.0) - required
                    else:
                        top = required - uncertainty[clock].get("hold", 0.0)
                    model = arc[edge].lookup({"related_pin_transition": clock_slew,
                                              "constrained_pin_transition": value(row, f"slew_{side}_{edge}")})
                    raw = model
                    optimism = top - model
                results[group][(kind, side)].append((optimism, port, edge, top, model, raw))

    for group, _ in PORT_GROUPS:
        if not results[group]:
            failures.append(f"{view}: no port of {group} was compared")

    print(f"\n{view}: Liberty against the top's own timing, worst port of each group (ps)")
    print(f"{'group':9} {'figure':9} {'ports':>5} {'top':>9} {'Liberty':>9} {'derated':>9} {'optimism':>9}  worst port")
    for group, _ in PORT_GROUPS:
        for (kind, side), entries in sorted(results[group].items()):
            worst = max(entries)
            label = {("c2o", "max"): "c2o max", ("c2o", "min"): "c2o min", ("setup", "max"): "setup",
                     ("hold", "min"): "hold"}[(kind, side)]
            ports = len({e[1] for e in entries})
            print(f"{group:9} {label:9} {ports:5d} {worst[3]:9.1f} {worst[5]:9.1f} {worst[4]:9.1f} {worst[0]:9.1f}  "
                  f"{worst[1]} ({worst[2]})")
            for optimism, port, edge, top, model, _ in entries:
                if optimism > tolerance:
                    failures.append(f"{view}: {label} of {port} ({edge}) is {optimism:.1f} ps optimistic "
                                    f"(Liberty {model:.1f}, top {top:.1f})")
    return results


# LEF and DEF

def read_lef(path):
    macros = {}
    current = pin = layer = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = macros.setdefault(words[1], {"size": None, "pins": {}})
            elif current is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = current["pins"].setdefault(words[1], {"use": "SIGNAL", "shapes": []})
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["shapes"].append((layer, *[float(w) for w in words[1:5]]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in current["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                current = None
    return macros


def read_def(path, block):
    die, units, places, pins = None, 1000.0, {}, set()
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers_in = [float(w) for w in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = tuple(n / units for n in numbers_in[:4])
            elif words[0] in ("COMPONENTS", "PINS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2 and words[2] == block:
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                name = words[1].replace("\\", "")
                places[name] = (float(match.group(1)) / units, float(match.group(2)) / units, match.group(3))
            elif section == "PINS" and words[0] == "-":
                pins.add(words[1].replace("\\", ""))
    return die, places, pins


def check_lef(lef_path, def_path, partition_lef_path, failures):
    top = read_lef(lef_path)
    if len(top) != 1:
        failures.append(f"LEF: {len(top)} macros in {lef_path}, expected one")
        return
    name, macro = next(iter(top.items()))
    partition_name, partition = next(iter(read_lef(partition_lef_path).items()))
    die, places, def_pins = read_def(def_path, partition_name)
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"\nLEF {name}: SIZE {macro['size'][0]} x {macro['size'][1]} um, DEF die {width:.3f} x {height:.3f} um "
          f"from ({die[0]:g}, {die[1]:g})")
    if die[:2] != (0.0, 0.0) or abs(macro["size"][0] - width) > 5e-4 or abs(macro["size"][1] - height) > 5e-4:
        failures.append("LEF: the outline is not the DEF's die")

    signal_pins = {p: v for p, v in macro["pins"].items() if v["use"] not in ("POWER", "GROUND")}
    missing = sorted(def_pins - set(signal_pins))
    extra = sorted(set(signal_pins) - def_pins)
    print(f"LEF {name}: {len(signal_pins)} signal pins, {len(macro['pins']) - len(signal_pins)} supply pins, "
          f"{len(def_pins)} pins in the DEF")
    if missing or extra:
        failures.append(f"LEF: pins only in the DEF {missing[:5]}, only in the LEF {extra[:5]}")

    counts = defaultdict(lambda: defaultdict(int))
    for pin, data in sorted(signal_pins.items()):
        if not data["shapes"]:
            failures.append(f"LEF: {pin} has no shape")
            continue
        problems = []
        dram = re.match(r"^dram(\d)_(.*)$", pin)
        for layer, x1, y1, x2, y2 in data["shapes"]:
            if WEST_PINS.match(pin):
                side = "west"
                if x1 != 0.0:
                    problems.append(f"off the west edge at x {x1}")
                if layer not in WEST_LAYERS:
                    problems.append(f"on {layer}")
            elif dram:
                index = int(dram.group(1))
                side = "north" if index < 4 else "south"
                if (index < 4 and abs(y2 - macro["size"][1]) > 5e-4) or (index >= 4 and y1 != 0.0):
                    problems.append(f"not on the {side} edge (y {y1} to {y2})")
                instance = f"g_dpu[{index}].u_dpu"
                inner_name = "dram_" + dram.group(2)
                inner = partition["pins"].get(inner_name)
                if instance not in places or inner is None:
                    problems.append(f"no partition pin {instance}/{inner_name}")
                    continue
                x0, _, orient = places[instance]
                inner_layer, ix1, _, ix2, _ = inner["shapes"][0]
                if orient in ("N", "FS"):
                    inner_center = x0 + (ix1 + ix2) / 2
                else:
                    inner_center = x0 + partition["size"][0] - (ix1 + ix2) / 2
                center = (x1 + x2) / 2
                if not x0 <= center <= x0 + partition["size"][0]:
                    problems.append(f"at x {center:.3f}, outside {instance} ({x0:.3f} to {x0 + partition['size'][0]:.3f})")
                if abs(center - inner_center) > 5e-4:
                    problems.append(f"at x {center:.3f}, {center - inner_center:+.3f} um from its partition pin")
                if layer != inner_layer:
                    problems.append(f"on {layer}, its partition pin on {inner_layer}")
            else:
                side = "other"
                problems.append("on no edge of the pin plan")
            counts[side][layer] += 1
        if problems:
            failures.append(f"LEF: {pin} " + "; ".join(sorted(set(problems))))
    for side in ("west", "north", "south", "other"):
        if side in counts:
            layers = ", ".join(f"{layer} {n}" for layer, n in sorted(counts[side].items()))
            print(f"LEF {name}: {side} edge shapes: {layers}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", action="append", default=[], metavar="VIEW=FILE",
                        help="the top's Liberty for the view slow, typ or fast")
    parser.add_argument("--timing", action="append", default=[], metavar="VIEW=FILE",
                        help="port_timing.tcl's table at the same view's corner, at the pins")
    parser.add_argument("--signoff-timing", action="append", default=[], metavar="VIEW=FILE",
                        help="port_timing.tcl's table with sign-off's own constraints")
    parser.add_argument("--sdc", required=True, help="the func mode's constraints, written flat")
    parser.add_argument("--report", help="the top's sign-off report.json, for its worst slack")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps of optimism allowed (default 2)")
    args = parser.parse_args()

    failures = []
    libs = dict(item.split("=", 1) for item in args.lib)
    timings = dict(item.split("=", 1) for item in args.timing)
    signoff_timings = dict(item.split("=", 1) for item in args.signoff_timing)
    sdc = read_flat_sdc(args.sdc)
    figures = {}
    if args.report:
        with open(args.report) as file:
            figures = json.load(file)["figures"]
    if set(libs) != set(timings) or set(libs) != set(signoff_timings) or not libs:
        raise SystemExit("give --lib, --timing and --signoff-timing for the same views")

    for view in ("slow", "typ", "fast"):
        if view not in libs:
            continue
        print(f"\n{view}: {libs[view]}")
        signoff_header, _ = read_port_timing(signoff_timings[view])
        _, rows = read_port_timing(timings[view])
        compare_corner(view, liberty_arcs(libs[view]), signoff_header, rows, sdc, args.tolerance, figures,
                       failures)

    check_lef(args.lef, args.def_file, args.partition_lef, failures)

    print()
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL ... and {len(failures) - 40} more")
    print(f"views: {'FAIL' if failures else 'PASS'} ({len(failures)} failures, tolerance {args.tolerance} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
