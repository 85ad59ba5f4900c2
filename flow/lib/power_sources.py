"""Writes the floorplan's bump feed points into a sign-off configuration's [power] table.

    python3 flow/lib/power_sources.py SOURCES.toml CONFIG.toml

SOURCES.toml holds one 'sources.NET = [[layer, x, y], ...]' line a net, as the floorplan writes it.
The [power] table of CONFIG.toml, up to the next table, is replaced; other keys in it are kept.
"""

import re
import sys

PER_LINE = 4


def read_sources(path):
    sources = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*sources\.(\w+)\s*=\s*(\[.*\])\s*$", line)
            if match:
                points = re.findall(r"\[\s*\"(\w+)\"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]", match.group(2))
                if not points:
                    sys.exit(f"power_sources: no points for {match.group(1)} in {path}")
                sources[match.group(1)] = points
    if not sources:
        sys.exit(f"power_sources: no sources in {path}")
    return sources


def power_table(sources, kept):
    lines = ["[power]"]
    lines.extend(kept)
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), PER_LINE):
            row = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[start:start + PER_LINE])
            lines.append(f"    {row},")
        lines.append("]")
    return lines


def main():
    sources_path, config_path = sys.argv[1:3]
    sources = read_sources(sources_path)
    with open(config_path) as file:
        lines = file.read().split("\n")

    # The standing [power] table, up to the next table header
    start = next((index for index, line in enumerate(lines) if line.strip() == "[power]"), None)
    kept = []
    if start is None:
        head, tail = lines, []
        while head and head[-1] == "":
            head.pop()
        head.append("")
        head.append("# Supply feed points: the floorplan's bumps. Generated: flow/lib/power_sources.py rewrites this table from")
        head.append("# build/dpu_cluster/power_sources.toml on every make signoff-dpu_cluster.")
    else:
        end = next((index for index in range(start + 1, len(lines)) if lines[index].startswith("[")), len(lines))
        in_sources = False
        for line in lines[start + 1:end]:
            if re.match(r"\s*sources\.\w+\s*=", line):
                in_sources = not line.rstrip().endswith("]") or line.count("[") != line.count("]")
                continue
            if in_sources:
                in_sources = line.strip() != "]"
                continue
            if line.strip():
                kept.append(line)
        head, tail = lines[:start], lines[end:]
        if tail:
            tail = [""] + tail

    text = "\n".join(head + power_table(sources, kept) + tail).rstrip("\n") + "\n"
    with open(config_path, "w") as file:
        file.write(text)
    count = sum(len(points) for points in sources.values())
    print(f"power_sources: {count} feed points for {', '.join(sources)} in {config_path}")


if __name__ == "__main__":
    main()
