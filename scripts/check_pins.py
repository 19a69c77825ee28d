import argparse
import re
import sys

EDGES = ("west", "south", "east", "north")
PIN_HEADER = ["edge", "order", "port", "layer", "x_um", "y_um"]


class Unreadable(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


# PIN ORDER FILE
def read_pin_file(path):
    lines = read_text(path, "pin order file").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split() != PIN_HEADER:
        raise Unreadable(f"{path}:1: the header is not '{' '.join(PIN_HEADER)}'")
    ports = {}
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{line_number}"
        fields = line.split()
        if len(fields) != 6 or fields[0] not in EDGES or not fields[1].isdigit():
            raise Unreadable(f"{where}: unparsed line '{line}'")
        edge, order, name, layer = fields[0], int(fields[1]), fields[2], fields[3]
        x, y = number(fields[4], where), number(fields[5], where)
        if name in ports:
            raise Unreadable(f"{where}: port {name} is listed twice")
        ports[name] = {"edge": edge, "order": order, "layer": layer, "x": x, "y": y}
        rows.append((edge, order, name, x if edge in ("south", "north") else y))
    if not ports:
        raise Unreadable(f"{path}: no ports below the header")
    return ports, rows


def order_problems(rows):
    problems = []
    for edge in EDGES:
        previous = None
        for _, order, name, position in sorted(row for row in rows if row[0] == edge):
            if previous is not None and order == previous[0]:
                problems.append(f"{name}: pin file gives it order {order} on the {edge} edge, as {previous[1]}")
            elif previous is not None and position < previous[2]:
                problems.append(f"{name}: pin file orders it after {previous[1]} on the {edge} edge, but it lies before it")
            previous = (order, name, position)
    return problems


def kept_order_problems(listed, kept_rows, kept_path):
    # The edge, order and port columns must be release 3.1's.
    kept = {name: (edge, order) for edge, order, name, _ in kept_rows}
    problems = []
    for name in sorted(set(listed) | set(kept)):
        if name not in listed:
            problems.append(f"{name}: in {kept_path}, not in the pin file")
        elif name not in kept:
            problems.append(f"{name}: in the pin file, not in {kept_path}")
        elif (listed[name]["edge"], listed[name]["order"]) != kept[name]:
            problems.append(f"{name}: {listed[name]['edge']} {listed[name]['order']} in the pin file, "
                            f"{kept[name][0]} {kept[name][1]} in {kept_path}")
    return problems


# LEF ABSTRACT
def read_lef(path):
    text = read_text(path, "LEF abstract")
    tokens = [(token, line_number)
              for line_number, line in enumerate(text.split("\n"), start=1)
              for token in line.split("#", 1)[0].split()]
    index = 0

    def where():
        line = tokens[index][1] if index < len(tokens) else (tokens[-1][1] if tokens else 0)
        return f"{path}:{line}"

    def statement():
        nonlocal index
        start = index
        while index < len(tokens) and tokens[index][0] != ";":
            index += 1
        if index == len(tokens):
            raise Unreadable(f"{path}:{tokens[start][1]}: '{tokens[start][0]}' has no closing ';'")
        index += 1
        return [token for token, _ in tokens[start:index - 1]]

    def expect_end(name):
        nonlocal index
        if index + 1 >= len(tokens) or tokens[index][0] != "END" or tokens[index + 1][0] != name:
            raise Unreadable(f"{where()}: expected 'END {name}'")
        index += 2

    def shapes(section):
        # Statements of a PORT or OBS up to its END, with the shapes by layer.
        nonlocal index
        found = []
        layer = None
        while True:
            if index >= len(tokens):
                raise Unreadable(f"{path}: {section} is not closed")
            keyword = tokens[index][0]
            if keyword == "END":
                index += 1
                return found
            line = where()
            fields = statement()
            if keyword == "LAYER" and len(fields) >= 2:
                layer = fields[1]
            elif keyword in ("RECT", "POLYGON"):
                values = [number(value, line) for value in fields[1:] if value not in ("MASK", "ITERATE")]
                if fields[1:2] == ["MASK"]:
                    values = values[1:]
                if layer is None or len(values) < 4 or len(values) % 2:
                    raise Unreadable(f"{line}: unparsed shape '{' '.join(fields)}'")
                xs, ys = values[0::2], values[1::2]
                found.append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("CLASS", "WIDTH", "VIA", "DESIGNRULEWIDTH", "SPACING"):
                pass
            else:
                raise Unreadable(f"{line}: unparsed statement '{' '.join(fields)}' in {section}")

    size = None
    pins = {}
    macros = 0
    while index < len(tokens):
        keyword = tokens[index][0]
        line = where()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif keyword == "UNITS":
            index += 1
            while index < len(tokens) and tokens[index][0] != "END":
                statement()
            expect_end("UNITS")
        elif keyword == "END" and index + 1 < len(tokens) and tokens[index + 1][0] == "LIBRARY":
            index += 2
        elif keyword == "MACRO":
            if index + 1 >= len(tokens):
                raise Unreadable(f"{line}: MACRO without a name")
            macro = tokens[index + 1][0]
            macros += 1
            index += 2
            while True:
                if index >= len(tokens):
                    raise Unreadable(f"{path}: MACRO {macro} is not closed")
                keyword = tokens[index][0]
                line = where()
                if keyword == "END":
                    expect_end(macro)
                    break
                if keyword == "PIN":
                    name = tokens[index + 1][0]
                    index += 2
                    pin = {"direction": None, "use": "SIGNAL", "shapes": [], "ports": 0}
                    while True:
                        if index >= len(tokens):
                            raise Unreadable(f"{path}: PIN {name} is not closed")
                        keyword = tokens[index][0]
                        line = where()
                        if keyword == "END":
                            expect_end(name)
                            break
                        if keyword == "PORT":
                            index += 1
                            pin["ports"] += 1
                            pin["shapes"] += shapes(f"a PORT of PIN {name}")
                            continue
                        fields = statement()
                        if keyword == "DIRECTION" and len(fields) >= 2:
                            pin["direction"] = fields[1]
                        elif keyword == "USE" and len(fields) == 2:
                            pin["use"] = fields[1]
                        elif keyword.startswith("ANTENNA") or keyword in (
                                "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                "MUSTJOIN", "PROPERTY"):
                            pass
                        else:
                            raise Unreadable(f"{line}: unparsed statement '{' '.join(fields)}' in PIN {name}")
                    if name in pins:
                        raise Unreadable(f"{line}: PIN {name} is declared twice")
                    pins[name] = pin
                elif keyword == "OBS":
                    index += 1
                    shapes("OBS")
                else:
                    fields = statement()
                    if keyword == "SIZE":
                        if len(fields) != 4 or fields[2] != "BY":
                            raise Unreadable(f"{line}: unparsed SIZE '{' '.join(fields)}'")
                        size = (number(fields[1], line), number(fields[3], line))
                    elif keyword == "ORIGIN":
                        if len(fields) != 3 or number(fields[1], line) != 0 or number(fields[2], line) != 0:
                            raise Unreadable(f"{line}: ORIGIN other than 0 0 is not handled")
                    elif keyword not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                        raise Unreadable(f"{line}: unparsed statement '{' '.join(fields)}' in MACRO {macro}")
        else:
            raise Unreadable(f"{line}: unparsed statement starting '{keyword}'")
    if macros != 1:
        raise Unreadable(f"{path}: {macros} MACROs, wanted one")
    if size is None:
        raise Unreadable(f"{path}: the MACRO has no SIZE")
    if not pins:
        raise Unreadable(f"{path}: the MACRO has no PIN")
    signals = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise Unreadable(f"{path}: PIN {name} has no shape")
        signals[name] = {"direction": pin["direction"], "shapes": pin["shapes"]}
    return (0.0, 0.0) + size, signals


# DEF LAYOUT
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if die is None:
        raise Unreadable(f"{path}: no DIEAREA")
    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(points) < 2:
        raise Unreadable(f"{path}: unparsed DIEAREA '{die.group(1).strip()}'")
    xs = [int(x) / scale for x, _ in points]
    ys = [int(y) / scale for _, y in points]
    outline = (min(xs), min(ys), max(xs), max(ys))

    start = re.search(r"^\s*PINS\s+(\d+)\s*;", text, re.M)
    if start is None:
        raise Unreadable(f"{path}: no PINS section")
    end = re.compile(r"^\s*END\s+PINS\b", re.M).search(text, start.end())
    if end is None:
        raise Unreadable(f"{path}: the PINS section has no END PINS")
    first_line = text.count("\n", 0, start.end()) + 1
    section = text[start.end():end.start()]
    declared = int(start.group(1))

    signals = {}
    count = 0
    offset = 0
    for body in section.split(";"):
        line = f"{path}:{first_line + section.count(chr(10), 0, offset)}"
        offset += len(body) + 1
        tokens = body.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{line}: unparsed text in PINS '{' '.join(tokens[:6])}'")
        count += 1
        name = tokens[1]
        pin = {"direction": None, "special": False, "use": "SIGNAL", "ports": []}
        port = None
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                raise Unreadable(f"{line}: unparsed '{tokens[position]}' in pin {name}")
            keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
            arguments = []
            position += 2
            while position < len(tokens) and tokens[position] != "+":
                arguments.append(tokens[position])
                position += 1
            if keyword == "PORT":
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
                continue
            if keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER") and port is None:
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
            if keyword == "NET":
                pass
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION" and len(arguments) == 1:
                pin["direction"] = arguments[0]
            elif keyword == "USE" and len(arguments) == 1:
                pin["use"] = arguments[0]
            elif keyword in ("LAYER", "POLYGON"):
                values = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(arguments))
                if not arguments or len(values) < 2:
                    raise Unreadable(f"{line}: unparsed {keyword} of pin {name}")
                port["shapes"].append((arguments[0], [(int(x), int(y)) for x, y in values]))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                placed = re.fullmatch(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(arguments))
                if placed is None or placed.group(3) not in ORIENTATIONS:
                    raise Unreadable(f"{line}: unparsed location of pin {name}")
                port["location"] = (int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif keyword == "VIA" or keyword.startswith("ANTENNA") or keyword in (
                    "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                pass
            else:
                raise Unreadable(f"{line}: unparsed '+ {keyword}' in pin {name}")
        if name in signals:
            raise Unreadable(f"{line}: pin {name} is listed twice")
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = []
        for port in pin["ports"]:
            if port["shapes"] and port["location"] is None:
                raise Unreadable(f"{line}: pin {name} has a shape but no location")
            if port["location"] is None:
                continue
            x0, y0, orientation = port["location"]
            turn = ORIENTATIONS[orientation]
            for layer, corners in port["shapes"]:
                moved = [turn(x, y) for x, y in corners]
                xs = [(x0 + x) / scale for x, _ in moved]
                ys = [(y0 + y) / scale for _, y in moved]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not shapes:
            raise Unreadable(f"{line}: pin {name} has no placed shape")
        signals[name] = {"direction": pin["direction"], "shapes": shapes}
    if count != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins and lists {count}")
    return outline, signals


# COMPARISON
def describe(shapes, outline, tolerance):
    layers = sorted({shape[0] for shape in shapes})
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    edges = []
    if x0 <= outline[0] + tolerance:
        edges.append("west")
    if x1 >= outline[2] - tolerance:
        edges.append("east")
    if y0 <= outline[1] + tolerance:
        edges.append("south")
    if y1 >= outline[3] - tolerance:
        edges.append("north")
    return {"layer": " and ".join(layers), "edge": " and ".join(edges) or "no edge",
            "x": (x0 + x1) / 2, "y": (y0 + y1) / 2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", default="build/demod/views/demod.pins")
    parser.add_argument("--lef", default="build/demod/views/demod.lef")
    parser.add_argument("--def", dest="def_file", default="build/demod/final/demod.def")
    parser.add_argument("--kept-order", default="flow/demod/pin_order_3.1.txt", help="the pin order view whose edges and order are kept")
    parser.add_argument("--tolerance", type=float, default=0.001, help="um")
    args = parser.parse_args()

    try:
        listed, rows = read_pin_file(args.pins)
        lef_outline, lef_pins = read_lef(args.lef)
        def_outline, def_pins = read_def(args.def_file)
        _, kept_rows = read_pin_file(args.kept_order)
    except Unreadable as error:
        print(f"FAIL: {error}")
        return 2

    slack = args.tolerance + 1e-9
    problems = []
    if any(abs(a - b) > slack for a, b in zip(lef_outline, def_outline)):
        problems.append("outline: the abstract is {:.3f} x {:.3f} um, the DEF die ({:.3f} {:.3f}) ({:.3f} {:.3f})"
                        .format(lef_outline[2], lef_outline[3], *def_outline))

    sources = {"pin file": set(listed), "abstract": set(lef_pins), "DEF": set(def_pins)}
    for name in sorted(set.union(*sources.values())):
        missing = [source for source, names in sources.items() if name not in names]
        if missing:
            present = [source for source in sources if source not in missing]
            problems.append(f"{name}: in the {' and '.join(present)}, not in the {' and '.join(missing)}")

    for name in sorted(set.intersection(*sources.values())):
        views = {"pin file": listed[name],
                 "abstract": describe(lef_pins[name]["shapes"], lef_outline, slack),
                 "DEF": describe(def_pins[name]["shapes"], def_outline, slack)}
        for field in ("edge", "layer"):
            values = {source: view[field] for source, view in views.items()}
            if len(set(values.values())) > 1:
                problems.append(f"{name}: {field} " + ", ".join(f"{value} in the {source}" for source, value in values.items()))
        for field in ("x", "y"):
            values = {source: view[field] for source, view in views.items()}
            if max(values.values()) - min(values.values()) > slack:
                problems.append(f"{name}: {field} " + ", ".join(f"{value:.3f} um in the {source}" for source, value in values.items()))
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            problems.append(f"{name}: direction {lef_pins[name]['direction']} in the abstract, {def_pins[name]['direction']} in the DEF")

    problems += order_problems(rows)
    problems += kept_order_problems(listed, kept_rows, args.kept_order)

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"check_pins: {len(problems)} disagreement{'s' if len(problems) > 1 else ''}")
        return 1
    print(f"check_pins: {len(listed)} ports agree in {args.pins}, {args.lef} and {args.def_file}, "
          f"in the edges and order of {args.kept_order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
