import re
import sys

# Copies of the top DEF with TopMetal2 metal moved or added, each named after
# what the check must say of it.
good, out = sys.argv[1], sys.argv[2]
text = open(good).read()
origin = re.search(r"- u_demod demod \+ \w+ \( (-?\d+) (-?\d+) \)", text)
block_x, block_y = int(origin.group(1)), int(origin.group(2))
strap = re.compile(r"TopMetal2 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
straps = {}
for net in ("VDD", "VSS"):
    section = re.search(rf"\n    - {net} \(.*?;\n", text, re.S)
    straps[net] = sorted((int(match.group(3)), match.start() + section.start(), match.end() + section.start())
                         for match in strap.finditer(section.group(0)))
    if not straps[net]:
        sys.exit(f"faults: no {net} straps")
lowest_vdd = straps["VDD"][0][0]
lowest_vss = straps["VSS"][0]
ground = re.search(r"\n    - VSS \(.*?\+ ROUTED [^\n]*", text, re.S)


def write(name, patched):
    with open(f"{out}/{name}.def", "w") as handle:
        handle.write(patched)


def add(name, wires):
    lines = "".join(f"\n      NEW TopMetal2 {width} ( {block_x} {y} ) ( {block_x + length} {y} )"
                    for width, length, y in wires)
    write(name, text[:ground.end()] + lines + text[ground.end():])


# The lowest VSS strap 3 um above the lowest VDD strap, edge to edge.
moved = lowest_vdd + 10000 + 3000
_, start, end = lowest_vss
old = text[start:end]
new = re.sub(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
             lambda match: f"( {match.group(1)} {moved} ) ( {match.group(3)} {moved} )", old)
write("vss_strap_close", text[:start] + new + text[end:])

# A VDD strap 1 um off its place.
_, start, end = straps["VDD"][1]
old = text[start:end]
shifted = straps["VDD"][1][0] + 1000
write("vdd_strap_shifted", text[:start] + re.sub(
    r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
    lambda match: f"( {match.group(1)} {shifted} ) ( {match.group(3)} {shifted} )", old) + text[end:])

# Wide VSS wires 3 um from the lowest VDD strap, over 40 um and 60 um.
y = lowest_vdd + 5000 + 3000 + 5000
add("wide_wire_40um", [(10000, 40000, y)])
add("wide_wire_60um", [(10000, 60000, y)])
# Two narrow VSS wires 3 um apart over 200 um, 30 um clear of the straps,
# where the rule does not apply.
y = lowest_vdd + 5000 + 30000 + 1000
add("narrow_wires_200um", [(2000, 200000, y), (2000, 200000, y + 5000)])
print(f"faults: 5 copies in {out}")
