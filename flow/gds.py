import re
import sys

import klayout.db as db

# the routed design, with each cell's layout from the kit's GDS in place of its LEF view
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds.split()
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the SRAMs' bit cell frames are empty by design in the kit's GDS
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.parent_cells() > 0 and not re.match(allow_empty, cell.name)]
if empty:
    print(f"gds: cells without layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# the seal ring's cell, placed at the origin inside the top cell
seal = db.Layout()
seal.read(seal_gds)
seal_cell = layout.create_cell(seal.top_cell().name + "_octa")
seal_cell.copy_tree(seal.top_cell())
top.insert(db.CellInstArray(seal_cell.cell_index(), db.Trans()))

# active fill in squares, inside the seal ring and clear of every placed cell, pad and macro; the cells'
# outlines stand for their device layers, so one keep-out serves every spacing rule of the fill
edge_seal = db.Region(seal_cell.begin_shapes_rec(layout.layer(39, 0)))
inside = edge_seal.holes()
keep_out = db.Region()
for instance in top.each_inst():
    if instance.cell_index != seal_cell.cell_index():
        keep_out.insert(instance.bbox())
keep_out.merge()
margin = int(round(float(fill_margin_um) / layout.dbu))
fill_area = inside.sized(-margin) - keep_out.sized(margin)

# each active square is covered by a gate poly square 0.2 um larger on every side, because the cells
# alone leave the chip's gate poly density under its 15% minimum
size = int(round(float(fill_size_um) / layout.dbu))
pitch = int(round(float(fill_pitch_um) / layout.dbu))
poly_over = int(round(0.2 / layout.dbu))
fill_cell = layout.create_cell("octa_activ_fill")
fill_cell.shapes(layout.layer(1, 22)).insert(db.Box(0, 0, size, size))
fill_cell.shapes(layout.layer(5, 22)).insert(db.Box(-poly_over, -poly_over, size + poly_over, size + poly_over))
tile = db.Box(0, 0, pitch, pitch)
top.fill_region(fill_area, fill_cell.cell_index(), tile, db.Point(0, 0))
print(f"gds: {top.name}, {sum(1 for _ in top.each_inst())} instances with the seal ring and active fill")


options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
