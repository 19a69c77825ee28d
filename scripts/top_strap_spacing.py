#!/usr/bin/env python3
import argparse

from top_def import Def, Lef, fail

TOOL = "top_strap_spacing"
EPSILON = 1e-6


def gap(a, b):
    # Spacing and parallel run of two rectangles that face each other along
    # one axis; None where they overlap in both or face along neither.
    x_gap = max(a[0], b[0]) - min(a[2], b[2])
    y_gap = max(a[1], b[1]) - min(a[3], b[3])
    if x_gap >= 0 and y_gap < 0:
        return x_gap, min(a[3], b[3]) - max(a[1], b[1])
    if y_gap >= 0 and x_gap < 0:
        return y_gap, min(a[2], b[2]) - max(a[0], b[0])
    return None


def box_text(box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f})".format(*box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--wide", type=float, default=5.0, help="width above which the rule applies, um")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run above which the rule applies, um")
    parser.add_argument("--spacing", type=float, default=5.0, help="spacing the rule wants, um")
    parser.add_argument("--instance", default="u_demod")
    parser.add_argument("--strap-width", type=float, default=10.0)
    parser.add_argument("--strap-pitch", type=float, default=150.0)
    parser.add_argument("--strap-offset", nargs=2, action="append", metavar=("NET", "UM"), default=[])
    args = parser.parse_args()

    lef = Lef()
    for path in args.lef:
        lef.read(path)
    layout = Def(args.def_path, lef)
    if layout.unread:
        fail(TOOL, f"{len(layout.unread)} DEF statements not read, first: {layout.unread[0]}")
    # A supply pin repeats its strap, so equal shapes of one net count once.
    shapes = []
    seen = set()
    for shape in sorted(layout.shapes, key=lambda shape: shape["kind"] == "pin"):
        key = (shape["net"], tuple(round(value, 3) for value in shape["box"]))
        if shape["layer"] == args.layer and key not in seen:
            seen.add(key)
            shapes.append(shape)
    if not shapes:
        fail(TOOL, f"no {args.layer} shapes in {args.def_path}")

    # SPACING
    # Shapes of one net that touch are one piece of metal and are not paired.
    faults = []
    pairs = 0
    for first in range(len(shapes)):
        a = shapes[first]["box"]
        for second in range(first + 1, len(shapes)):
            b = shapes[second]["box"]
            found = gap(a, b)
            if found is None:
                continue
            spacing, run = found
            if spacing < EPSILON and shapes[first]["net"] == shapes[second]["net"]:
                continue
            width_a = min(a[2] - a[0], a[3] - a[1])
            width_b = min(b[2] - b[0], b[3] - b[1])
            if max(width_a, width_b) <= args.wide + EPSILON or run <= args.run + EPSILON:
                continue
            pairs += 1
            if spacing < args.spacing - EPSILON:
                faults.append((shapes[first], shapes[second], spacing, run))
    closest = min((gap(a["box"], b["box"]) or (float("inf"), 0))[0]
                  for index, a in enumerate(shapes) for b in shapes[index + 1:]
                  if a["net"] != b["net"])
    print(f"{TOOL}: {len(shapes)} {args.layer} shapes, {pairs} wide pairs with a run over {args.run:g} um, "
          f"closest nets {closest:.3f} um apart")
    for a, b, spacing, run in faults[:20]:
        print(f"FAIL: {TOOL}: TM2.bR {a['net']} {box_text(a['box'])} and {b['net']} {box_text(b['box'])}: "
              f"{spacing:.3f} um over {run:.3f} um, wants {args.spacing:g} um")

    # STRAP POSITIONS
    # Every strap of the given nets is centred on its offset from the block's
    # lower edge plus a whole number of pitches, and has the strap width.
    misplaced = 0
    if args.strap_offset:
        if args.instance not in layout.components:
            fail(TOOL, f"no instance {args.instance}")
        master, origin, orient = layout.components[args.instance]
        if master not in lef.macros or orient != "N":
            fail(TOOL, f"{args.instance} is no unturned instance of a LEF macro")
        block_y = origin[1]
        block_width = lef.macros[master]["size"][0]
        # A strap is a wire of a supply net that crosses the whole block.
        offsets = {net: float(value) for net, value in args.strap_offset}
        straps = [shape for shape in shapes if shape["kind"] == "wire" and shape["net"] in offsets
                  and shape["box"][2] - shape["box"][0] >= block_width - EPSILON]
        for net, offset in offsets.items():
            count = 0
            for shape in straps:
                if shape["net"] != net:
                    continue
                x0, y0, x1, y1 = shape["box"]
                centre = (y0 + y1) / 2 - block_y
                steps = (centre - offset) / args.strap_pitch
                if abs(y1 - y0 - args.strap_width) > EPSILON or abs(steps - round(steps)) > EPSILON:
                    print(f"FAIL: {TOOL}: {net} strap at {centre:.3f} um from the block's lower edge, "
                          f"{y1 - y0:.3f} um wide")
                    misplaced += 1
                count += 1
            print(f"{TOOL}: {net}: {count} straps at {offset:g} um + k x {args.strap_pitch:g} um")
            if count == 0:
                fail(TOOL, f"no {net} straps")
    if faults or misplaced:
        fail(TOOL, f"{len(faults)} spacing faults, {misplaced} misplaced straps")
    print(f"{TOOL}: pass")


if __name__ == "__main__":
    main()
