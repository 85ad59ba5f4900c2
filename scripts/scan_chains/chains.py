#!/usr/bin/env python3
"""Scan chain descriptions of one level, traced along the nets of its final DEF."""

import argparse
import hashlib
import os
import re
import sys

SCRIPT = "scripts/scan_chains/chains.py"

# ASAP7 cell families, by the master's name
BUFFER = re.compile(r"^(BUFx|HB\dx|CKBUFx)")
INVERTER = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH_LOW = re.compile(r"^DLL")
LATCH_HIGH = re.compile(r"^DHL")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
SPARE = re.compile(r"^spare_g\d+_\w+$")

# Repeaters on a scan or clock net are a few cells deep, so a longer walk has lost its way
MAX_DEPTH = 200


class TraceError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise TraceError(f"no LEF at {path}")
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    directions[macro] = {}
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = unescape(words[1])
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1].upper()
                elif macro and pin and words[0] == "USE" and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1:
                    if pin and unescape(words[1]) == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return directions


# DEF
class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise TraceError(f"no layout DEF at {path}")
        self.path = path
        self.design = None
        self.cells = {}
        self.ports = {}
        self.nets = {}
        self.pins = {}
        self.port_nets = {}
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        net = None
        connecting = False
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        with open(path) as layout:
            for line in layout:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN":
                        self.design = words[1]
                    elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue

                if section == "COMPONENTS":
                    if words[0] == "-" and len(words) > 2:
                        self.cells[words[1]] = words[2]

                elif section == "PINS":
                    statement += words
                    if ";" in words:
                        self.add_port(statement)
                        statement = []

                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1]
                        self.nets[net] = []
                        connecting = True
                        line = line.split(None, 2)[2] if len(words) > 2 else ""
                    if not connecting:
                        continue
                    for stop in ("+", ";"):
                        if stop in line:
                            line = line[:line.index(stop)]
                            connecting = False
                    for instance, pin in connection.findall(line):
                        pin = unescape(pin)
                        self.nets[net].append((instance, pin))
                        if instance == "PIN":
                            self.port_nets[pin] = net
                        else:
                            self.pins.setdefault(instance, {})[pin] = net
        if self.design is None:
            raise TraceError(f"{path} is not a DEF (no DESIGN line)")

    def add_port(self, words):
        name = unescape(words[1])
        direction = None
        for index, word in enumerate(words[:-1]):
            if word == "DIRECTION":
                direction = words[index + 1].upper()
        self.ports[name] = direction


class Tracer:
    def __init__(self, layout, directions, partitions, scan_in, scan_out):
        self.layout = layout
        self.directions = directions
        self.partitions = partitions
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.unknown = sorted({cell for cell in layout.cells.values() if cell not in directions})

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.layout.ports.get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, port)
        cell = self.layout.cells.get(instance)
        return self.directions.get(cell, {}).get(pin)

    def cell_pins(self, cell, direction):
        return [pin for pin, way in self.directions.get(cell, {}).items() if way == direction]

    def net_of(self, instance, pin):
        return self.layout.pins.get(instance, {}).get(pin)

    # One input and one output: a buffer or an inverter
    def repeater(self, instance):
        cell = self.layout.cells[instance]
        if BUFFER.match(cell):
            inverting = 0
        elif INVERTER.match(cell):
            inverting = 1
        else:
            return None
        inputs, outputs = self.cell_pins(cell, "INPUT"), self.cell_pins(cell, "OUTPUT")
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], inverting

    # Scan inputs that a net reaches through buffers and inverters
    def forward(self, net, inverted, depth=0, seen=None):
        seen = set() if seen is None else seen
        if net is None or net in seen or depth > MAX_DEPTH:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.layout.nets.get(net, []):
            if self.direction(instance, pin) != "INPUT":
                continue
            if instance == "PIN":
                if re.fullmatch(self.scan_out, pin):
                    found.append(("port", pin, inverted))
                continue
            cell = self.layout.cells.get(instance, "")
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif (LATCH_LOW.match(cell) or LATCH_HIGH.match(cell)) and pin == "D":
                found.append(("latch", instance, inverted))
            elif re.fullmatch(self.scan_in, pin):
                if cell not in self.partitions:
                    raise TraceError(f"{unescape(instance)} is a {cell}, whose chain description was not given "
                                     f"(--partition {cell}=CHAINS)")
                found.append(("partition", (instance, pin), inverted))
            else:
                stage = self.repeater(instance)
                if stage and pin == stage[0]:
                    found += self.forward(self.net_of(instance, stage[1]), inverted ^ stage[2], depth + 1, seen)
        return found

    # Clock root, branch and inversion of a clock pin, walking back through repeaters and clock gates
    def clock(self, instance, pin="CLK"):
        net = self.net_of(instance, pin)
        branch = None
        inverted = 0
        for _ in range(MAX_DEPTH):
            if net is None:
                return None
            drivers = [(name, port) for name, port in self.layout.nets.get(net, [])
                       if self.direction(name, port) == "OUTPUT"]
            if len(drivers) != 1:
                return None
            driver, driver_pin = drivers[0]
            if driver == "PIN":
                return driver_pin, branch or driver_pin, inverted
            cell = self.layout.cells[driver]
            stage = self.repeater(driver)
            if stage and driver_pin == stage[1]:
                inverted ^= stage[2]
                net = self.net_of(driver, stage[0])
            elif CLOCK_GATE.match(cell) and "CLK" in self.directions.get(cell, {}):
                branch = branch or unescape(driver)
                net = self.net_of(driver, "CLK")
            else:
                return None
        return None

    def output(self, instance):
        cell = self.layout.cells[instance]
        pins = self.directions.get(cell, {})
        if pins.get("QN") == "OUTPUT":
            return "QN", 1
        if pins.get("Q") == "OUTPUT":
            return "Q", 0
        raise TraceError(f"{unescape(instance)} ({cell}) has no Q or QN output")

    def trace(self, chain, port):
        elements = []
        visited = set()
        flops = 0
        net = self.layout.port_nets.get(port)
        inverted = 0
        after = f"scan input {port}"
        while True:
            found = self.forward(net, inverted)
            if not found:
                raise TraceError(f"chain {chain} cannot be traced: net {unescape(net or '?')} after {after} "
                                 "reaches no scan input (SI, lockup latch D, partition scan_in or scan_out port)")
            if len(found) > 1:
                names = ", ".join(unescape(str(item[1] if item[0] != "partition" else " ".join(item[1])))
                                  for item in found)
                raise TraceError(f"chain {chain} cannot be traced: net {unescape(net)} after {after} forks to {names}")
            kind, target, inverted = found[0]
            if kind == "port":
                return {"chain": chain, "scan_in": port, "scan_out": target, "flops": flops,
                        "inverted": inverted, "elements": elements}
            key = target if kind != "partition" else target[0]
            if key in visited:
                raise TraceError(f"chain {chain} cannot be traced: it runs into {unescape(key)} a second time")
            visited.add(key)

            if kind == "partition":
                instance, pin = target
                cell = self.layout.cells[instance]
                description = self.partitions[cell].get(pin)
                if description is None:
                    raise TraceError(f"chain {chain}: the description of {cell} has no chain from {pin}")
                clock = self.clock(instance, "clk")
                elements.append({"kind": "partition", "instance": unescape(instance), "cell": cell,
                                 "position": flops, "inverted": inverted, "clock": clock,
                                 "chain": description["chain"], "length": description["flops"],
                                 "latches": description["latches"], "clocks": description["clocks"],
                                 "spares": description["spares"]})
                flops += description["flops"]
                inverted ^= description["inverted"]
                net = self.net_of(instance, description["scan_out"])
                after = f"{unescape(instance)} {description['scan_out']}"
                continue

            cell = self.layout.cells[target]
            clock = self.clock(target)
            if clock is None:
                raise TraceError(f"chain {chain}: {kind} {unescape(target)} ({cell}) at position {flops} "
                                 "has no traced clock")
            element = {"kind": kind, "instance": unescape(target), "cell": cell, "position": flops,
                       "inverted": inverted, "clock": clock}
            elements.append(element)
            if kind == "flop":
                flops += 1
                pin, inverting = self.output(target)
                inverted ^= inverting
            else:
                pin = "Q"
            net = self.net_of(target, pin)
            after = f"{kind} {unescape(target)}"


def edge(element):
    root, _, inverted = element["clock"]
    cell = element["cell"]
    if element["kind"] == "latch":
        low = bool(LATCH_LOW.match(cell)) ^ bool(inverted)
        return f"open {root} low" if low else f"open {root} high"
    return f"{root} fall" if inverted else f"{root} rise"


def index_of(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else port


# Partition descriptions written by an earlier run
def read_partition(path):
    if not os.path.isfile(path):
        raise TraceError(f"no partition chain description at {path}")
    chains = {}
    with open(path) as description:
        rows = [line.rstrip("\n").split("\t") for line in description if not line.startswith("#")]
    header, rows = rows[0], rows[1:]
    for row in rows:
        entry = dict(zip(header, row))
        chains[entry["scan_in"]] = {"chain": int(entry["chain"]), "scan_out": entry["scan_out"],
                                    "flops": int(entry["flops"]), "latches": int(entry["lockup_latches"]),
                                    "inverted": int(entry["scan_out_inverted"]), "clocks": entry["clocks"],
                                    "spares": int(entry.get("spare_flops", 0))}
    return chains


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(path, header, columns, rows):
    with open(path, "w") as table:
        for line in header:
            table.write(f"# {line}\n")
        table.write("\t".join(columns) + "\n")
        for row in rows:
            table.write("\t".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs of every cell, macro and partition in the DEF")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=CHAINS",
                        help="chain description (the _chains.tsv) of a partition placed in this level")
    parser.add_argument("--out", required=True, metavar="PREFIX",
                        help="writes PREFIX_chains.tsv, PREFIX_order.tsv and PREFIX_unscanned.tsv, "
                        "and PREFIX_spares.tsv for a layout with spare flops")
    parser.add_argument("--scan-in", default=r"scan_in\[\d+\]", help="pattern of scan input ports and pins")
    parser.add_argument("--scan-out", default=r"scan_out\[\d+\]", help="pattern of scan output ports")
    parser.add_argument("--clocks", default="clk,ring_clk", help="clock roots allowed on a chain")
    args = parser.parse_args()

    try:
        directions = read_lefs(args.lef)
        partitions = {}
        for entry in args.partition:
            cell, _, path = entry.partition("=")
            partitions[cell] = read_partition(path)
        layout = Layout(args.layout)
        tracer = Tracer(layout, directions, partitions, args.scan_in, args.scan_out)
        if tracer.unknown:
            raise TraceError(f"no LEF gives the pins of {', '.join(tracer.unknown[:5])}")

        # Chains, one a scan input port
        starts = sorted((port for port, way in layout.ports.items()
                         if way == "INPUT" and re.fullmatch(args.scan_in, port)), key=index_of)
        if not starts:
            raise TraceError(f"{args.layout} has no input port like {args.scan_in}")
        chains = [tracer.trace(index_of(port), port) for port in starts]

        allowed = args.clocks.split(",")
        for chain in chains:
            for element in chain["elements"]:
                if element["kind"] == "flop" and element["clock"][0] not in allowed:
                    raise TraceError(f"chain {chain['chain']}: flop {element['instance']} is clocked by "
                                     f"{element['clock'][0]}, which is not a shift clock ({args.clocks})")
    except TraceError as error:
        print(f"scan-chains: FAIL: {error}")
        return 1

    # Sequential cells on no chain
    chained = {element["instance"] for chain in chains for element in chain["elements"]}
    unscanned = []
    for instance, cell in sorted(layout.cells.items(), key=lambda item: unescape(item[0])):
        if not (FLOP.match(cell) or LATCH_LOW.match(cell) or LATCH_HIGH.match(cell)):
            continue
        if unescape(instance) in chained:
            continue
        clock = tracer.clock(instance)
        element = {"kind": "latch" if not FLOP.match(cell) else "flop", "cell": cell, "clock": clock}
        unscanned.append((unescape(instance), cell, *(
            (clock[0], edge(element), clock[1]) if clock else ("none", "-", "-"))))

    # Tables
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    header = [f"Generated by {SCRIPT} from {args.layout} (design {layout.design}); do not edit by hand.",
              f"Layout SHA-256 {digest(args.layout)}."]
    header += [f"Partition {entry.split('=', 1)[0]} from {entry.split('=', 1)[1]}." for entry in args.partition]

    summary = []
    order = []
    for chain in chains:
        elements = chain["elements"]
        latches = sum(element["kind"] == "latch" for element in elements)
        inner = sum(element.get("latches", 0) for element in elements)
        parts = sum(element["kind"] == "partition" for element in elements)
        clocks = set()
        for element in elements:
            if element["kind"] == "partition":
                clocks.update(element["clocks"].split(","))
            elif element["kind"] == "flop":
                clocks.add(element["clock"][0])
        clocks = sorted(clocks)

        # Branch changes between neighbouring flops with no lockup latch between them
        unlatched = 0
        previous = None
        for element in elements:
            if element["kind"] == "flop":
                if previous and previous["kind"] == "flop" and previous["clock"][1] != element["clock"][1]:
                    unlatched += 1
            previous = element
        summary.append((chain["chain"], chain["scan_in"], chain["scan_out"], chain["flops"], latches, parts,
                        latches + inner, chain["inverted"], ",".join(clocks), unlatched))

        for element in elements:
            root, branch, _ = element["clock"] if element["clock"] else ("none", "-", 0)
            if element["kind"] == "partition":
                order.append((chain["chain"], element["position"], "partition", element["instance"],
                              element["cell"], element["clocks"], branch, "-", element["inverted"],
                              f"chain {element['chain']}, {element['length']} flops"))
            else:
                order.append((chain["chain"], element["position"], element["kind"], element["instance"],
                              element["cell"], root, branch, edge(element), element["inverted"], "-"))

    # Spare flops, the level's own and those that the partitions' descriptions count. A layout without
    # spares keeps the tables of earlier releases, column for column.
    spares = []
    spare_counts = []
    for chain in chains:
        own = [element for element in chain["elements"]
               if element["kind"] == "flop" and SPARE.match(element["instance"])]
        spares += [(chain["chain"], element["position"], element["instance"], element["cell"], *element["clock"][:2])
                   for element in own]
        spare_counts.append((len(own), sum(element.get("spares", 0) for element in chain["elements"])))
    stray_spares = [row[0] for row in unscanned if SPARE.match(row[0]) and FLOP.match(row[1])]
    columns = ("chain", "scan_in", "scan_out", "flops", "lockup_latches", "partitions", "all_lockup_latches",
               "scan_out_inverted", "clocks", "unlatched_crossings")
    with_spares = bool(spares or stray_spares or any(inner for _, inner in spare_counts))
    if with_spares:
        columns += ("spare_flops",)
        summary = [(*row, own + inner) for row, (own, inner) in zip(summary, spare_counts)]

    write(f"{args.out}_chains.tsv", header, columns, summary)
    write(f"{args.out}_order.tsv", header,
          ("chain", "position", "kind", "instance", "cell", "clock", "branch", "timing", "inverted", "partition"),
          order)
    write(f"{args.out}_unscanned.tsv", header, ("instance", "cell", "clock", "timing", "branch"), unscanned)
    if with_spares:
        write(f"{args.out}_spares.tsv", header, ("chain", "position", "instance", "cell", "clock", "branch"), spares)

    # Report
    lengths = [chain["flops"] for chain in chains]
    print(f"scan-chains: {layout.design}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, {sum(row[4] for row in summary)} lockup latches of the level, "
          f"{len(unscanned)} sequential cells on no chain")
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else 0.0
    print(f"scan-chains: {layout.design}: longest {spread:.2f}% above shortest")
    crossings = sum(row[9] for row in summary)
    if crossings:
        print(f"scan-chains: {layout.design}: WARNING {crossings} branch changes between flops with no lockup latch")
    if with_spares:
        own = sum(count for count, _ in spare_counts)
        inner = sum(count for _, count in spare_counts)
        counts = [own_count + inner_count for own_count, inner_count in spare_counts]
        print(f"scan-chains: {layout.design}: {own + inner} spare flops on the chains, {min(counts)} to {max(counts)} "
              f"a chain" + (f", {own} of the level and {inner} in its partitions" if inner else ""))
        if stray_spares:
            print(f"scan-chains: {layout.design}: WARNING {len(stray_spares)} spare flops on no chain "
                  f"({', '.join(stray_spares[:3])})")
        print(f"scan-chains: wrote {args.out}_chains.tsv, {args.out}_order.tsv, {args.out}_unscanned.tsv, "
              f"{args.out}_spares.tsv")
    else:
        print(f"scan-chains: wrote {args.out}_chains.tsv, {args.out}_order.tsv, {args.out}_unscanned.tsv")
    return 0


if __name__ == "__main__":
    sys.exit(main())
