import re
import sys

# Copies of the top DEF, each with one planted shape, named after what the
# check must say of it.
good, out, block_lef = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(good).read()
lef = open(block_lef).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
overlap = re.search(r"LAYER OVERLAP ;\n((?:\s*RECT [^;]*;\n)+)", lef)
if not size or not overlap:
    sys.exit("faults: no size or OVERLAP outline in the block's abstract")
block_width, block_height = float(size.group(1)), float(size.group(2))
rects = [[float(value) for value in line.split()[1:5]] for line in overlap.group(1).strip().split("\n")]
# The notch of the L starts at the narrower rectangle's east edge and the
# lower one's north edge.
notch_x = min(rect[2] for rect in rects)
notch_y = min(rect[3] for rect in rects)
origin = re.search(r"- u_demod demod \+ \w+ \( (-?\d+) (-?\d+) \)", text)
block_x, block_y = int(origin.group(1)), int(origin.group(2))
routed = re.search(r"(    - clk \( PIN clk \).*?\n      \+ ROUTED [^\n]*?)( ;\n)", text, re.S)
if not routed:
    sys.exit("faults: no routed clk net")
pin_end = re.search(r"\+ ROUTED Metal3 \( (-?\d+) (-?\d+) \) \( (-?\d+) \* \)", routed.group(1))
if not pin_end:
    sys.exit("faults: clk is no single Metal3 run")


def plant(name, addition):
    patched = text[:routed.end(1)] + "\n      " + addition + routed.group(2) + text[routed.end():]
    with open(f"{out}/{name}.def", "w") as handle:
        handle.write(patched)


def at(x_um, y_um):
    return block_x + int(x_um * 1000), block_y + int(y_um * 1000)


x0, y0 = at(800, 400)
x1, _ = at(900, 400)
plant("metal4_over_block", f"NEW Metal4 ( {x0} {y0} ) ( {x1} * )")
plant("via_over_block", f"NEW Metal2 ( {x0} {y0} ) Via2_YX")
run_x, run_y = int(pin_end.group(3)), int(pin_end.group(2))
plant("metal3_past_pin", f"NEW Metal3 ( {run_x} {run_y} ) ( {run_x + 2000} * )")
x0, y0 = at(notch_x + 10, (notch_y + block_height) / 2)
x1, _ = at(block_width - 10, (notch_y + block_height) / 2)
plant("metal4_in_corner", f"NEW Metal4 ( {x0} {y0} ) ( {x1} * )")
print(f"faults: 4 copies in {out}")
