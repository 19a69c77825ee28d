import sys

import klayout.db as db

good, faults, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(good)
top = layout.cell(top_name)
dbu = layout.dbu
die = top.bbox()


def um(value):
    return int(round(value / dbu))


def planted(name, layer, boxes):
    index = layout.layer(layer, 0)
    shapes = [top.shapes(index).insert(box) for box in boxes]
    layout.write(f"{faults}/{name}.gds")
    for shape in shapes:
        top.shapes(index).erase(shape)


# A Metal2 wire in the north-east corner.
planted("wire_in_keepout", 10, [db.Box(die.right - um(40), die.top - um(40), die.right - um(20), die.top - um(39))])

# A narrow TopMetal2 strap over the south-west of the block.
planted("topmetal2_strap", 134, [db.Box(um(20), um(100), um(400), um(102))])

# Two 6 um TopMetal2 lines 4 um apart over 60 um, clear of each other's ends.
planted("topmetal2_close", 134, [db.Box(um(100), um(200), um(160), um(206)),
                                 db.Box(um(100), um(210), um(160), um(216))])

# The same lines 6 um apart, which the spacing rule allows.
planted("topmetal2_spaced", 134, [db.Box(um(100), um(200), um(160), um(206)),
                                  db.Box(um(100), um(212), um(160), um(218))])
