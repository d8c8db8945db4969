# GDS of the routed top: standard cells from the kit's layouts, the partitions from their own GDS.
# klayout -zz -rd tech=LYT -rd def_file=DEF -rd lefs="..." -rd cells="GDS..." -rd black_boxes=REGEX
#   -rd partition=NAME -rd partitions=COUNT -rd top=NAME -rd out=GDS -r stream.py
import re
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

faults = 0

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

# A cell left empty has no layout of its own: every placed master must have
# one, but for the SRAM, which the kit has as a box only.
allowed = re.compile(black_boxes)
for cell in result.each_cell():
    if cell.is_empty() and cell.name != top and not allowed.fullmatch(cell.name):
        print(f"stream: {cell.name} has no layout")
        faults += 1

placed = [instance for instance in result.cell(top).each_inst() if instance.cell.name == partition]
print(f"stream: {len(placed)} instances of {partition}")
if len(placed) != int(partitions) or result.cell(partition).is_empty():
    print(f"stream: expected {partitions} instances of {partition} with their layout")
    faults += 1

# A macro missing from the LEFs is read as an empty dummy, and its mirrored
# instances then land a width away, partly outside the die.
with open(def_file) as definition:
    die = next(line for line in definition if line.startswith("DIEAREA"))
points = [int(value) for value in re.findall(r"-?\d+", die)]
xs, ys = points[0::2], points[1::2]
scale = 1000 * result.dbu
die_box = pya.Box(*(round(value / scale) for value in (min(xs), min(ys), max(xs), max(ys))))
for instance in placed:
    if not die_box.contains(instance.bbox().center()) or not instance.bbox().enlarged(-1000, -1000).inside(die_box):
        print(f"stream: {partition} at {instance.trans} lies outside the die")
        faults += 1

vias = sum(instance.size() for instance in result.cell(top).each_inst() if instance.cell.name.startswith("VIA"))
print(f"stream: {vias} via instances in {top}")
if vias == 0:
    print("stream: the layout has no vias")
    faults += 1

save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out, save_options)
print(f"stream: wrote {out}")
sys.exit(1 if faults else 0)
