# GDS of the routed top: standard cells from the kit's layouts, the partitions from their own GDS.
# klayout -zz -rd tech=LYT -rd def_file=DEF -rd lefs="..." -rd cells="GDS..." -rd top=NAME -rd out=GDS -r stream.py
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells drawn from LEF are emptied and filled again from their GDS; a later
# file replaces a cell of the same name, so the partition's own copies of the
# kit cells change nothing.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in cells.split():
    layout.read(gds, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# A cell left empty has no layout of its own: every placed master must have one.
faults = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top:
        print(f"stream: {cell.name} has no layout")
        faults += 1

vias = sum(instance.size() for instance in result.cell(top).each_inst() if instance.cell.name.startswith("VIA"))
print(f"stream: {vias} via instances in {top}")
if vias == 0:
    print("stream: the layout has no vias")
    faults += 1

result.write(out)
print(f"stream: wrote {out}")
sys.exit(1 if faults else 0)
