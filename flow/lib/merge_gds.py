# GDS of the final DEF, with the kit's cell layouts and the SRAMs' in place
# of their LEF abstracts. Run as: klayout -zz -r merge_gds.py -rd design=DEF
# -rd out=GDS -rd lefs="TECH.lef CELLS.lef ..." -rd layouts="A.gds B.gds ..."
# -rd layer_map=LAYERS.map
import sys

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.dbu = 0.001

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Each cell that a library has a layout for holds only its LEF abstract
# here, which goes. The DEF's own via cells stay.
library_cells = set()
for path in layouts.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in library_cells:
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in layouts.split():
    layout.read(path, merge)

# Library cells that the design does not use would stand as extra top cells
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

used = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = sorted(name for name in used if layout.cell(name).is_empty())
if missing:
    print("No layout for %d cells: %s" % (len(missing), " ".join(missing[:20])))
    sys.exit(1)

# A pin drawn on the pin purpose alone (datatype 16) gets a drawing shape
# (20) too, so that a wire of the next level meets metal. The kit's layer
# map usually draws both already.
copied = 0
for layer_info in layout.layer_infos():
    if layer_info.datatype != 16 or layer_info.layer not in (68, 69, 70, 71, 72):
        continue
    target = layout.layer(layer_info.layer, 20)
    bare = pya.Region(top.shapes(layout.layer(layer_info))) - pya.Region(top.shapes(target))
    top.shapes(target).insert(bare)
    copied += bare.count()

layout.write(out)
print("Wrote %s: top cell %s, %d cells, %d bare pin shapes copied to drawing" % (out, top.name, layout.cells(), copied))
