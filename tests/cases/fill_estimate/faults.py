import re
import sys

import klayout.db as db

gds, def_path, fill, faults = sys.argv[1:5]
layout = db.Layout()
layout.read(gds)
top = layout.cell("demod")
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# PLATE OVER THE LOGIC
# Metal2 to Metal4 filled solid 0.3 um clear of every wire and fill box,
# outside the SRAMs and the keep-out, which no timing or power margin
# survives. The SRAMs' own layouts are skipped, as nothing is drawn over
# them, and the keep-out is the DEF's Metal2 blockage.
layers = {"Metal2": 10, "Metal3": 30, "Metal4": 50}
srams = [inst.cell.cell_index() for inst in top.each_inst() if inst.cell.name.startswith("RM_IHPSG13")]
outside = db.Region(top.bbox()).sized(-um(1.0))
for inst in top.each_inst():
    if inst.cell.cell_index() in srams:
        outside -= db.Region(inst.bbox()).sized(um(1.0))
text = open(def_path).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
for corners in re.findall(r"^ *- LAYER Metal2 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M):
    outside -= db.Region(db.Box(*(um(int(value) / scale) for value in corners)))
lines = open(fill).read().splitlines()

# SHORT
# One box over the first Metal3 wire outside the SRAMs, which ties the fill
# to a signal net.
metal = db.Region()
index = layout.find_layer(30, 0)
shapes = top.begin_shapes_rec(index)
shapes.unselect_cells(srams)
metal.insert(shapes)
wire = next((metal & outside).each()).bbox()
short = f"Metal3 {wire.left * dbu:.3f} {wire.bottom * dbu:.3f} {wire.right * dbu:.3f} {wire.top * dbu:.3f}"
open(f"{faults}/short.fill.txt", "w").write("\n".join(lines + [short]) + "\n")
print(f"short: {short}")

for name, number in layers.items():
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != 25:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(srams)
            metal.insert(shapes)
    for line in lines:
        fields = line.split()
        if fields and fields[0] == name:
            metal.insert(db.Box(*(um(float(value)) for value in fields[1:5])))
    solid = outside - metal.sized(um(0.3))
    count = 0
    for piece in solid.decompose_trapezoids_to_region().each():
        box = piece.bbox()
        if piece.area() != box.area():
            sys.exit(f"plate {name}: a piece is no rectangle")
        lines.append(f"{name} {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}")
        count += 1
    print(f"plate {name}: {count} boxes, {solid.area() * dbu * dbu:.0f} um2")
open(f"{faults}/plate.fill.txt", "w").write("\n".join(lines) + "\n")
