# Puts each hardened block of a streamed GDS back at its place and orientation in the DEF, run as
#   klayout -zz -rd def_file=D -rd gds_file=G -rd top=T -rd blocks="NAME .." -r flow/lib/block_places.py
# The DEF reader mirrors a block placed FS about its origin without lifting it by its height, so
# the south row of partitions landed below the die. The block's instances are placed anew from the
# DEF, each with its outline's lower left corner on the DEF's point.

import re
import sys

import pya

ORIENTATIONS = {
    "N": pya.DTrans.R0,
    "S": pya.DTrans.R180,
    "FN": pya.DTrans.M90,
    "FS": pya.DTrans.M0,
}

layout = pya.Layout()
layout.read(gds_file)
top_cell = layout.cell(top)
names = blocks.split()

# Placements of the blocks in the DEF
units = 1000.0
places = []
in_components = False
with open(def_file) as file:
    for line in file:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = float(match.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match and match.group(2) in names:
            name, master, x, y, orientation = match.groups()
            if orientation not in ORIENTATIONS:
                sys.exit(f"block_places: {name} has orientation {orientation}, which this script does not place")
            places.append((name, master, int(x) / units, int(y) / units, orientation))

# Instances anew
errors = 0
for master in names:
    cell = layout.cell(master)
    if cell is None:
        print(f"block_places: no cell {master} in {gds_file}")
        errors += 1
        continue
    old = [inst for inst in top_cell.each_inst() if inst.cell_index == cell.cell_index()]
    for inst in old:
        inst.delete()
    outline = cell.dbbox()
    placed = 0
    for name, block_master, x, y, orientation in places:
        if block_master != master:
            continue
        turn = pya.DTrans(ORIENTATIONS[orientation])
        corner = outline.transformed(turn)
        trans = pya.DTrans(ORIENTATIONS[orientation], x - corner.left, y - corner.bottom)
        top_cell.insert(pya.DCellInstArray(cell.cell_index(), trans))
        placed += 1
    print(f"block_places: {placed} instances of {master} placed from the DEF, {len(old)} replaced")
    if placed != len(old):
        errors += 1

save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
sys.exit(1 if errors else 0)
