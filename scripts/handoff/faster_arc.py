#!/usr/bin/env python3
"""Copies a Liberty file with one pin's late arc of one timing_type made faster by some ps."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--timing-type", default="rising_edge")
parser.add_argument("--ps", type=float, default=10.0)
args = parser.parse_args()

with open(args.source) as file:
    lines = file.read().split("\n")

in_pin = in_timing = changed = False
timing_lines = []
out = []
depth = 0
for line in lines:
    if re.match(rf'\s*pin\("{re.escape(args.pin)}"\)', line):
        in_pin, depth = True, 0
    if in_pin:
        depth += line.count("{") - line.count("}")
        if re.match(r"\s*timing\(\)", line):
            in_timing, timing_lines = True, []
        if in_timing:
            timing_lines.append(line)
            if depth == 1:
                text = "\n".join(timing_lines)
                early = "sdf_cond" in text
                if f"timing_type : {args.timing_type};" in text and not early and not changed:
                    def lower_row(match):
                        values = [float(v) - args.ps for v in match.group(1).split(",")]
                        return '"' + ",".join(f"{v:g}" for v in values) + '"'

                    def lower_table(match):
                        return match.group(1) + re.sub(r'"([-0-9.,e]+)"', lower_row, match.group(2)) + match.group(3)
                    text = re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\()"
                                  r"(.*?)(\);)", lower_table, text, flags=re.S)
                    changed = True
                out.append(text)
                in_timing = False
            continue
        if depth == 0 and "}" in line:
            in_pin = False
    out.append(line)

if not changed:
    raise SystemExit(f"{args.source}: no {args.timing_type} arc on pin {args.pin}")
with open(args.target, "w") as file:
    file.write("\n".join(out))
print(f"{args.target}: {args.timing_type} of {args.pin} {args.ps:g} ps faster")
