import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"stream_gds: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
args = parser.parse_args()

# CELL LAYOUTS
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
known = {cell.name for library in libraries for cell in library.each_cell()}

# DEF WITH LEF
# LEF files are named by full path, because the reader otherwise looks for
# them beside the DEF and drops every via it cannot resolve with a warning.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = libraries
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    fail(f"the DEF holds no cell {args.top}")

# Every component's master must come from a cell layout, not from its LEF
# view. Vias are cells of the DEF reader's own and are counted apart.
with open(args.def_file) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))
missing = sorted(masters - known)
if missing:
    fail(f"{len(missing)} masters have no GDS: {' '.join(missing[:10])}")
vias = sum(1 for instance in top.each_inst() if layout.cell(instance.cell_index).name.lower().startswith("via"))
if vias == 0:
    fail("no vias in the top cell")

# PINS
# Block pins are drawn on the pin purpose with a label of the port's name on
# the text purpose, which the extractor needs to find the ports.
pin_layers = {}
for info in layout.layer_infos():
    if info.datatype in (2, 25):
        pin_layers.setdefault(info.datatype, []).append(layout.layer(info))
pins = sum(top.shapes(index).size() for index in pin_layers.get(2, []))
labels = sum(1 for index in pin_layers.get(25, []) for shape in top.shapes(index).each() if shape.is_text())
if pins == 0 or labels == 0:
    fail(f"{pins} pin shapes and {labels} pin labels in the top cell")

# Without time stamps the same layout streams to the same bytes, so the
# release can give a checksum that a rebuild repeats.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.out, options)
print(f"stream_gds: {args.out}: {len(masters)} masters, {vias} vias, {pins} pin shapes, {labels} pin labels")
