import argparse
import math
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--keepout-width", type=float, required=True, help="um")
parser.add_argument("--keepout-height", type=float, required=True, help="um")
parser.add_argument("--keepout-clearance", type=float, required=True, help="um")
args = parser.parse_args()

TOPMETAL2 = 134
BOUNDARY = (189, 4)
FILL = 22
FILL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}
WIDE = 5.0          # um, TM2.bR
SPACE = 5.0         # um
PARALLEL = 50.0     # um

misses = 0


def result(name, ok, text):
    global misses
    if ok:
        print(f"check_gds: {name}: pass: {text}")
    else:
        print(f"FAIL: {name}: {text}")
        misses += 1


layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    print(f"FAIL: the GDS holds no cell {args.top}")
    sys.exit(1)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# KEEP-OUT
# The core is the span of the DEF's rows, as the placer and the floorplan
# check take it. The keep-out is the monitor's size in um at the core's
# north-east corner, out to the die.
with open(args.def_file) as handle:
    text = handle.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
if not rows:
    print("FAIL: the DEF holds no rows")
    sys.exit(1)
starts = sorted({int(row[1]) for row in rows})
row_height = min(upper - lower for lower, upper in zip(starts, starts[1:]))
site_width = int(rows[0][4])
core = [min(int(row[0]) for row in rows) / scale, starts[0] / scale,
        max(int(row[0]) + int(row[2]) * int(row[4]) for row in rows) / scale, (starts[-1] + row_height) / scale]
keepout = db.Box(um(core[2] - args.keepout_width), um(core[3] - args.keepout_height), um(die[2]), um(die[3]))

# The floorplan blocks the monitor's size and the clearance, rounded out to
# whole sites and rows, up to the die's corner.
sites = math.ceil((args.keepout_width + args.keepout_clearance) / (site_width / scale))
row_count = math.ceil((args.keepout_height + args.keepout_clearance) / (row_height / scale))
blocked = db.Box(um(core[2] - sites * site_width / scale), um(core[3] - row_count * row_height / scale),
                 um(die[2]), um(die[3]))

inside = 0
layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) == BOUNDARY:
        continue
    region = db.Region(top.begin_shapes_rec_overlapping(index, keepout))
    found = (region & db.Region(keepout)).count()
    if found:
        inside += found
        layers.append(f"{info.layer}/{info.datatype}")
result("keepout", inside == 0,
       f"{inside} shapes in the keep-out ({keepout.left * dbu:.2f}, {keepout.bottom * dbu:.2f}) to "
       f"({keepout.right * dbu:.2f}, {keepout.top * dbu:.2f}) um {' '.join(layers[:8])}")

# METAL FILL
# Fill is every shape on the fill datatype. It stays out of the whole blocked
# area, the clearance band round the monitor included, and lies on Metal1 to
# Metal5 only.
fill_layers = {}
fill_inside = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != FILL:
        continue
    count = sum(1 for _ in top.begin_shapes_rec(index).each())
    if count:
        fill_layers[(info.layer, info.datatype)] = count
    region = db.Region(top.begin_shapes_rec_overlapping(index, blocked))
    fill_inside += (region & db.Region(blocked)).count()
result("fill_keepout", fill_inside == 0,
       f"{fill_inside} fill shapes in the blocked keep-out ({blocked.left * dbu:.2f}, {blocked.bottom * dbu:.2f}) to "
       f"({blocked.right * dbu:.2f}, {blocked.top * dbu:.2f}) um, {sum(fill_layers.values())} fill shapes in all")

wrong = [f"{layer}/{datatype} ({count})" for (layer, datatype), count in sorted(fill_layers.items())
         if layer not in FILL_LAYERS]
drawn = ", ".join(f"{FILL_LAYERS[layer]} {count}" for (layer, _), count in sorted(fill_layers.items())
                  if layer in FILL_LAYERS)
result("fill_layers", not wrong,
       f"fill only on Metal1 to Metal5 ({drawn or 'none'}), on other layers {' '.join(wrong) or 'none'}")

# TOPMETAL2
# The chip owns TopMetal2, so the block draws none on any datatype.
topmetal2 = db.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == TOPMETAL2:
        topmetal2.insert(top.begin_shapes_rec(index))
topmetal2.merge()
result("topmetal2", topmetal2.is_empty(), f"{topmetal2.count()} TopMetal2 polygons")

# Wide TopMetal2 lines keep their spacing wherever they run side by side,
# whether the block draws any or not.
wide = topmetal2.interacting(topmetal2.sized(-um(WIDE / 2)))
narrow = topmetal2.not_interacting(topmetal2.sized(-um(WIDE / 2)))
projection = db.Region.Projection
close = wide.space_check(um(SPACE), False, projection, None, um(PARALLEL)).count()
close += wide.separation_check(narrow, um(SPACE), False, projection, None, um(PARALLEL)).count()
result("tm2_spacing", close == 0,
       f"{close} places where TopMetal2 wider than {WIDE} um runs closer than {SPACE} um to another line over {PARALLEL} um")

if misses:
    print(f"FAIL: {misses} checks missed")
    sys.exit(1)
print("check_gds: all checks pass")
