#!/usr/bin/env python3
import argparse

from top_def import Def, Lef, fail, place

TOOL = "top_over_block"


# Coordinates are sums of LEF and DEF values in um, so they are compared
# to well under the database unit of 1 nm.
EPSILON = 1e-6


def overlap(a, b):
    box = (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))
    return box if box[0] < box[2] - EPSILON and box[1] < box[3] - EPSILON else None


def inside(inner, outer):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON and
            inner[2] <= outer[2] + EPSILON and inner[3] <= outer[3] + EPSILON)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the block's")
    parser.add_argument("--instance", default="u_demod")
    parser.add_argument("--layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"])
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    layout = Def(args.def_path, lef)
    if layout.unread:
        fail(TOOL, f"{len(layout.unread)} DEF statements not read, first: {layout.unread[0]}")
    if args.instance not in layout.components:
        fail(TOOL, f"no instance {args.instance} in {args.def_path}")
    master, origin, orient = layout.components[args.instance]
    macro = lef.macros.get(master)
    if macro is None:
        fail(TOOL, f"no LEF macro {master}")

    # The block's own outline is its OVERLAP rectangles, or else its whole
    # size. Its pin shapes are where a top wire may enter it.
    size = macro["size"]
    outline = [place(box, origin, orient, size) for layer, box in macro["obs"] if layer == "OVERLAP"]
    if not outline:
        outline = [place((0, 0, size[0], size[1]), origin, orient, size)]
        print(f"{TOOL}: {master} has no OVERLAP outline, so its whole rectangle is checked")
    pins = {}
    for pin, shapes in macro["pins"].items():
        for layer, box in shapes:
            pins.setdefault(layer, []).append((pin, place(box, origin, orient, size)))

    # A via counts on every layer of its stack that is checked.
    layers = set(args.layers)
    checked = [shape for shape in layout.shapes if shape["layer"] in layers or
               (shape["kind"] == "via" and set(lef.via_layers.get(shape.get("via"), [])) & layers)]
    faults = []
    for shape in checked:
        if shape["kind"] == "pin":
            continue
        for part in outline:
            common = overlap(shape["box"], part)
            if common is None:
                continue
            if any(pin == shape["net"] and inside(common, box) for pin, box in pins.get(shape["layer"], [])):
                continue
            faults.append((shape, common))
            break

    print(f"{TOOL}: {len(checked)} shapes on {' '.join(args.layers)} against {len(outline)} outline rectangles of {args.instance}")
    for shape, common in faults[:20]:
        x0, y0, x1, y1 = common
        print(f"FAIL: {TOOL}: {shape['kind']} of net {shape['net']} on {shape['layer']} over the block at "
              f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})")
    if faults:
        fail(TOOL, f"{len(faults)} shapes over the block outside its pins")
    print(f"{TOOL}: pass: no top wire or via over the block outside its pins")


if __name__ == "__main__":
    main()
