#!/usr/bin/env python3
"""Copies a SPEF without the parasitics of one net that has loads, for the flat timing's bad input."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
for match in re.finditer(r"\*D_NET (\S+) .*?\*END\n", text, re.S):
    loads = re.search(r"\*CONN\n(.*?)\n\n?\*(CAP|RES)", match.group(0), re.S)
    if loads and loads.group(1).count("*I ") >= 2:
        open(target, "w").write(text[:match.start()] + text[match.end():])
        print(f"spef_drop_net: dropped the parasitics of net {match.group(1)}")
        sys.exit(0)
sys.exit("spef_drop_net: no net with a driver and a load found")
