import argparse
import collections
import re
import sys
import time

import klayout.db as db

# A metal-only change may redraw these GDS layers, on every datatype.
METAL_LAYERS = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2",
}

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--names", help="the kit's layer properties file, for the layer names")
parser.add_argument("--report", help="table of the layers that differ")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()
start = time.time()


def stop(message):
    print(f"compare_layers: FAIL {message}")
    sys.exit(2)


# LAYER NAMES
names = {}
if args.names:
    try:
        with open(args.names) as handle:
            text = handle.read()
    except OSError as error:
        stop(f"no layer names: {error}")
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        names[int(layer), int(datatype)] = name
    if not names:
        stop(f"no layer names in {args.names}")
    # The names file must agree with the table of metal layers above.
    for (layer, datatype), name in names.items():
        if layer in METAL_LAYERS and name.split(".")[0] != METAL_LAYERS[layer]:
            stop(f"{args.names} names {layer}/{datatype} {name}, not {METAL_LAYERS[layer]}")


def layer_name(key):
    if key in names:
        return names[key]
    if key[0] in METAL_LAYERS:
        return f"{METAL_LAYERS[key[0]]}.{key[1]}"
    return "unnamed"


# LAYOUTS
def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    top = layout.cell(args.top)
    if top is None:
        stop(f"{path} holds no cell {args.top}")
    return layout, top


old, old_top = read(args.old)
new, new_top = read(args.new)
if abs(old.dbu - new.dbu) > 1e-12:
    stop(f"database units differ, {old.dbu} and {new.dbu} um")
read_seconds = time.time() - start


# Occurrences of every cell under the top cell, for the flat shape counts.
def occurrences(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if counts[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


# Instances of every cell, keyed by their transformation, for the texts.
def placements(layout):
    result = {}
    for cell in layout.each_cell():
        entries = []
        for instance in cell.each_inst():
            array = (instance.na, instance.nb, str(instance.a), str(instance.b)) \
                if instance.is_regular_array() else ()
            entries.append((instance.cell_index, str(instance.cplx_trans), array))
        result[cell.cell_index()] = entries
    return result


# TEXTS
# Regions leave texts out, so texts are compared apart. Equal content under
# a cell gets one number from a table that both files share, and the flat
# texts are only counted where the numbers of the two top cells differ.
text_table = {}


def text_content(layout, top, index, cell_placements):
    number = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        local = sorted((shape.text.string, shape.text.x, shape.text.y)
                       for shape in cell.shapes(index).each(db.Shapes.STexts))
        children = sorted((number[child], trans, array)
                          for child, trans, array in cell_placements[cell_index] if number[child])
        if not local and not children:
            number[cell_index] = 0
            continue
        number[cell_index] = text_table.setdefault((tuple(local), tuple(children)), len(text_table) + 1)
    return number[top.cell_index()]


def flat_texts(top, index):
    texts = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[text.string, text.x, text.y] += 1
        shapes.next()
    return texts


# COMPARISON BY LAYER
# The XOR is taken of the merged areas, so shapes that are cut or joined
# otherwise but cover the same area compare the same.
store = db.DeepShapeStore()
store.threads = args.threads
sides = []
for layout, top in ((old, old_top), (new, new_top)):
    sides.append({
        "layout": layout, "top": top, "occurrence": occurrences(layout, top), "placements": placements(layout),
        "layers": {(info.layer, info.datatype): layout.layer(info) for info in layout.layer_infos()},
    })
keys = sorted(set(sides[0]["layers"]) | set(sides[1]["layers"]))

rows = []
for key in keys:
    shapes = []
    texts = []
    regions = []
    try:
        for side in sides:
            index = side["layers"].get(key)
            if index is None:
                shapes.append(0)
                texts.append(0)
                regions.append(db.Region())
                continue
            layout = side["layout"]
            shapes.append(sum(layout.cell(cell).shapes(index).size() * count
                              for cell, count in side["occurrence"].items()))
            texts.append(text_content(layout, side["top"], index, side["placements"]))
            regions.append(db.Region(side["top"].begin_shapes_rec(index), store))
        xor = (regions[0] ^ regions[1]).count()
        if texts[0] != texts[1]:
            flat = [flat_texts(side["top"], side["layers"][key]) if key in side["layers"] else collections.Counter()
                    for side in sides]
            xor += sum(((flat[0] - flat[1]) + (flat[1] - flat[0])).values())
    except RuntimeError as error:
        stop(f"layer {key[0]}/{key[1]} cannot be compared: {error}")
    metal = key[0] in METAL_LAYERS
    rows.append((key, layer_name(key), shapes[0], shapes[1], xor, metal))
    state = "same" if xor == 0 else ("differs" if metal else "differs, base layer")
    print(f"compare_layers: {layer_name(key):24s} {key[0]:3d}/{key[1]:<3d} "
          f"old {shapes[0]:9d} new {shapes[1]:9d} xor {xor:8d}  {state}", flush=True)

# RESULT
changed = [row for row in rows if row[4]]
base = [row for row in changed if not row[5]]
seconds = time.time() - start
if args.report:
    labels = [f"{row[1]} {row[0][0]}/{row[0][1]}" for row in changed]
    width = max([len("layer")] + [len(label) for label in labels])
    rule = f"{'=' * width} ========== ========== =========="
    lines = [rule, f"{'layer':{width}s} {'old':>10s} {'new':>10s} {'xor':>10s}", rule]
    for label, (key, name, old_count, new_count, xor, metal) in zip(labels, changed):
        lines.append(f"{label:{width}s} {old_count:10d} {new_count:10d} {xor:10d}")
    lines.append(rule)
    header = [".. Written by scripts/compare_layers.py (make compare-layers): the layers of",
              ".. the new GDS that differ from the old, with their shape counts. Do not edit.", ""]
    with open(args.report, "w") as handle:
        handle.write("\n".join(header + (lines if changed else ["No layer differs."])) + "\n")
print(f"compare_layers: {len(changed)} of {len(rows)} layers differ, {len(base)} of them base layers; "
      f"{seconds:.0f} s with {args.threads} threads ({read_seconds:.0f} s reading)")
if base:
    print(f"compare_layers: FAIL base layers differ: {', '.join(f'{row[1]} {row[0][0]}/{row[0][1]}' for row in base)}")
    sys.exit(1)
