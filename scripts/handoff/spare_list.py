#!/usr/bin/env python3
"""Spare cells of one level for the hand-off: kind, master, clock branch and place of every spare instance."""

import argparse
import os
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")

# Kinds by master
KINDS = (("inv", r"INVx"), ("buf", r"BUFx"), ("nand2", r"NAND2x"), ("nor2", r"NOR2x"), ("aoi22", r"AOI22x"),
         ("oai22", r"OAI22x"), ("xor2", r"XOR2x"), ("ao22", r"AO22x"), ("flop", r"SDFHx"), ("tie", r"TIE(LO|HI)x"))
KIND = [(name, re.compile("^" + pattern)) for name, pattern in KINDS]

# The dump writes boxes to the nanometre, so a DEF place that belongs to the same database agrees within this
TOLERANCE = 0.0015


class Unusable(Exception):
    pass


def kind_of(master):
    return next((name for name, pattern in KIND if pattern.match(master)), None)


def read_cells(path):
    """{instance: (master, branch, x_min, y_min)} of the spare instances in a dump's cells table."""
    if not os.path.isfile(path):
        raise Unusable(f"no cells table at {path}")
    spares = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 8:
                raise Unusable(f"{path}:{number} has {len(words)} columns, not 8")
            instance, master, _, branch, x_min, y_min = words[:6]
            if SPARE.match(instance):
                spares[instance] = (master, branch, float(x_min), float(y_min))
    return spares


def read_places(path):
    """{instance: (status, x, y, orientation)} of the DEF's components, in um."""
    if not os.path.isfile(path):
        raise Unusable(f"no DEF at {path}")
    scale = None
    statements = []
    with open(path) as layout:
        inside = False
        for line in layout:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statements.append(line)
    if scale is None:
        raise Unusable(f"{path} has no UNITS line")
    if not statements:
        raise Unusable(f"{path} has no components")

    places = {}
    placed = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in " ".join(statements).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        instance = words[1].replace("\\", "")
        found = placed.search(statement)
        if found:
            places[instance] = (found[1], int(found[2]) / scale, int(found[3]) / scale, found[4])
        else:
            places[instance] = ("UNPLACED", None, None, None)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the design level, for the table's head")
    parser.add_argument("--cells", required=True, help="the OUT.cells.tsv that flow/spare/dump.tcl wrote from the database")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF of the same database, for the orientations")
    parser.add_argument("--out", required=True, help="the table to write")
    args = parser.parse_args()

    problems = []
    try:
        spares = read_cells(args.cells)
        if not spares:
            raise Unusable(f"{args.cells} holds no spare instance (spare_gNN_role)")
        places = read_places(args.layout)
    except Unusable as error:
        print(f"spare-list: FAIL: {error}")
        return 1

    # Cross-check of the two files, then one row a spare cell
    in_layout = {instance for instance in places if SPARE.match(instance)}
    if missing := sorted(in_layout - set(spares)):
        problems.append(f"{len(missing)} spare instances of {args.layout} are not in {args.cells} ({', '.join(missing[:3])})")
    rows = []
    branches = set()
    for instance in sorted(spares, key=lambda name: (int(SPARE.match(name)[1]), SPARE.match(name)[2])):
        master, branch, x_min, y_min = spares[instance]
        kind = kind_of(master)
        if kind is None:
            problems.append(f"{instance}: master {master} is of no spare kind")
            continue
        if kind == "flop":
            if branch in ("", "-"):
                problems.append(f"{instance}: a spare flop with no clock branch")
            branches.add(branch)
        else:
            branch = "-"
        status, x, y, orientation = places.get(instance, (None, None, None, None))
        if status is None:
            problems.append(f"{instance} is not in {args.layout}")
            continue
        if status == "UNPLACED":
            problems.append(f"{instance} is not placed in {args.layout}")
            continue
        if abs(x - x_min) > TOLERANCE or abs(y - y_min) > TOLERANCE:
            problems.append(f"{instance} is at ({x:.3f}, {y:.3f}) in {args.layout} and at ({x_min:.3f}, {y_min:.3f}) "
                            f"in {args.cells}")
            continue
        rows.append((instance, kind, master, branch, f"{x:.3f}", f"{y:.3f}", orientation))

    if problems:
        for problem in problems[:10]:
            print(f"spare-list: FAIL: {problem}")
        if len(problems) > 10:
            print(f"spare-list: FAIL: and {len(problems) - 10} more")
        return 1

    groups = {SPARE.match(row[0])[1] for row in rows}
    flops = sum(row[1] == "flop" for row in rows)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as table:
        table.write(f"# Spare cells of {args.level}: {len(groups)} groups, {len(rows)} cells\n")
        table.write(f"# From {args.cells} and {args.layout}; x and y are the lower left corner in um\n")
        table.write("instance\tkind\tmaster\tclock_branch\tx\ty\torientation\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"spare-list: {args.level}: {len(groups)} groups, {len(rows)} cells, {flops} of them flops on "
          f"{len(branches)} clock branches; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
