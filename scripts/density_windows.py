import sys
import time

import klayout.db as db

start = time.time()
path = globals().get("input", "")
threads = int(globals().get("threads", 1))

# the kit's rules MnFil.h and MnFil.k (layout rules 5.18, n = 1 to 5): drawn metal and filler together cover at
# least 25% and at most 75% of any 800 x 800 um area. Its density deck steps the windows by half a window from
# the chip's lower-left corner, and adds a last row and column that end on the top and right edges.
window_um = 800.0
step_um = 400.0
lowest_allowed = 25.0
highest_allowed = 75.0

# global density of the same layers, rules M1.j and M1.k (5.16) and Mn.j and Mn.k (5.17)
global_lowest = 35.0
global_highest = 60.0
layers = (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))
drawn, filler, slit = 0, 22, 24


def fail(message):
    print(f"density: {message}, fail")
    sys.exit(1)


layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"cannot read '{path}': {str(error).splitlines()[0]}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells, not one")
top = tops[0]
dbu = layout.dbu


def shapes(number, datatype):
    index = layout.find_layer(number, datatype)
    return None if index is None else top.begin_shapes_rec(index)


def has_shapes(number, datatype):
    shapes_iterator = shapes(number, datatype)
    return shapes_iterator is not None and not shapes_iterator.at_end()


# chip area as the deck takes it: prBoundary, else the seal ring's boundary, else the layout's extent
chip = None
for number, datatype in ((189, 0), (39, 4)):
    if has_shapes(number, datatype):
        chip = db.Region(shapes(number, datatype))
        break
if chip is None:
    chip = db.Region(top.bbox())
frame = chip.bbox()
if frame.empty() or frame.width() == 0 or frame.height() == 0:
    fail(f"{path} has no chip area")


# window starts along one axis as runs of (first, count, pitch); a chip narrower than a window is one window
def runs(low, high, window, step):
    if high - low <= window:
        return high - low, [(low, 1, high - low)]
    count = (high - low - window) // step + 1
    result = [(low, count, step)]
    if low + (count - 1) * step + window < high:
        result.append((high - window, 1, window))
    return window, result


window = int(round(window_um / dbu))
step = int(round(step_um / dbu))
width, columns = runs(frame.left, frame.right, window, step)
height, rows = runs(frame.bottom, frame.top, window, step)


class Areas(db.TileOutputReceiver):
    def __init__(self, first_x, pitch_x, first_y, pitch_y, areas):
        self.first_x, self.pitch_x, self.first_y, self.pitch_y = first_x, pitch_x, first_y, pitch_y
        self.areas = areas

    def put(self, ix, iy, tile, value, dbu, clip):
        self.areas[(self.first_x + ix * self.pitch_x, self.first_y + iy * self.pitch_y)] = value


present = []
for name, number in layers:
    if not (has_shapes(number, drawn) or has_shapes(number, filler)):
        fail(f"{name} has no shapes on {number}/{drawn} or {number}/{filler} in {path}")
    present.append((name, number))


# covered area of each layer and chip area in every window of one run, keyed by the window's lower-left corner.
# Each tile is a pitch square, and its border widens it to the window. A single tile is no tiling to the
# processor, which then has no _tile, so that run takes its window from a variable.
def measure(first_x, count_x, pitch_x, first_y, count_y, pitch_y, width, height, covered, chip_area):
    border_x, border_y = (width - pitch_x) // 2, (height - pitch_y) // 2
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(pitch_x * dbu, pitch_y * dbu)
    processor.tile_border(border_x * dbu, border_y * dbu)
    processor.tile_origin((first_x + border_x) * dbu, (first_y + border_y) * dbu)
    processor.tiles(count_x, count_y)
    processor.input("chip", chip)
    processor.var("bx", border_x)
    processor.var("by", border_y)
    processor.var("first", db.Box(first_x, first_y, first_x + width, first_y + height))
    script = ["var w = _tile ? _tile.bbox.enlarged(bx, by) : first", "_output(chip_area, chip.area(w))"]
    receivers = {"chip_area": Areas(first_x, pitch_x, first_y, pitch_y, chip_area)}
    for name, number in present:
        parts = []
        for datatype in (drawn, filler):
            if has_shapes(number, datatype):
                processor.input(f"{name}_{datatype}", shapes(number, datatype))
                parts.append(f"{name}_{datatype}")
        metal = " + ".join(parts)
        if has_shapes(number, slit):
            processor.input(f"{name}_slit", shapes(number, slit))
            metal = f"(({metal}) - {name}_slit)"
        script.append(f"_output({name}, ({metal}).area(w))")
        receivers[name] = Areas(first_x, pitch_x, first_y, pitch_y, covered[name])
    for key, receiver in receivers.items():
        processor.output(key, receiver)
    processor.queue("; ".join(script))
    processor.execute("density")


covered = {name: {} for name, _ in present}
chip_area = {}
for first_x, count_x, pitch_x in columns:
    for first_y, count_y, pitch_y in rows:
        measure(first_x, count_x, pitch_x, first_y, count_y, pitch_y, width, height, covered, chip_area)

# whole chip in window-sized tiles without overlap
tiled = {name: {} for name, _ in present}
tiled_chip = {}
measure(frame.left, -(-frame.width() // window), window, frame.bottom, -(-frame.height() // window), window,
        window, window, tiled, tiled_chip)
total_chip = sum(tiled_chip.values())

# lowest and highest window of each layer
failed = False
for name, _ in present:
    densities = sorted((100.0 * covered[name][corner] / chip_area[corner], corner) for corner in chip_area
                       if chip_area[corner] > 0)
    if not densities:
        fail(f"{name} has no window inside the chip")
    lowest, (low_x, low_y) = densities[0]
    highest, (high_x, high_y) = max(densities, key=lambda item: item[0])
    overall = 100.0 * sum(tiled[name].values()) / total_chip
    verdict = ("pass" if lowest >= lowest_allowed and highest <= highest_allowed
               and global_lowest <= overall <= global_highest else "fail")
    failed = failed or verdict == "fail"
    print(f"density {name}: lowest window {lowest:.2f}% at ({low_x * dbu:.2f}, {low_y * dbu:.2f}), "
          f"limit at least {lowest_allowed:g}%, highest {highest:.2f}% at ({high_x * dbu:.2f}, {high_y * dbu:.2f}), "
          f"limit at most {highest_allowed:g}%, global {overall:.2f}%, limit {global_lowest:g}% to "
          f"{global_highest:g}%, {verdict}")

print(f"density: {len(chip_area)} windows of {width * dbu:g} x {height * dbu:g} um a layer, "
      f"{'fail' if failed else 'pass'}, {time.time() - start:.0f} s")
sys.exit(1 if failed else 0)
