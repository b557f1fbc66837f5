import klayout.db as db

# metal fill on Metal2 to Metal5 over the standard cells, after the kit's fill, where the routing and that
# fill leave 800 um windows under their 25% minimum. Squares keep 0.45 um from every shape of their layer,
# fill included, and stay off the macros and pads.
layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()

seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
margin = int(round(1.5 / layout.dbu))
blocks = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner",
                                                           "sg13g2_Filler", "bondpad_")):
        blocks.insert(instance.bbox())
blocks.merge()
area = seal.holes().sized(-margin) - blocks.sized(margin)

size = int(round(1.0 / layout.dbu))
pitch = int(round(1.5 / layout.dbu))
clearance = int(round(0.45 / layout.dbu))
for name, number in (("metal2", 10), ("metal3", 30), ("metal4", 50), ("metal5", 67)):
    shapes = db.Region()
    for datatype in (0, 2, 22, 23):
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes.insert(top.begin_shapes_rec(index))
    shapes.merge()
    cell = layout.create_cell(f"octa_{name}_fill")
    cell.shapes(layout.layer(number, 22)).insert(db.Box(0, 0, size, size))
    before = sum(1 for _ in top.each_inst())

    # a second pass at half a pitch's offset takes the gaps that the first grid missed
    free = area - shapes.sized(clearance)
    for offset in (0, pitch // 2):
        parts = db.Region()
        untouched = db.Region()
        top.fill_region(free, cell.cell_index(), db.Box(0, 0, pitch, pitch), db.Vector(pitch, 0),
                        db.Vector(0, pitch), db.Point(offset, offset), parts, db.Vector(0, 0), untouched)
        free = parts + untouched
    print(f"gds: {name} fill of {size * layout.dbu:.1f} um squares, {sum(1 for _ in top.each_inst()) - before} arrays")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
