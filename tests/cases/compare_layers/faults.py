import sys

import klayout.db as db

good, faults, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(good)
top = layout.cell(top_name)
step = int(round(1.0 / layout.dbu))


# A planted change must alter the flat shapes around its box.
def visible(cell, index, box, change):
    window = box.enlarged(step * 2, step * 2)
    before = db.Region(cell.begin_shapes_rec_overlapping(index, window)) & db.Region(window)
    undo = change()
    after = db.Region(cell.begin_shapes_rec_overlapping(index, window)) & db.Region(window)
    if (before ^ after).is_empty():
        sys.exit(f"the change at {box} leaves {layout.get_info(index)} of {cell.name} as it was")
    return undo


# A box clear of the cell's boundary, since shapes on the boundary can hide
# under the shapes of the cells that abut it.
def inner_box(cell, index):
    boundary = cell.bbox_per_layer(layout.layer(189, 4))
    outline = (cell.bbox() if boundary.empty() else boundary).enlarged(-step // 10, -step // 10)
    for shape in cell.shapes(index).each(db.Shapes.SBoxes):
        if outline.contains(shape.box.p1) and outline.contains(shape.box.p2):
            return shape
    sys.exit(f"{cell.name} has no box inside its outline on {layout.get_info(index)}")


def move(cell, index, dx):
    shape = inner_box(cell, index)
    box = shape.box

    def change():
        shape.box = box.moved(dx, 0)
        return lambda: setattr(shape, "box", box)
    return visible(cell, index, box, change)


def rename(cell, index, string):
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        shape.text = db.Text(string, text.trans)
        return lambda: setattr(shape, "text", text)
    sys.exit(f"{cell.name} has no text on {layout.get_info(index)}")


def write(name, *undos):
    layout.write(f"{faults}/{name}.gds")
    for undo in undos:
        undo()
    print(f"{name}.gds written")


# One Metal2 shape of the top cell moved by 1 um and one of its Metal2
# labels renamed, which a metal-only change may do.
metal2 = layout.layer(10, 0)
write("metal_changed", move(top, metal2, step), rename(top, layout.layer(10, 25), "metal_probe"))

# One Activ shape of a standard cell moved by 0.1 um, in every instance.
write("activ_moved", move(layout.cell("sg13g2_inv_1"), layout.layer(1, 0), step // 10))

# One label of the SRAM's column control renamed on TEXT.
write("base_text", rename(layout.cell("RM_IHPSG13_1P_COLCTRL2"), layout.layer(63, 0), "text_probe"))

# Two small layouts, the second with a layer that the first lacks.
for name, layers in (("small_old", [(8, 0)]), ("small_new", [(8, 0), (5, 2)])):
    small = db.Layout()
    cell = small.create_cell(top_name)
    for layer, datatype in layers:
        cell.shapes(small.layer(layer, datatype)).insert(db.Box(0, 0, step, step))
    small.write(f"{faults}/{name}.gds")
    print(f"{name}.gds written")

# The release's GDS cut off after its first megabyte.
with open(good, "rb") as source, open(f"{faults}/truncated.gds", "wb") as target:
    target.write(source.read(1 << 20))
print("truncated.gds written")
