#!/usr/bin/env python3
"""Copies a sign-off timing table without the slack rows that start or end at one port, for the flat port comparison's bad input."""

import sys

port, source, target = sys.argv[1:4]
kept, dropped = [], 0
for line in open(source):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "slack" and port in fields[5:7]:
        dropped += 1
    else:
        kept.append(line)
if not dropped:
    sys.exit(f"flat_ports_drop_port: no slack row of {port} in {source}")
open(target, "w").writelines(kept)
print(f"flat_ports_drop_port: dropped {dropped} rows of {port}")
