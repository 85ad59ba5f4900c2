#!/usr/bin/env python3
"""M6 tracks, global route demand and detailed route use per gcell, over the macros and over the cell regions."""

import argparse
import bisect
import hashlib
import math
import os
import re
import shlex
import subprocess
import sys

LAYER = "M6"
THRESHOLDS = (0.75, 0.90)
PAIR_GAP_MIN = 5.0
MACRO_MASTERS = ("fakeram_256x128", "fakeregfile_128x64")
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"[()]|;|[^\s();]+")


class InputError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def readable(path, what, may_be_empty=False):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise InputError(f"{what} {path} is missing or unreadable")
    if os.path.getsize(path) == 0 and not may_be_empty:
        raise InputError(f"{what} {path} is empty")


# Layout facts from the database

def run_dump(tool, odb, prefix):
    # Old dump files are removed first, so that a run that writes nothing cannot pass on stale figures.
    for suffix in (".db.txt", ".guide"):
        if os.path.exists(prefix + suffix):
            os.remove(prefix + suffix)
    env = dict(os.environ, DB=odb, OUT=prefix)
    command = shlex.split(tool) + ["scripts/layer_use.tcl"]
    with open(prefix + ".dump.log", "w") as log:
        status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise InputError(f"database dump of {odb} ended with status {status} ({prefix}.dump.log)")
    for suffix in (".db.txt", ".guide"):
        readable(prefix + suffix, "database dump")


def read_facts(path):
    facts = {"vias": {}, "macros": [], "supply_spacing": {}}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "dbu":
                facts["dbu"] = int(words[1])
            elif key in ("die", "core"):
                facts[key] = tuple(int(word) for word in words[1:5])
            elif key in ("gcell_x", "gcell_y"):
                facts[key] = [int(word) for word in words[1:]]
            elif key == "m6_tracks":
                facts["tracks"] = tuple(int(word) for word in words[1:4])
            elif key == "m6_rules":
                facts["direction"] = words[1]
                facts["width"] = int(words[2])
                facts["pitch"] = int(words[3])
            elif key == "m6_supply_spacing":
                facts["supply_spacing"][int(words[1])] = int(words[2])
            elif key == "via":
                facts["vias"][words[1]] = (words[2], words[3])
            elif key == "macro":
                facts["macros"].append((words[1], words[2], tuple(int(word) for word in words[3:7])))
    for key in ("dbu", "die", "core", "gcell_x", "gcell_y", "tracks", "direction"):
        if key not in facts:
            raise InputError(f"{path} gives no {key}")
    if facts["direction"] != "HORIZONTAL":
        raise InputError(f"{LAYER} is {facts['direction']}; the figures assume horizontal wires")
    return facts


# DEF

class Sink:
    def __init__(self):
        self.wires = []
        self.vertical = 0
        self.vias = []
        self.ndr_length = 0
        self.nets = 0

    def wire(self, layer, width, start, end, ndr):
        if layer != LAYER or start == end:
            return
        if start[1] != end[1]:
            self.vertical += abs(end[1] - start[1])
            return
        low, high = sorted((start[0], end[0]))
        self.wires.append((start[1], low, high))
        if ndr:
            self.ndr_length += high - low

    def via(self, layers, point):
        if LAYER in layers:
            self.vias.append(point)


class SupplySink:
    def __init__(self):
        self.shapes = []
        self.nets = 0

    def wire(self, layer, width, start, end, ndr):
        if layer != LAYER or start == end or not width:
            return
        half = width // 2
        low_x, high_x = sorted((start[0], end[0]))
        low_y, high_y = sorted((start[1], end[1]))
        if start[1] == end[1]:
            self.shapes.append((low_x, low_y - half, high_x, high_y + half, width))
        else:
            self.shapes.append((low_x - half, low_y, high_x + half, high_y, width))

    def rect(self, layer, box):
        if layer == LAYER:
            self.shapes.append(box + (min(box[2] - box[0], box[3] - box[1]),))

    def via(self, layers, point):
        pass


def read_point(tokens, i, last, name):
    if tokens[i] != "(":
        raise InputError(f"net {name}: expected a point, found {tokens[i]}")
    close = tokens.index(")", i)
    values = tokens[i + 1:close]
    if len(values) not in (2, 3):
        raise InputError(f"net {name}: bad point {' '.join(values)}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


def walk_net(tokens, vias, special, sink):
    name = tokens[1]
    ndr = "NONDEFAULTRULE" in tokens
    i, count = 2, len(tokens)
    routing = False
    layer = width = last = None

    def start_path(j):
        nonlocal layer, width, last
        layer = tokens[j]
        j += 1
        width = None
        if special:
            width = int(tokens[j])
            j += 1
        while j < count and tokens[j] in ("TAPER", "TAPERRULE", "STYLE"):
            j += 1 if tokens[j] == "TAPER" else 2
        last = None
        return j

    while i < count:
        token = tokens[i]
        if token == "+":
            key = tokens[i + 1]
            if key in ROUTE_KEYWORDS:
                routing = True
                i = start_path(i + 2)
            elif routing and key in ("SHAPE", "STYLE", "MASK"):
                i += 3
            elif special and key == "RECT":
                shape_layer = tokens[i + 2]
                first, i = read_point(tokens, i + 3, (0, 0), name)
                second, i = read_point(tokens, i, (0, 0), name)
                sink.rect(shape_layer, (min(first[0], second[0]), min(first[1], second[1]),
                                        max(first[0], second[0]), max(first[1], second[1])))
                routing = False
            elif special and key == "POLYGON" and tokens[i + 2] == LAYER:
                raise InputError(f"net {name}: polygons on {LAYER} are not read")
            else:
                routing = False
                i += 2
            continue
        if not routing:
            i += 1
            continue
        if token == ";":
            break
        if token == "NEW":
            i = start_path(i + 1)
        elif token == "(":
            point, i = read_point(tokens, i, last, name)
            if last is not None:
                sink.wire(layer, width, last, point, ndr)
            last = point
        elif token == "RECT":
            i = tokens.index(")", i) + 1
        elif token == "VIRTUAL":
            last, i = read_point(tokens, i + 1, last, name)
        elif token == "MASK":
            i += 2
        elif token in vias:
            if last is None:
                raise InputError(f"net {name}: via {token} without a point")
            sink.via(vias[token], last)
            bottom, top = vias[token]
            layer = top if layer == bottom else bottom
            i += 1
            if i < count and tokens[i] in ORIENTS:
                i += 1
            if i < count and tokens[i] == "DO":
                i += 6
        else:
            raise InputError(f"net {name}: unexpected word {token} in its wiring")
    sink.nets += 1


def read_def(path, vias):
    design = {"components": [], "component_count": 0, "tracks": None, "gcell": {}, "nets": Sink(),
              "supply": SupplySink()}
    declared = {}
    section = None
    statement = []
    ended = set()
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if section is None:
                head = words[0]
                if head == "UNITS":
                    design["units"] = int(words[3])
                elif head == "DIEAREA":
                    design["die"] = tuple(int(words[k]) for k in (2, 3, 6, 7))
                elif head == "TRACKS" and words[-2] == LAYER and words[1] == "Y":
                    design["tracks"] = (int(words[2]), int(words[4]), int(words[6]))
                elif head == "GCELLGRID":
                    design["gcell"].setdefault(words[1], []).append((int(words[2]), int(words[4]), int(words[6])))
                elif head in ("COMPONENTS", "SPECIALNETS", "NETS"):
                    section = head
                    declared[head] = int(words[1])
                    statement = []
                elif head == "END" and words[1:2] == ["DESIGN"]:
                    ended.add("DESIGN")
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    raise InputError(f"{path}: {section} ends inside a statement")
                ended.add(section)
                section = None
                continue
            statement.extend(TOKEN.findall(line))
            if statement and statement[-1] == ";":
                finish_statement(section, statement, design, vias, path)
                statement = []
    if section is not None:
        raise InputError(f"{path}: {section} is not closed (file cut off?)")
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "DESIGN"):
        if name not in ended:
            raise InputError(f"{path}: no {name} section or no END {name}")
    for key in ("units", "die", "tracks"):
        if design.get(key) is None:
            raise InputError(f"{path}: no {key} found")
    counts = {"COMPONENTS": design["component_count"], "SPECIALNETS": design["supply"].nets,
              "NETS": design["nets"].nets}
    for name, count in counts.items():
        if count != declared[name]:
            raise InputError(f"{path}: {name} declares {declared[name]} entries and holds {count}")
    return design


def finish_statement(section, tokens, design, vias, path):
    if tokens[0] != "-":
        raise InputError(f"{path}: {section} statement does not begin with '-': {' '.join(tokens[:6])}")
    if section == "COMPONENTS":
        design["component_count"] += 1
        for i, token in enumerate(tokens):
            if token in ("FIXED", "PLACED", "COVER") and tokens[i - 1] == "+":
                design["components"].append((tokens[1], tokens[2], int(tokens[i + 2]), int(tokens[i + 3]),
                                             tokens[i + 5]))
                break
    elif section == "SPECIALNETS":
        walk_net(tokens, vias, True, design["supply"])
    else:
        walk_net(tokens, vias, False, design["nets"])


def macro_size(master):
    path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef", master + ".lef")
    readable(path, "macro LEF")
    with open(path) as file:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", file.read(), re.M)
    if not match:
        raise InputError(f"{path} gives no SIZE")
    return float(match.group(1)), float(match.group(2))


def check_macros(design, facts):
    dbu = facts["dbu"]
    found = {}
    for name, master, x, y, orient in design["components"]:
        if master not in MACRO_MASTERS:
            continue
        width, height = macro_size(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        found[name] = (master, (x, y, x + round(width * dbu), y + round(height * dbu)))
    stored = {name: (master, box) for name, master, box in facts["macros"]}
    if not found:
        raise InputError("the DEF places no macros")
    if found != stored:
        raise InputError("the macros of the DEF and of the database differ")
    return [(name, master, box) for name, (master, box) in sorted(found.items())]


# Guides

def read_guides(path, grid):
    demand = [0] * grid.size
    nets = 0
    with open(path) as file:
        lines = (line.split() for line in file)
        for words in lines:
            if not words:
                continue
            if len(words) != 1:
                raise InputError(f"{path}: expected a net name, found {' '.join(words)}")
            opening = next(lines, None)
            if opening != ["("]:
                raise InputError(f"{path}: net {words[0]} has no '('")
            cells = set()
            for box in lines:
                if box == [")"]:
                    break
                if len(box) != 5:
                    raise InputError(f"{path}: net {words[0]}: bad guide {' '.join(box)}")
                if box[4] != LAYER:
                    continue
                x0, y0, x1, y1 = (int(word) for word in box[:4])
                columns = range(grid.column(x0), grid.column(x1 - 1) + 1)
                rows = range(grid.row(y0), grid.row(y1 - 1) + 1)
                if len(columns) * len(rows) < 2:
                    continue
                cells.update(grid.index(row, column) for row in rows for column in columns)
            else:
                raise InputError(f"{path}: net {words[0]} has no ')' (file cut off?)")
            for cell in cells:
                demand[cell] += 1
            nets += 1
    if nets == 0:
        raise InputError(f"{path} holds no guides")
    return demand, nets


# Gcells

class Grid:
    def __init__(self, facts):
        self.x = facts["gcell_x"] + [facts["die"][2]]
        self.y = facts["gcell_y"] + [facts["die"][3]]
        self.columns = len(self.x) - 1
        self.rows = len(self.y) - 1
        self.size = self.columns * self.rows

    def column(self, x):
        return min(max(bisect.bisect_right(self.x, x) - 1, 0), self.columns - 1)

    def row(self, y):
        return min(max(bisect.bisect_right(self.y, y) - 1, 0), self.rows - 1)

    def index(self, row, column):
        return row * self.columns + column

    def box(self, cell):
        row, column = divmod(cell, self.columns)
        return self.x[column], self.y[row], self.x[column + 1], self.y[row + 1]


def region_of(centre, core, macros, dbu):
    x, y = centre
    if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
        return None, None
    for name, master, box in macros:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return "macro", "over " + master
    beside = [box for _, _, box in macros if box[1] <= y < box[3]]
    west = [box[2] for box in beside if box[2] <= x]
    east = [box[0] for box in beside if box[0] > x]
    if west and east:
        gap = (min(east) - max(west)) / dbu
        return "cell", "pair gaps" if gap >= PAIR_GAP_MIN else "back gaps"
    if west:
        return "cell", "east region"
    if east:
        return "cell", "west edge"
    below = any(box[3] <= y for _, _, box in macros)
    above = any(box[1] > y for _, _, box in macros)
    return "cell", "middle band" if below and above else "outer rows"


def percentile(values, share):
    if not values:
        return float("nan")
    ordered = sorted(values)
    return ordered[max(math.ceil(share * len(ordered)) - 1, 0)]


# Route checks

def route_checks(drc, log):
    with open(drc) as file:
        markers = len(re.findall(r"^\s*violation type", file.read(), re.M))
    with open(log) as file:
        counts = [int(value) for value in re.findall(r"Number of violations = (\d+)", file.read())]
    if not counts:
        raise InputError(f"{log} has no 'Number of violations' line")
    with open(log) as file:
        match = re.search(rf"^{LAYER}\s+Horizontal\s+(\d+)\s+(\d+)", file.read(), re.M)
    resources = (int(match.group(1)), int(match.group(2))) if match else None
    return markers, counts, resources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="build folder of the level, such as dpu_compact")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--odb")
    parser.add_argument("--drc")
    parser.add_argument("--route-log")
    parser.add_argument("--tool", default=os.environ.get("LAYOUT_TOOL"),
                        help="layout tool command that runs scripts/layer_use.tcl (default $LAYOUT_TOOL)")
    parser.add_argument("--out-dir", default="build/layer_use")
    parser.add_argument("--name", help="name of the figures file (default the level)")
    args = parser.parse_args()

    level_dir = os.path.join("build", args.level)
    def_file = args.def_file or os.path.join(level_dir, "6_final.def")
    odb = args.odb or os.path.join(level_dir, "6_final.odb")
    drc = args.drc or os.path.join(level_dir, "reports/6_final.drc.rpt")
    route_log = args.route_log or os.path.join(level_dir, "route.log")
    name = args.name or args.level
    out = os.path.join(args.out_dir, name + ".txt")

    try:
        for path, what in ((def_file, "DEF"), (odb, "database"), (route_log, "route log")):
            readable(path, what)
        # The router's checker writes an empty report when it finds nothing
        readable(drc, "DRC report", may_be_empty=True)
        if not args.tool:
            raise InputError("no layout tool command (--tool or LAYOUT_TOOL)")
        os.makedirs(args.out_dir, exist_ok=True)
        prefix = os.path.join(args.out_dir, name)
        run_dump(args.tool, odb, prefix)
        facts = read_facts(prefix + ".db.txt")
        design = read_def(def_file, facts["vias"])
        lines = measure(args.level, facts, design, prefix, def_file, odb, drc, route_log)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"layer_use: {error}", file=sys.stderr)
        return 1
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"wrote {out}")
    return 0


def measure(level, facts, design, prefix, def_file, odb, drc, route_log):
    dbu = facts["dbu"]
    if design["units"] != dbu or design["die"] != facts["die"]:
        raise InputError("the DEF's units or die differ from the database's")
    start, count, step = design["tracks"]
    if (count, start, start + (count - 1) * step) != facts["tracks"] or step != facts["pitch"]:
        raise InputError(f"the DEF's {LAYER} tracks differ from the database's")
    for axis, key in (("X", "gcell_x"), ("Y", "gcell_y")):
        lines = design["gcell"].get(axis, [])
        grid_lines = sorted({origin + k * pitch for origin, number, pitch in lines for k in range(number)})
        if grid_lines != facts[key]:
            raise InputError(f"the DEF's gcell grid in {axis} differs from the database's")
    macros = check_macros(design, facts)
    grid = Grid(facts)
    supply = design["supply"].shapes
    if not supply:
        raise InputError(f"the DEF has no supply shapes on {LAYER}")
    for shape in supply:
        if shape[4] not in facts["supply_spacing"]:
            raise InputError(f"no spacing known for a {shape[4]} wide supply shape")

    # Tracks per gcell
    tracks = [start + k * step for k in range(count)]
    raw = [0] * grid.size
    free = [0] * grid.size
    half_wire = facts["width"] // 2
    for row in range(grid.rows):
        low = bisect.bisect_left(tracks, grid.y[row])
        high = bisect.bisect_left(tracks, grid.y[row + 1])
        row_tracks = tracks[low:high]
        for column in range(grid.columns):
            x0, x1 = grid.x[column], grid.x[column + 1]
            taken = 0
            for y in row_tracks:
                for sx0, sy0, sx1, sy1, width in supply:
                    clear = facts["supply_spacing"][width] + half_wire
                    if sx0 < x1 and sx1 > x0 and sy0 - clear < y < sy1 + clear:
                        taken += 1
                        break
            cell = grid.index(row, column)
            raw[cell] = len(row_tracks)
            free[cell] = len(row_tracks) - taken

    # Detailed route use
    use = [0.0] * grid.size
    wires = design["nets"].wires
    for y, low, high in wires:
        row = grid.row(y)
        for column in range(grid.column(low), grid.column(high - 1) + 1):
            x0, x1 = grid.x[column], grid.x[column + 1]
            overlap = min(high, x1) - max(low, x0)
            if overlap > 0:
                use[grid.index(row, column)] += overlap / (x1 - x0)
    landings = [0] * grid.size
    for x, y in design["nets"].vias:
        landings[grid.index(grid.row(y), grid.column(x))] += 1

    demand, guided_nets = read_guides(prefix + ".guide", grid)
    markers, violations, resources = route_checks(drc, route_log)

    # Classes and regions
    members = {}
    for cell in range(grid.size):
        x0, y0, x1, y1 = grid.box(cell)
        kind, region = region_of(((x0 + x1) / 2, (y0 + y1) / 2), facts["core"], macros, dbu)
        if kind is None:
            continue
        members.setdefault((kind, "all"), []).append(cell)
        members.setdefault((kind, region), []).append(cell)
    order = sorted(members, key=lambda key: (key[0] != "cell", key[1] != "all", key[1]))

    def um(value):
        return value / dbu

    lines = [f"{LAYER} tracks, global route demand and detailed route use per gcell: {level}", ""]
    lines += ["Inputs", ""]
    for path in (def_file, odb, drc, route_log):
        lines.append(f"  {path}  sha256 {sha256(path)}")
    lines.append(f"  guides from the database: {prefix}.guide, {guided_nets} nets")
    gcell = facts["gcell_x"][1] - facts["gcell_x"][0]
    strap_widths = sorted({shape[4] for shape in supply})
    lines += [
        "",
        f"Grid: {grid.columns} x {grid.rows} gcells of {um(gcell):.3f} um, the last column and row taking the rest "
        "of the die.",
        f"{LAYER}: horizontal, pitch {um(step):.3f} um, {count} tracks, signal wire {um(facts['width']):.3f} um.",
        f"Supply shapes on {LAYER}: {len(supply)}, width " + ", ".join(f"{um(w):.3f}" for w in strap_widths)
        + " um. A track is taken where a signal wire on it would come closer to a shape than the spacing rule "
        + "(" + ", ".join(f"{um(facts['supply_spacing'][w]):.3f} um" for w in strap_widths) + ").",
    ]
    left_total = sum(min(free[grid.index(r, c)], free[grid.index(r, c + 1)])
                     for r in range(grid.rows) for c in range(grid.columns - 1))
    if resources:
        lines.append(f"Tracks left after the supply shapes, summed over the gcell edges: {left_total}. "
                     f"The global route's log gives {resources[0]} original and {resources[1]} derated resources.")
    lines.append(f"Detailed {LAYER} signal wire: {um(sum(h - l for _, l, h in wires)):.0f} um horizontal "
                 f"({um(design['nets'].ndr_length):.0f} um on non-default-rule nets) and "
                 f"{um(design['nets'].vertical):.0f} um vertical, which is not counted below. "
                 f"Via landings: {len(design['nets'].vias)}.")
    lines.append("Percentiles are taken by nearest rank over the gcells whose centre lies in the core. A gcell is "
                 "over a macro when its centre lies inside the macro.")

    lines += ["", "Route checks", ""]
    lines.append(f"  DRC report {drc}: {markers} markers")
    lines.append(f"  {route_log}, Number of violations by iteration: {' '.join(map(str, violations))} "
                 f"(last {violations[-1]})")
    clean = markers == 0 and violations[-1] == 0
    lines.append(f"  clean: {'yes' if clean else 'no'}")

    lines += ["", "Tracks per gcell (raw / left after supply shapes)", ""]
    lines.append(f"  {'class':5} {'region':26} {'gcells':>6}  {'raw min':>7} {'median':>6} {'max':>4}"
                 f"  {'left min':>8} {'median':>6} {'max':>4}  {'strap rows':>10}")
    for key in order:
        cells = members[key]
        raws = [raw[c] for c in cells]
        lefts = [free[c] for c in cells]
        strap = sum(1 for c in cells if free[c] < raw[c])
        lines.append(f"  {key[0]:5} {key[1]:26} {len(cells):6}  {min(raws):7} {percentile(raws, 0.5):6} "
                     f"{max(raws):4}  {min(lefts):8} {percentile(lefts, 0.5):6} {max(lefts):4}  {strap:10}")

    def distribution(title, values_of, counted=lambda cell: True):
        block = ["", title, "", f"  {'class':5} {'region':26} {'gcells':>6}  {'median':>6} {'p90':>6} "
                 f"{'p99':>6} {'max':>6}"]
        for key in order:
            values = [values_of(c) for c in members[key] if counted(c)]
            block.append(f"  {key[0]:5} {key[1]:26} {len(values):6}  " + " ".join(
                f"{percentile(values, share):6.1%}" for share in (0.5, 0.9, 0.99)) + f" {max(values):6.1%}")
        return block

    lines += distribution("Global route demand, share of raw tracks (nets per gcell with an M6 guide of two "
                          "gcells or more)", lambda c: demand[c] / raw[c])
    lines += distribution("Detailed route use, share of raw tracks (M6 wire length in the gcell / gcell width)",
                          lambda c: use[c] / raw[c])
    lines += distribution("Detailed route use, share of tracks left after supply shapes (gcells with tracks left)",
                          lambda c: use[c] / free[c], lambda c: free[c] > 0)

    def over(cells, values, share):
        return sum(1 for c in cells if (free[c] == 0 and values[c] > 0) or (free[c] and values[c] > share * free[c]))

    lines += ["", "Gcells above a share of the tracks left after supply shapes (all / rows clear of straps)", ""]
    lines.append(f"  {'class':5} {'region':26} {'gcells':>6}  {'use>75%':>13} {'use>90%':>13}"
                 f"  {'demand>75%':>13} {'demand>90%':>13}")
    for key in order:
        cells = members[key]
        clear = [c for c in cells if free[c] == raw[c]]
        fields = []
        for values in (use, demand):
            for share in THRESHOLDS:
                fields.append(f"{over(cells, values, share):6}/{over(clear, values, share):<6}")
        lines.append(f"  {key[0]:5} {key[1]:26} {len(cells):6}  " + " ".join(fields[:2]) + "  " + " ".join(fields[2:]))

    lines += ["", "Via landings on M6 per gcell", "", f"  {'class':5} {'region':26} {'gcells':>6}  {'median':>6} "
              f"{'p90':>6} {'p99':>6} {'max':>6} {'total':>8}"]
    for key in order:
        values = [landings[c] for c in members[key]]
        lines.append(f"  {key[0]:5} {key[1]:26} {len(values):6}  " + " ".join(
            f"{percentile(values, share):6}" for share in (0.5, 0.9, 0.99)) + f" {max(values):6} {sum(values):8}")

    # Reading
    cells = members[("cell", "all")]
    peak = max(use[c] / free[c] for c in cells if free[c])
    above = over(cells, use, THRESHOLDS[0])
    above_clear = over([c for c in cells if free[c] == raw[c]], use, THRESHOLDS[0])
    demand_above = over(cells, demand, THRESHOLDS[0])
    lines += ["", "Reading", ""]
    if above and clean:
        lines.append(f"  The detailed route, clean, fills {LAYER} above 75% of the tracks left in {above} cell-region "
                     f"gcells ({above_clear} in rows clear of straps), up to {peak:.0%}: the layer-wide 0.10 is borne "
                     "out there.")
    elif above:
        lines.append(f"  The detailed route fills {LAYER} above 75% of the tracks left in {above} cell-region gcells, "
                     "but the route is not clean, so it does not bear out 0.10.")
    else:
        lines.append(f"  The detailed route never fills {LAYER} above 75% of the tracks left in the cell regions "
                     f"(at most {peak:.0%}): an adjustment of 0.25 there would cost nothing, and 0.10 overstates "
                     "the capacity.")
    lines.append(f"  The global route's demand is above 75% of the tracks left in {demand_above} cell-region gcells; "
                 "these would overflow at 0.25.")
    regions = [key for key in order if key[0] == "cell" and key[1] != "all"]
    lines.append("  Cell-region gcells with use above 75% of the tracks left, by region: " + ", ".join(
        f"{region} {over(members[(kind, region)], use, THRESHOLDS[0])} of {len(members[(kind, region)])}"
        for kind, region in regions) + ".")

    with open(prefix + ".gcells.tsv", "w") as file:
        file.write("# row\tcolumn\tclass\tregion\traw\tleft\tdemand\tuse\tlandings\n")
        for (kind, region), group in members.items():
            if region == "all":
                continue
            for c in group:
                row, column = divmod(c, grid.columns)
                file.write(f"{row}\t{column}\t{kind}\t{region}\t{raw[c]}\t{free[c]}\t{demand[c]}\t{use[c]:.3f}\t"
                           f"{landings[c]}\n")
    return lines


if __name__ == "__main__":
    sys.exit(main())
