# GDS of a routed DEF, with each standard cell placed as an instance of its kit layout.
# Run as: klayout -zz -rd tech=LYT -rd def_file=DEF -rd lefs="..." -rd cells="GDS..." -rd black_boxes=REGEX -rd top=NAME -rd out=GDS -r stream.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The .lyt names its LEFs relative to the DEF's folder; absolute paths make the
# result independent of where the DEF lies.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells drawn from LEF are emptied and filled again from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
for gds in cells.split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

faults = 0
allowed = re.compile(black_boxes)
for cell in result.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"stream: {cell.name} has no layout")
        faults += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is not used")
        faults += 1

# Signal vias must come through: without them the router's wires are cut.
via_cells = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA"))
vias = 0
top_cell = result.cell(top)
for instance in top_cell.each_inst():
    if instance.cell.name.startswith("VIA"):
        vias += instance.size()
print(f"stream: {via_cells} via cells, {vias} via instances in {top}")
if vias == 0:
    print("stream: the layout has no vias")
    faults += 1

# No timestamps, so the same DEF always gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"stream: wrote {out}")
sys.exit(1 if faults else 0)
