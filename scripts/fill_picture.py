import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layers", required=True, help="the kit's layer properties")
parser.add_argument("--box", required=True, help="x0,y0,x1,y1 in um")
parser.add_argument("--show", default="8/0,8/22,10/0,10/22", help="layer/datatype pairs to draw")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Only the named layers are drawn, each in the kit's own colours, so drawn
# metal and fill of a layer stand side by side.
view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
show = {tuple(int(part) for part in pair.split("/")) for pair in args.show.split(",")}
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in show
view.max_hier()
x0, y0, x1, y1 = (float(value) for value in args.box.split(","))
view.zoom_box(db.DBox(x0, y0, x1, y1))
height = int(args.width * (y1 - y0) / (x1 - x0))
view.save_image(args.out, args.width, height)
print(f"fill_picture: {args.out}, {args.width} x {height} pixels, ({x0}, {y0}) to ({x1}, {y1}) um")
