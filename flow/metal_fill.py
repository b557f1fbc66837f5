import math
import sys
import time

import klayout.db as db

layout = db.Layout()
layout.read(input_file)
top = layout.top_cell()
start = time.time()


def um(value):
    return int(round(float(value) / layout.dbu))


# the kit's rules for metal fill (5.18) and its 5 nm drawing grid
narrowest = um(1.0)
longest = um(5.0)
spacing = um(0.42)
clearance = um(0.42)
trans_clearance = um(1.0)
grid = um(0.005)

# strips of each width in turn, the widest first, until a tile reaches the target density
widths = [um(value) for value in str(globals().get("widths", "3.0 2.0 1.0")).split()]
phases = int(globals().get("phases", 4))
target = float(globals().get("target", 0.40))
threads = int(globals().get("threads", 3))

# inside the seal ring, off the macros, pads, TRANS and NoMetFiller. NoMetFiller grows by the fill spacing,
# so that a strip it splits leaves pieces a full spacing apart.
seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
if seal.holes().is_empty():
    print(f"gds: {top.name} has no seal ring to fill inside")
    sys.exit(1)
margin = um(1.5)
blocks = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith(("RM_IHPSG13_", "sg13g2_IOPad", "sg13g2_Corner",
                                                           "sg13g2_Filler", "bondpad_")):
        blocks.insert(instance.bbox())
blocks.merge()
area = seal.holes().sized(-margin) - blocks.sized(margin)
for number, datatype, distance in ((26, 0, trans_clearance), (160, 0, spacing)):
    index = layout.find_layer(number, datatype)
    if index is not None:
        area -= db.Region(top.begin_shapes_rec(index)).sized(distance)
frame = area.bbox()
left = frame.left // grid * grid
bottom = frame.bottom // grid * grid

# sample lines two grid steps wide, one set for each width, phase of its column grid and direction
lines = {}
for width in widths:
    pitch = width + spacing
    for phase in range(phases):
        offset = phase * pitch // phases // grid * grid
        vertical = db.Region()
        for x in range(left + offset, frame.right, pitch):
            vertical.insert(db.Box(x, frame.bottom, x + 2 * grid, frame.top))
        horizontal = db.Region()
        for y in range(bottom + offset, frame.top, pitch):
            horizontal.insert(db.Box(frame.left, y, frame.right, y + 2 * grid))
        lines[f"vertical_{width}_{phase}"] = vertical
        lines[f"horizontal_{width}_{phase}"] = horizontal


# tile script: a sample line inside the free area, eroded by half a strip, grows back into a strip
def placement(vertical, metal):
    steps = []
    for width in widths:
        core = width // 2 - grid
        for name in (("vertical", "horizontal") if vertical else ("horizontal", "vertical")):
            erode, grow, sample, length = ((f"-{core}, 0, 2", f"{core}, 0, 2", "with_bbox_width", "with_bbox_height")
                                           if name == "vertical" else
                                           (f"0, -{core}, 2", f"0, {core}, 2", "with_bbox_height", "with_bbox_width"))
            for phase in range(phases):
                strip = f"{name}_{width}_{phase}"
                steps.append(f"var s_{strip} = density < target ? (free.sized({erode}) & {strip}).rectangles"
                             f".{sample}(2 * grid, 2 * grid + 1, false).sized({grow})"
                             f".{length}(narrowest, nil, false) : Region.new; "
                             f"strips = strips + s_{strip}; free = free - s_{strip}.sized(spacing); "
                             f"density = density + 1.0 * s_{strip}.area / _tile.area; ")
    return (f"var metal = {' + '.join(metal)}; "
            "var free = (area & _tile.sized(-spacing / 2)) - metal.sized(clearance) - fill.sized(spacing); "
            "var density = 1.0 * ((metal + fill) & _tile).area / _tile.area; "
            "var strips = Region.new; " + "".join(steps) + "_output(out, strips)")


# a strip cut evenly into pieces no longer than the kit's maximum, the fill spacing apart
def pieces(box):
    along_y = box.height() > longest
    low, high = (box.bottom, box.top) if along_y else (box.left, box.right)
    count = math.ceil((high - low + spacing) / (longest + spacing))
    piece = (high - low - (count - 1) * spacing) // count // grid * grid
    for index in range(count):
        first = low + index * (piece + spacing)
        if along_y:
            yield db.Box(box.left, first, box.right, first + piece)
        else:
            yield db.Box(first, box.bottom, first + piece, box.top)


# each layer's preferred direction first. The strips keep half the fill spacing off the tile edges, so that
# strips of neighbouring tiles stay a full spacing apart.
for name, number, vertical in (("metal2", 10, True), ("metal3", 30, False), ("metal4", 50, True),
                                ("metal5", 67, False)):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_origin(left * layout.dbu, bottom * layout.dbu)
    processor.tile_size(200, 200)
    processor.tile_border(2 * trans_clearance * layout.dbu, 2 * trans_clearance * layout.dbu)
    processor.input("area", area)
    fill = layout.find_layer(number, 22)
    processor.input("fill", db.Region() if fill is None else top.begin_shapes_rec(fill))
    metal = ["empty"]
    processor.input("empty", db.Region())
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype not in (22, 25):
            metal.append(f"metal{len(metal)}")
            processor.input(metal[-1], top.begin_shapes_rec(index))
    for key, region in lines.items():
        processor.input(key, region)
    for key, value in (("grid", grid), ("narrowest", narrowest), ("spacing", spacing),
                       ("clearance", clearance), ("target", target)):
        processor.var(key, value)
    strips = db.Region()
    processor.output("out", strips)
    processor.queue(placement(vertical, metal))
    processor.execute(f"{name} fill")

    cell = layout.create_cell(f"octa_{name}_fill")
    shapes = cell.shapes(layout.layer(number, 22))
    count = 0
    for polygon in strips.each():
        if not polygon.is_box():
            print(f"gds: {name} fill strip is not a rectangle at {polygon.bbox()}")
            sys.exit(1)
        for box in pieces(polygon.bbox()):
            shapes.insert(box)
            count += 1
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    print(f"gds: {name} fill of {count} rectangles, {time.time() - start:.0f} s")

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_file, options)
