import re
import sys

import klayout.db as db

good, faults, top_name, def_path = sys.argv[1:5]
keepout_width, keepout_height = (float(value) for value in sys.argv[5:7])
layout = db.Layout()
layout.read(good)
top = layout.cell(top_name)
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def planted(name, layer, boxes, datatype=0):
    index = layout.layer(layer, datatype)
    shapes = [top.shapes(index).insert(box) for box in boxes]
    layout.write(f"{faults}/{name}.gds")
    for shape in shapes:
        top.shapes(index).erase(shape)


# A Metal2 wire in the north-east corner.
planted("wire_in_keepout", 10, [db.Box(die.right - um(40), die.top - um(40), die.right - um(20), die.top - um(39))])

# A Metal2 wire 2 um inside the keep-out's south-west corner, which a
# keep-out of a fifth of the core width by a third of its height would miss.
# The core is the span of the DEF's rows.
text = open(def_path).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)
starts = sorted({int(row[1]) for row in rows})
core_x0 = min(int(row[0]) for row in rows) / scale
core_x1 = max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / scale
core_y0 = starts[0] / scale
core_y1 = (starts[-1] + min(upper - lower for lower, upper in zip(starts, starts[1:]))) / scale
x = core_x1 - keepout_width + 2
y = core_y1 - keepout_height + 2
if x + 2 >= core_x1 - (core_x1 - core_x0) / 5 or y + 1 >= core_y1 - (core_y1 - core_y0) / 3:
    sys.exit("the keep-out at its size in um is no larger than its shares")
planted("wire_past_shares", 10, [db.Box(um(x), um(y), um(x + 2), um(y + 1))])

# A narrow TopMetal2 strap over the south-west of the block.
planted("topmetal2_strap", 134, [db.Box(um(20), um(100), um(400), um(102))])

# Two 6 um TopMetal2 lines 4 um apart over 60 um, clear of each other's ends.
planted("topmetal2_close", 134, [db.Box(um(100), um(200), um(160), um(206)),
                                 db.Box(um(100), um(210), um(160), um(216))])

# The same lines 6 um apart, which the spacing rule allows.
planted("topmetal2_spaced", 134, [db.Box(um(100), um(200), um(160), um(206)),
                                  db.Box(um(100), um(212), um(160), um(218))])

# METAL FILL
# The blocked corner as the floorplan wrote it, from the DEF's hard placement
# blockage at the die's corner, against the monitor's own rectangle.
blockage = re.search(r"^ +- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
if not blockage:
    sys.exit("the DEF has no hard placement blockage")
blocked_x0, blocked_y0, corner_x, corner_y = (int(value) / scale for value in blockage.groups())
monitor_x0 = core_x1 - keepout_width
monitor_y0 = core_y1 - keepout_height
if (um(corner_x), um(corner_y)) != (die.right, die.top) or not (blocked_x0 < monitor_x0 and blocked_y0 < monitor_y0):
    sys.exit("the blocked corner leaves no band round the monitor")
middle_x = (monitor_x0 + corner_x) / 2
middle_y = (monitor_y0 + corner_y) / 2

# A Metal3 fill box in the band west of the monitor, and a Metal4 one in the
# band south of it.
planted("fill_west_band", 30, [db.Box(um(blocked_x0 + 0.1), um(middle_y), um(monitor_x0 - 0.1), um(middle_y + 1))], 22)
planted("fill_south_band", 50, [db.Box(um(middle_x), um(blocked_y0 + 0.1), um(middle_x + 1), um(monitor_y0 - 0.1))], 22)

# Fill on layers that take none.
planted("fill_topmetal1", 126, [db.Box(um(100), um(100), um(102), um(102))], 22)
planted("fill_activ", 1, [db.Box(um(100), um(100), um(102), um(102))], 22)
planted("fill_gatpoly", 5, [db.Box(um(100), um(100), um(102), um(102))], 22)

# Legal fill on Metal1 to Metal5, one box of each touching the blocked corner
# from the west and from the south.
fill = []
for layer in (8, 10, 30, 50, 67):
    index = layout.layer(layer, 22)
    boxes = [db.Box(um(40), um(40), um(42), um(42)),
             db.Box(um(blocked_x0 - 2), um(middle_y), um(blocked_x0), um(middle_y + 2)),
             db.Box(um(middle_x), um(blocked_y0 - 2), um(middle_x + 2), um(blocked_y0))]
    fill += [(index, top.shapes(index).insert(box)) for box in boxes]
layout.write(f"{faults}/filled.gds")
for index, shape in fill:
    top.shapes(index).erase(shape)
