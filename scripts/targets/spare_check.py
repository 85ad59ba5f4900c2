#!/usr/bin/env python3
"""Spare cells of one level: their groups, and how far every cell and every flop lies from the nearest spare."""

import argparse
import re
import sys
from collections import Counter

from targets import PARTITION, PHYSICAL_ONLY, Unreadable, Verdict, read_text

# Kinds by master, in the order of a group's list
KINDS = {"inv": r"INVx", "buf": r"BUFx", "nand2": r"NAND2x", "nor2": r"NOR2x", "aoi22": r"AOI22x",
         "oai22": r"OAI22x", "xor2": r"XOR2x", "ao22": r"AO22x", "flop": r"SDFHx", "tie": r"TIE(LO|HI)"}
KIND = {name: re.compile("^" + pattern) for name, pattern in KINDS.items()}
GATES = [kind for kind in KINDS if kind not in ("flop", "tie")]

# Planned master of each role, all at the regular threshold
PLAN = {"inv0": "INVx1", "inv1": "INVx1", "buf0": "BUFx2", "nand0": "NAND2x1", "nand1": "NAND2x1", "nor0": "NOR2x1",
        "nor1": "NOR2x1", "aoi0": "AOI22x1", "oai0": "OAI22x1", "xor0": "XOR2x1", "ao0": "AO22x1", "flop0": "SDFHx1",
        "flop1": "SDFHx1", "tie0": "TIELOx1", "tie1": "TIELOx1"}
REGULAR = "_ASAP7_75t_R"
FREE_CLOCK = "clk"
SPARE_NAME = re.compile(r"^spare_g(\d\d)_(\w+)$")

FLOP = re.compile(r"^(SDFH|DFFH|DFFASRHQN)")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
TIE_LOW = re.compile(r"^TIELO")
SWAPPED = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}


def plain(name):
    return name.replace("\\", "")


def counted(number, noun):
    if number == 1:
        return f"1 {noun}"
    return f"{number} {noun}{'es' if noun.endswith('ch') else 's'}"


def kind_of(master):
    return next((kind for kind, pattern in KIND.items() if pattern.match(master)), None)


ROLES = {role: kind_of(master) for role, master in PLAN.items()}


def read_lefs(paths):
    """{master: (class, width, height, {pin: direction})}; supply pins are left out."""
    masters = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1(?=\s)", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
                if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body):
                    pins[plain(pin)] = direction[1] if direction else None
            masters[name] = (kind[1] if kind else "", float(size[1]) if size else 0.0,
                             float(size[2]) if size else 0.0, pins)
    return masters


class Layout:
    """Placed cells, ports and nets of a DEF."""

    def __init__(self, path, masters):
        text = read_text(path, "layout")
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        if not units:
            raise Unreadable(f"{path} has no UNITS line")
        scale = float(units[1])

        self.cells = {}
        unplaced, unknown = [], set()
        for statement in self.section(text, "COMPONENTS", path):
            head = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if not head:
                continue
            name, master = head[1], head[2]
            if master not in masters:
                unknown.add(master)
                continue
            spot = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if not spot:
                unplaced.append(plain(name))
                continue
            width, height = masters[master][1:3]
            if SWAPPED.get(spot[3], False):
                width, height = height, width
            self.cells[name] = (master, int(spot[1]) / scale + width / 2, int(spot[2]) / scale + height / 2)
        if unknown:
            raise Unreadable(f"no LEF for {counted(len(unknown), 'master')} of {path}: "
                             f"{', '.join(sorted(unknown)[:5])}")
        if unplaced:
            raise Unreadable(f"{counted(len(unplaced), 'component')} of {path} not placed, first {unplaced[0]}")

        self.ports = {}
        for statement in self.section(text, "PINS", path, required=False):
            head = re.match(r"\s*-\s+(\S+)", statement)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            if head:
                self.ports[plain(head[1])] = direction[1] if direction else "INPUT"

        # Connections come before the first + of a net; the routing after it holds no pin
        self.nets, self.pins = {}, {}
        for statement in self.section(text, "NETS", path):
            head = re.match(r"\s*-\s+(\S+)(.*?)(?:\s\+\s|$)", statement, re.S)
            if not head:
                continue
            net = head[1]
            connections = [(instance, plain(pin))
                           for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2])]
            self.nets[net] = connections
            for instance, pin in connections:
                if instance != "PIN":
                    self.pins.setdefault(instance, {})[pin] = net

        self.masters = masters
        self.drivers = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                if self.direction(instance, pin) == "OUTPUT":
                    self.drivers.setdefault(net, (instance, pin))

    @staticmethod
    def section(text, name, path, required=True):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
        if not found:
            if required:
                raise Unreadable(f"{path} has no {name} section")
            return []
        return found[1].split(";")

    def direction(self, instance, pin):
        """Direction of a pin as seen from its net, so an input port drives."""
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.ports.get(pin), "INOUT")
        return self.masters[self.cells[instance][0]][3].get(pin) if instance in self.cells else None

    def inputs(self, instance):
        pins = self.masters[self.cells[instance][0]][3]
        return [pin for pin, direction in pins.items() if direction == "INPUT"]

    def outputs(self, instance):
        pins = self.masters[self.cells[instance][0]][3]
        return [pin for pin, direction in pins.items() if direction == "OUTPUT"]


def branch(layout, instance, others, cache):
    """(branch, None) of a flop's clock, or (None, reason) where the trace stops."""
    net = layout.pins.get(instance, {}).get("CLK")
    seen = []
    while True:
        if net is None:
            return None, f"{plain(instance)} has an unconnected clock"
        if net in cache:
            result = cache[net]
            break
        seen.append(net)
        driver = layout.drivers.get(net)
        if driver is None:
            result = (None, f"net {plain(net)} at the clock of {plain(instance)} has no driver")
            break
        source, _ = driver
        if source == "PIN":
            result = (plain(driver[1]), None)
            break
        master = layout.cells[source][0]
        if CLOCK_GATE.match(master):
            result = (plain(source), None)
            break
        if REPEATER.match(master) and len(layout.inputs(source)) == 1:
            net = layout.pins.get(source, {}).get(layout.inputs(source)[0])
            if net in seen:
                result = (None, f"the clock of {plain(instance)} loops through {plain(source)}")
                break
            continue
        result = (plain(source), None) if others else \
            (None, f"the clock of {plain(instance)} ends at {plain(source)} ({master}), not at a clock gate or port")
        break
    for traced in seen:
        cache[traced] = result
    return result


def groups(layout, spares, verdict, level):
    """Checks each group's cells and connections, and prints the counts by kind."""
    faults, members = [], {}
    for instance in spares:
        master = layout.cells[instance][0]
        name = SPARE_NAME.match(instance)
        if not name or name[2] not in ROLES:
            faults.append(f"{instance} ({master}) belongs to no group")
            continue
        members.setdefault(name[1], {})[name[2]] = instance

    def tied(instance, pin, number, pattern):
        source = layout.drivers.get(layout.pins.get(instance, {}).get(pin), ("", ""))[0]
        return source.startswith(f"spare_g{number}_") and bool(pattern.match(layout.cells[source][0]))

    resized = []
    for number, roles in sorted(members.items()):
        kinds = Counter(kind_of(layout.cells[instance][0]) for instance in roles.values())
        if kinds != Counter(ROLES.values()):
            missing = sorted(set(ROLES) - set(roles))
            swapped = sorted(f"{role} ({layout.cells[instance][0]})" for role, instance in roles.items()
                             if kind_of(layout.cells[instance][0]) != ROLES[role])
            faults.append(f"g{number}: " + "; ".join(part for part in (
                f"no {', '.join(missing)}" if missing else "",
                f"{', '.join(swapped)} of another kind" if swapped else "") if part))
        for role, instance in sorted(roles.items()):
            master = layout.cells[instance][0]
            kind = kind_of(master)
            if kind == "flop":
                if master != PLAN[role] + REGULAR:
                    faults.append(f"{instance} is a {master}, not {PLAN[role] + REGULAR}")
                if not tied(instance, "D", number, TIE_LOW):
                    faults.append(f"{instance} D is not tied low by a tie cell of g{number}")
                continue
            if not master.endswith(REGULAR):
                faults.append(f"{instance} is a {master}, not at the regular threshold")
            if kind == ROLES[role] and master != PLAN[role] + REGULAR:
                resized.append(f"{instance} ({master})")
            if kind in ("tie", None):
                continue
            pins = layout.pins.get(instance, {})
            for pin in layout.outputs(instance):
                loads = [connection for connection in layout.nets.get(pins.get(pin), [])
                         if connection != (instance, pin)]
                if loads:
                    faults.append(f"{instance} {pin} drives {len(loads)} pins, first {plain(' '.join(loads[0]))}")
            for pin in layout.inputs(instance):
                if not tied(instance, pin, number, TIE):
                    faults.append(f"{instance} {pin} is on {plain(pins.get(pin, 'no net'))}, "
                                  f"not on a tie cell of g{number}")

    count = Counter(kind_of(layout.cells[instance][0]) or "other" for instance in spares)
    complete = bool(members) and not faults
    verdict.item(f"spare_check/{level}/groups", str(len(members)), "-", complete,
                 f"{counted(len(spares), 'spare')} in {counted(len(members), 'group')}"
                 + (f", {counted(len(faults), 'fault')}" if faults else ""))
    shown = ", ".join(f"{kind} {count[kind]}" for kind in [*KINDS, "other"] if count[kind])
    print(f"  spares by kind: {shown or 'none'}")
    for fault in faults[:12]:
        print(f"  {fault}")
    if len(faults) > 12:
        print(f"  and {len(faults) - 12} more faults")
    if not members:
        print("  no instance named spare_gNN_<role>")
    if resized:
        verdict.note(f"{level}: {counted(len(resized), 'spare')} of another size than planned, "
                     f"first {resized[0]}")


def nearest(points, targets):
    """(largest distance, far point, its nearest target) of the Manhattan distance to the nearest target."""
    worst = (-1.0, None, None)
    for name, x, y in points:
        distance, target = min((abs(x - tx) + abs(y - ty), target) for target, tx, ty in targets)
        if distance > worst[0]:
            worst = (distance, name, target)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="level name; the partition is dpu")
    parser.add_argument("--def", dest="layout", required=True, help="the level's placed or final DEF")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the cells, macros and partitions")
    parser.add_argument("--bound", type=float, required=True, help="largest distance to a spare, in um")
    args = parser.parse_args()

    verdict = Verdict()
    level, bound = args.level, f"{args.bound:g}"
    try:
        masters = read_lefs(args.lef)
        layout = Layout(args.layout, masters)
    except Unreadable as error:
        verdict.cannot(f"spare_check/{level}", bound, str(error))
        return verdict.status()

    def measured(instance, master):
        return masters[master][0] == "CORE" and not PHYSICAL_ONLY.match(master) and not instance.startswith("spare_")

    spares = sorted(instance for instance in layout.cells if instance.startswith("spare_"))
    cells = [(instance, x, y) for instance, (master, x, y) in layout.cells.items() if measured(instance, master)]
    flops = [instance for instance, _, _ in cells if FLOP.match(layout.cells[instance][0])]
    groups(layout, spares, verdict, level)

    # Clock branches of the flops and the spare flops
    cache, stopped = {}, []
    branches, spare_branches = {}, {}
    spare_flops = [instance for instance in spares if kind_of(layout.cells[instance][0]) == "flop"]
    for instance in flops + spare_flops:
        name, reason = branch(layout, instance, level != PARTITION, cache)
        if reason:
            stopped.append(reason)
            continue
        target = spare_branches if instance.startswith("spare_") else branches
        target.setdefault(name, []).append(instance)
    verdict.item(f"spare_check/{level}/clocks", str(len(stopped)), "0", not stopped,
                 f"{counted(len(flops), 'flop')} and {counted(len(spare_flops), 'spare flop')} on "
                 f"{counted(len(set(branches) | set(spare_branches)), 'branch')}"
                 + (f", first stop: {stopped[0]}" if stopped else ""))
    for name in sorted(set(branches) | set(spare_branches), key=lambda name: -len(branches.get(name, []))):
        print(f"  {name}: {counted(len(branches.get(name, [])), 'flop')}, "
              f"{counted(len(spare_branches.get(name, [])), 'spare flop')}")

    # flop0 belongs on the ungated clock and flop1 on a local branch
    misplaced = [f"{instance} on {name}" for name, instances in spare_branches.items() for instance in instances
                 if (name == FREE_CLOCK) == instance.endswith("_flop1")]
    if misplaced:
        verdict.note(f"{level}: {counted(len(misplaced), 'spare flop')} on an unplanned branch, first {misplaced[0]}")

    # Nearest spare of each kind
    verdict.note(f"{level}: distances are taken from the centres of the level's {len(cells)} cells, not counting "
                 "the spares, taps, fillers, decaps and macros")
    for kind in [*GATES, "flop"]:
        targets = [(instance, *layout.cells[instance][1:]) for instance in spares
                   if kind_of(layout.cells[instance][0]) == kind]
        if not targets or not cells:
            verdict.cannot(f"spare_check/{level}/{kind}", bound, f"no {kind} spare" if cells else "no cell to measure")
            continue
        distance, far, target = nearest(cells, targets)
        verdict.item(f"spare_check/{level}/{kind}", f"{distance:.1f}", bound, distance <= args.bound,
                     f"{counted(len(targets), 'spare')}, farthest cell {plain(far)} ({layout.cells[far][0]}) "
                     f"at {distance:.1f} um from {target}")

    # Nearest spare flop on the same branch
    for name in sorted(branches, key=lambda name: -len(branches[name])):
        item = f"spare_check/{level}/branch/{name}"
        targets = [(instance, *layout.cells[instance][1:]) for instance in spare_branches.get(name, [])]
        if not targets:
            verdict.cannot(item, bound, f"{counted(len(branches[name]), 'flop')} and no spare flop")
            continue
        points = [(instance, *layout.cells[instance][1:]) for instance in branches[name]]
        distance, far, target = nearest(points, targets)
        verdict.item(item, f"{distance:.1f}", bound, distance <= args.bound,
                     f"{counted(len(points), 'flop')}, {counted(len(targets), 'spare flop')}, "
                     f"farthest flop {plain(far)} at {distance:.1f} um from {target}")
    if idle := sorted(set(spare_branches) - set(branches)):
        verdict.note(f"{level}: spare flops on branches without flops: {', '.join(idle)}")
    return verdict.status()


if __name__ == "__main__":
    sys.exit(main())
