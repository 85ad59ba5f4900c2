# GDS of a routed DEF with the drawn cells of the kit, run as
#   klayout -zz -rd def_file=D -rd gds_file=G -rd top=T -rd tech=LYT -rd lefs="..." -rd cells="..." \
#       -rd allow_empty=REGEX -r flow/lib/stream.py
# The DEF's cells are read as LEF outlines and emptied, then filled from the cells' GDS. A cell that
# stays empty fails the run unless its name matches allow_empty (the fake SRAMs have no layout).

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology file names its LEF relative to the DEF's folder, so the full list is given here.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Vias keep the geometry that the DEF gave them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(allow_empty)
errors = 0
empty = []
for cell in result.each_cell():
    if cell.name == top or not cell.is_empty():
        continue
    if allowed.fullmatch(cell.name):
        empty.append(cell.name)
    else:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
for cell in result.top_cells():
    if cell.name != top:
        print(f"stream: cell {cell.name} is not placed in {top}")
        errors += 1
if empty:
    print(f"stream: left empty by allow_empty: {' '.join(sorted(empty))}")

# No time stamps, so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(gds_file, save)
print(f"stream: wrote {gds_file} with {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
