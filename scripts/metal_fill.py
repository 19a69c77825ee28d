import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"metal_fill: FAIL: {message}")
    sys.exit(1)


def tile_sizes(text):
    match = re.fullmatch(r"(Metal[1-5])=([0-9.x,]+)", text)
    sizes = []
    for size in match.group(2).split(",") if match else []:
        parts = re.fullmatch(r"([0-9.]+)x([0-9.]+)", size)
        if not parts:
            break
        sizes.append((float(parts.group(1)), float(parts.group(2))))
    else:
        if sizes:
            return match.group(1), sizes
    raise argparse.ArgumentTypeError(f"tiles '{text}' are not LAYER=WxH[,WxH...]")


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="merged GDS without fill")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True, help="GDS with fill")
parser.add_argument("--list", required=True, help="fill boxes, one a line")
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tile", type=tile_sizes, action="append", required=True, help="sizes in the order they are tried")
parser.add_argument("--tile-space", type=float, required=True, help="um between fill boxes")
parser.add_argument("--signal-space", type=float, required=True, help="um to signal metal")
parser.add_argument("--guard-nets", required=True, help="nets beside clock nets that fill keeps away from, one a line")
parser.add_argument("--guard-space", type=float, required=True, help="um to clock and guarded wires on their layer")
parser.add_argument("--guard-cover", type=float, required=True, help="um beyond clock and guarded wires on the layers above and below")
parser.add_argument("--supply-space", type=float, required=True, help="um to supply wires")
parser.add_argument("--macro-space", type=float, required=True, help="um to a macro's outline on its blocked layers")
parser.add_argument("--edge-space", type=float, required=True, help="um to the die's edge")
parser.add_argument("--keepout-space", type=float, required=True, help="um to the keep-out's blockages")
parser.add_argument("--macro-layers", default="Metal1,Metal2,Metal3,Metal4", help="layers that the SRAMs block")
parser.add_argument("--grid", type=float, default=0.005, help="manufacturing grid, um")
args = parser.parse_args()

LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
LAYERS_ORDER = list(LAYERS)
DRAWING, PIN, FILL = 0, 2, 22
WINDOW = 800.0
WINDOW_STEP = 400.0

# MERGED LAYOUT
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    fail(f"the GDS holds no cell {args.top}")
dbu = layout.dbu
for index in layout.layer_indexes():
    if layout.get_info(index).datatype == FILL:
        fail(f"the merged GDS already holds fill on {layout.get_info(index)}")


def um(value):
    return int(round(value / dbu))


grid = um(args.grid)
for _, sizes in args.tile:
    for width, height in sizes:
        if um(width) % grid or um(height) % grid:
            fail(f"tile {width} x {height} um is off the {args.grid} um grid")

# DIE, MACROS AND KEEP-OUT FROM THE DEF
with open(args.def_file) as handle:
    text = handle.read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
if abs(1.0 / scale - dbu) > 1e-12:
    fail(f"DEF units {scale} per um differ from the GDS's {1 / dbu:.0f}")
die = db.Box(*[int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()])
blockages = {}
for layer, x0, y0, x1, y1 in re.findall(r"^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M):
    blockages.setdefault(layer, db.Region()).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))
for layer in LAYERS:
    if layer not in blockages:
        fail(f"the DEF holds no keep-out blockage on {layer}")
# A net's statement runs over several lines up to its semicolon, and its
# USE CLOCK may stand on any of them.
nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if nets_section is None:
    fail("the DEF has no NETS section")
clock_nets = set()
for statement in nets_section.group(1).split(";"):
    match = re.match(r"\s*- (\S+)", statement)
    if match and re.search(r"\+ USE CLOCK\b", statement):
        clock_nets.add(match.group(1).replace("\\", ""))
if not clock_nets:
    fail("the DEF marks no net as a clock")
print(f"metal_fill: {len(clock_nets)} clock nets in the DEF")
try:
    with open(args.guard_nets) as handle:
        guarded_nets = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
except OSError as error:
    fail(f"cannot read the guarded nets: {error}")
if not guarded_nets:
    fail(f"{args.guard_nets} names no net")
guarded_nets |= clock_nets

macros = db.Region()
macro_cells = set()
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
        macro_cells.add(instance.cell_index)
if macros.count() != 8:
    fail(f"{macros.count()} SRAMs in the top cell, expected 8")

# WIRES BY NET
# The DEF is read again with net names, which the merged GDS does not keep,
# to tell the supply and the guarded nets from the other wires.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.net_property_name = "net"
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
routed = db.Layout()
routed.read(args.def_file, options)
routed_top = routed.cell(args.top)
if routed_top is None:
    fail(f"the DEF holds no cell {args.top}")
if abs(routed.dbu - dbu) > 1e-12:
    fail("the DEF reads at another database unit")

supply = {layer: db.Region() for layer in LAYERS}
guarded = {layer: db.Region() for layer in LAYERS}
named = 0
found = set()
for layer, number in LAYERS.items():
    index = routed.find_layer(number, DRAWING)
    if index is None:
        continue
    for shape in routed_top.shapes(index).each():
        net = shape.property("net")
        if net is None:
            continue
        named += 1
        net = net.replace("\\", "")
        if net in ("VDD", "VSS"):
            supply[layer].insert(shape.polygon)
        elif net in guarded_nets:
            guarded[layer].insert(shape.polygon)
            found.add(net)
if named == 0:
    fail("no wire of the DEF carries a net name")
if supply["Metal1"].is_empty():
    fail("no supply rails found in the DEF")
unrouted = guarded_nets - found
if len(unrouted) > len(guarded_nets) // 10:
    fail(f"{len(unrouted)} of {len(guarded_nets)} clock and guarded nets have no wire in the DEF, such as {sorted(unrouted)[:3]}")
print(f"metal_fill: {len(found)} clock and guarded nets with wires, {len(guarded_nets) - len(found)} with none")

def spaced(boxes, space):
    bin_size = um(10.0)
    bins = {}
    kept = []
    for box in boxes:
        near = False
        for bx in range((box.left - space) // bin_size, (box.right + space) // bin_size + 1):
            for by in range((box.bottom - space) // bin_size, (box.top + space) // bin_size + 1):
                for other in bins.get((bx, by), ()):
                    dx = max(0, other.left - box.right, box.left - other.right)
                    dy = max(0, other.bottom - box.top, box.bottom - other.top)
                    if dx * dx + dy * dy < space * space:
                        near = True
                        break
                if near:
                    break
            if near:
                break
        if near:
            continue
        kept.append(box)
        for bx in range(box.left // bin_size, box.right // bin_size + 1):
            for by in range(box.bottom // bin_size, box.top // bin_size + 1):
                bins.setdefault((bx, by), []).append(box)
    return kept


# FILLABLE AREA
core_area = db.Region(die.enlarged(-um(args.edge_space), -um(args.edge_space)))
macro_layers = set(args.macro_layers.split(","))
tiles = dict(args.tile)
missing = sorted(set(LAYERS) - set(tiles))
if missing:
    fail(f"no tile size for {' '.join(missing)}")
fill_index = {}
boxes = {}
room = {}
metal = {}
for layer, number in LAYERS.items():
    shapes = db.Region()
    for datatype in (DRAWING, PIN):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = db.RecursiveShapeIterator(layout, top, index)
        if layer in macro_layers:
            iterator.unselect_cells(list(macro_cells))
        shapes.insert(iterator)
    shapes.merge()
    signal = shapes - supply[layer]
    keep_away = signal.sized(um(args.signal_space))
    keep_away += guarded[layer].sized(um(args.guard_space))
    for neighbour in LAYERS:
        if abs(LAYERS_ORDER.index(neighbour) - LAYERS_ORDER.index(layer)) == 1:
            keep_away += guarded[neighbour].sized(um(args.guard_cover))
    keep_away += supply[layer].sized(um(args.supply_space))
    keep_away += blockages[layer].sized(um(args.keepout_space))
    if layer in macro_layers:
        keep_away += macros.sized(um(args.macro_space))
    fillable = core_area - keep_away
    fillable.merge()

    # Each size fills what the larger ones left, a fill spacing away from
    # them. Fill goes into the top cell as plain boxes, each shrunk onto the
    # manufacturing grid, so the fill cell and its instances go again.
    placed = []
    remaining = fillable
    for width, height in tiles[layer]:
        fill_cell = layout.create_cell(f"fill_{layer}")
        box = db.Box(0, 0, um(width), um(height))
        fill_cell.shapes(layout.layer(number, FILL)).insert(box)
        step_x = db.Vector(um(width + args.tile_space), 0)
        step_y = db.Vector(0, um(height + args.tile_space))
        top.fill_region(remaining, fill_cell.cell_index(), box, step_x, step_y, None)
        added = []
        for instance in list(top.each_inst()):
            if instance.cell_index != fill_cell.cell_index():
                continue
            for trans in instance.cell_inst.each_trans():
                item = box.transformed(trans)
                left = -(-item.left // grid) * grid
                bottom = -(-item.bottom // grid) * grid
                right = item.right // grid * grid
                upper = item.top // grid * grid
                added.append(db.Box(left, bottom, right, upper))
            instance.delete()
        fill_cell.delete()
        placed += added
        remaining = remaining - db.Region(added).sized(um(args.tile_space), um(args.tile_space), 5)

    # Each polygon of the region gets its own origin, so boxes of two
    # polygons that nearly touch can stand closer than the fill spacing.
    # The larger and earlier box stays.
    placed = spaced(placed, um(args.tile_space))
    layer_index = layout.layer(number, FILL)
    for item in placed:
        top.shapes(layer_index).insert(item)
    fill_index[layer] = layer_index
    boxes[layer] = placed
    room[layer] = fillable
    metal[layer] = shapes + supply[layer]
    print(f"metal_fill: {layer}: {len(placed)} boxes, "
          f"{sum(item.area() for item in placed) * dbu * dbu:.0f} um2 of {fillable.area() * dbu * dbu:.0f} um2 fillable")

# FILL LIST
with open(args.list, "w") as handle:
    handle.write("# fill boxes: layer x0 y0 x1 y1 (um), written by scripts/metal_fill.py\n")
    for layer in LAYERS:
        for item in sorted(boxes[layer], key=lambda value: (value.left, value.bottom)):
            handle.write(f"{layer} {item.left * dbu:.3f} {item.bottom * dbu:.3f} {item.right * dbu:.3f} {item.top * dbu:.3f}\n")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)

# DENSITY ESTIMATE
# Drawn metal and fill over the die, over the block without the keep-out,
# and in the deck's windows of 800 um at a 400 um step with the last row and
# column on the die's edge. An SRAM's own metal is taken as spread evenly
# over its outline, which keeps the estimate quick.
die_area = die.area()
keepout = blockages["Metal1"] & db.Region(die)
block_area = die_area - keepout.area()
sram_metal = {}
for cell_index in macro_cells:
    cell = layout.cell(cell_index)
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, DRAWING)
        region = db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()
        sram_metal[(cell_index, layer)] = region.merged().area() / cell.bbox().area()


def windows():
    xs = [die.left + um(WINDOW_STEP) * step for step in range(int((die.width() - um(WINDOW)) // um(WINDOW_STEP)) + 1)]
    ys = [die.bottom + um(WINDOW_STEP) * step for step in range(int((die.height() - um(WINDOW)) // um(WINDOW_STEP)) + 1)]
    if xs[-1] + um(WINDOW) < die.right:
        xs.append(die.right - um(WINDOW))
    if ys[-1] + um(WINDOW) < die.top:
        ys.append(die.top - um(WINDOW))
    return [db.Box(x, y, x + um(WINDOW), y + um(WINDOW)) for y in ys for x in xs]


def metal_area(region, layer, area):
    total = (region & db.Region(area)).area()
    for instance in top.each_inst():
        if instance.cell_index in macro_cells:
            total += sram_metal[(instance.cell_index, layer)] * (instance.bbox() & area).area()
    return total


for layer, number in LAYERS.items():
    drawn = db.Region()
    index = layout.find_layer(number, DRAWING)
    if index is not None:
        iterator = db.RecursiveShapeIterator(layout, top, index)
        iterator.unselect_cells(list(macro_cells))
        drawn.insert(iterator)
    drawn.merge()
    filled = (drawn + db.Region(boxes[layer])).merged()
    # Density before and after the fill, and the bound that filling every
    # fillable um2 would give, over the die, the block without the keep-out
    # and each window.
    rows = [("die", die, die_area), ("block", die, block_area)]
    rows += [(f"window ({window.left * dbu:.0f}, {window.bottom * dbu:.0f})", window, window.area()) for window in windows()]
    for name, area, share in rows:
        before = metal_area(drawn, layer, area)
        after = metal_area(filled, layer, area)
        bound = before + (room[layer] & db.Region(area)).area()
        print(f"metal_fill: {layer} {name}: {100 * before / share:.2f}% -> {100 * after / share:.2f}%, "
              f"at most {100 * bound / share:.2f}%")
print(f"metal_fill: {args.out}: {sum(len(value) for value in boxes.values())} fill boxes")
