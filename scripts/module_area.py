#!/usr/bin/env python3
"""Standard-cell area of one synthesized module from its cell usage report, macros left out."""
import re
import sys

module, report = sys.argv[1], sys.argv[2]
cells = 0
area = 0.0
registers = 0
rows = 0
with open(report) as text:
    for line in text:
        match = re.match(r'\s+(\d+)\s+([\d.]+)\s+(\S+)$', line)
        if not match:
            continue
        count, cell_area, name = int(match.group(1)), float(match.group(2)), match.group(3)
        if name == 'cells':
            continue
        rows += 1
        if name.startswith('fake'):
            continue
        cells += count
        area += cell_area
        if re.match(r'(SDF|DFF|ASYNC_DFF|DHL|DLL)', name):
            registers += count
if rows == 0:
    sys.exit(f'module_area: no cell rows in {report}')
print(f'{module}: {cells} cells, {registers} registers, {area:.1f} um2 of standard cells (macros left out)')
