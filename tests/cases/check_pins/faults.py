import re
import sys

pins_path, lef_path, def_path, faults = sys.argv[1:5]
pin_lines = open(pins_path).read().split("\n")
lef = open(lef_path).read()
layout = open(def_path).read()


def write(name, text):
    with open(f"{faults}/{name}", "w") as handle:
        handle.write(text)


def replaced(text, pattern, change, what):
    new, count = re.subn(pattern, change, text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"cannot plant {what}")
    return new


def pin_row(port):
    for index, line in enumerate(pin_lines):
        fields = line.split()
        if len(fields) == 6 and fields[2] == port:
            return index, fields
    sys.exit(f"no row for {port} in {pins_path}")


# LAYOUT
# fe_valid moved 2 um north along the west edge.
write("moved.def", replaced(layout, r"(^\s*- fe_valid \+ NET .*?\+ PLACED \( -?\d+ )(-?\d+)",
                            lambda match: f"{match.group(1)}{int(match.group(2)) + 2000}", "the moved pin"))

# ABSTRACT
write("layer.lef", replaced(lef, r"(^  PIN m_axis_tvalid\n.*?LAYER )Metal3( ;\n\s+RECT)", r"\1Metal4\2", "the layer"))
write("missing.lef", replaced(lef, r"^  PIN scan_in\[3\]\n.*?^  END scan_in\[3\]\n", "", "the missing pin"))

# PIN ORDER
first, first_fields = pin_row("fe_sensor[0]")
second, second_fields = pin_row("fe_sensor[1]")
swapped = list(pin_lines)
swapped[first] = swapped[first].replace("fe_sensor[0]", "fe_sensor[1]")
swapped[second] = swapped[second].replace("fe_sensor[1]", "fe_sensor[0]")
write("swapped.pins", "\n".join(swapped))

row, fields = pin_row("m_axis_tready")
if fields[0] != "east":
    sys.exit("m_axis_tready is not on the east edge")
edge = list(pin_lines)
edge[row] = "north " + edge[row][len("east  "):]
write("edge.pins", "\n".join(edge))

# fe_sensor[2] and fe_sensor[1] exchange their order numbers.
first, first_fields = pin_row("fe_sensor[2]")
second, second_fields = pin_row("fe_sensor[1]")
if first_fields[0] != second_fields[0] or int(second_fields[1]) != int(first_fields[1]) + 1:
    sys.exit("fe_sensor[2] and fe_sensor[1] are not neighbours")
order = list(pin_lines)
order[first] = pin_lines[first].replace(f" {first_fields[1]}  fe_sensor[2]", f" {second_fields[1]}  fe_sensor[2]")
order[second] = pin_lines[second].replace(f" {second_fields[1]}  fe_sensor[1]", f" {first_fields[1]}  fe_sensor[1]")
if order[first] == pin_lines[first] or order[second] == pin_lines[second]:
    sys.exit("cannot plant the order")
write("order.pins", "\n".join(order))

# Two neighbours of the west edge swapped in all three views alike, as a
# layout that placed them the other way round would give.
def exchanged(text):
    return re.sub(r"(?<![\w.\[])(fe_valid|fe_frame_start)(?![\w\[])",
                  lambda match: "fe_frame_start" if match.group(1) == "fe_valid" else "fe_valid", text)


write("renamed.pins", exchanged("\n".join(pin_lines)))
write("renamed.lef", exchanged(lef))
write("renamed.def", exchanged(layout))

# UNREADABLE INPUTS
row, fields = pin_row("pclk")
garbled = list(pin_lines)
garbled[row] = " ".join(fields[:5])
write("garbled.pins", "\n".join(garbled))
write("open.lef", replaced(lef, r"^END demod\n.*", "", "the open macro"))
write("short.def", replaced(layout, r"^(PINS )(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) + 1}", "the pin count"))
