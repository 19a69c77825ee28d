#!/usr/bin/env python3
import argparse
import math
import re
import sys
import time
from collections import defaultdict, namedtuple
from pathlib import Path

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
WORST = 10
LISTED = 20
GRID = 4000  # dbu, bucket of the shape index
# The drop analysis merges each node into the nodes of the same metal within
# half its node pitch, which is at most 10 um, so a via's rows can end up to
# 5 um off the via's own cuts and away from each other.
VIA_REACH = 5.0  # um

Segment = namedtuple("Segment", "share layer line start end current width limit shape")
Via = namedtuple("Via", "share cut at current cuts limit rows name")
Pin = namedtuple("Pin", "share instance pin current vias cuts limit")


class ReadError(Exception):
    pass


# TOKENS
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|\S+')


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise ReadError(f"no {what} at {path}")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise ReadError(f"{what} {path} is empty")
    return text


def tokens_of(text):
    return [token for token in TOKEN.findall(text) if not token.startswith("#")]


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def closing(tokens, start, name, path):
    for index in range(start, len(tokens) - 1):
        if tokens[index] == "END" and tokens[index + 1] == name:
            return index + 2
    raise ReadError(f"{path}: {name} has no END {name}")


def value_of(text, path):
    try:
        return float(text)
    except ValueError:
        raise ReadError(f"{path}: cannot read number {text!r}")


def to_dbu(text, dbu, path):
    return int(round(value_of(text, path) * dbu))


# GEOMETRY
def polygon_rects(points, path):
    closed = points + points[:1]
    edges = []
    for (x0, y0), (x1, y1) in zip(closed, closed[1:]):
        if x0 != x1 and y0 != y1:
            raise ReadError(f"{path}: polygon with a diagonal edge from ({x0} {y0}) to ({x1} {y1})")
        if y0 != y1:
            edges.append((x0, min(y0, y1), max(y0, y1)))
    rects = []
    levels = sorted({y for _, y in points})
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low and high <= top)
        rects.extend((left, low, right, high) for left, right in zip(crossings[0::2], crossings[1::2]) if right > left)
    return rects


def rects_of(keyword, points, path):
    if keyword == "POLYGON" and len(points) > 2:
        return polygon_rects(points, path)
    if keyword != "RECT" or len(points) != 2:
        raise ReadError(f"{path}: cannot read {keyword} {points}")
    (x0, y0), (x1, y1) = points
    return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]


def oriented(rect, orient, width, height, path):
    x0, y0, x1, y1 = rect
    if orient == "N":
        return x0, y0, x1, y1
    if orient == "S":
        return width - x1, height - y1, width - x0, height - y0
    if orient == "FN":
        return width - x1, y0, width - x0, y1
    if orient == "FS":
        return x0, height - y1, x1, height - y0
    raise ReadError(f"{path}: orientation {orient} is not read by this check")


def touches(rects, others):
    return any(a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3] for a in rects for b in others)


class Shapes:
    """Rectangles of one net on one layer, bucketed on a grid."""

    def __init__(self):
        self.rects = []
        self.grid = defaultdict(list)

    def add(self, rect, owner):
        x0, y0, x1, y1 = rect
        self.rects.append((x0, y0, x1, y1, owner))
        for column in range(x0 // GRID, x1 // GRID + 1):
            for row in range(y0 // GRID, y1 // GRID + 1):
                self.grid[column, row].append(len(self.rects) - 1)

    def near(self, x0, y0, x1, y1):
        found = set()
        for column in range(min(x0, x1) // GRID, max(x0, x1) // GRID + 1):
            for row in range(min(y0, y1) // GRID, max(y0, y1) // GRID + 1):
                found.update(self.grid.get((column, row), ()))
        return [self.rects[index] for index in found]

    def holding(self, x, y):
        return [rect for rect in self.near(x, y, x, y) if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]


def segment_width(shapes, x0, y0, x1, y1):
    """Narrowest width along a segment over the shapes that cover it, or None.

    The width is taken across the segment's longer axis, as the drop
    analysis takes it. Where shapes overlap, each stretch of the segment
    takes the widest shape over it.
    """
    dx, dy = x1 - x0, y1 - y0
    along_x = abs(dx) > abs(dy)
    pieces = []
    for rx0, ry0, rx1, ry1, owner in shapes.near(x0, y0, x1, y1):
        low, high = 0.0, 1.0
        for step, room in ((-dx, x0 - rx0), (dx, rx1 - x0), (-dy, y0 - ry0), (dy, ry1 - y0)):
            if step == 0 and room < 0:
                low, high = 1.0, 0.0
            elif step < 0:
                low = max(low, room / step)
            elif step > 0:
                high = min(high, room / step)
        if high > low:
            pieces.append((low, high, ry1 - ry0 if along_x else rx1 - rx0, owner))
    ends = sorted({0.0, 1.0} | {piece[0] for piece in pieces} | {piece[1] for piece in pieces})
    narrowest = None
    for start, end in zip(ends, ends[1:]):
        if start < 0.0 or end > 1.0:
            continue
        middle = (start + end) / 2
        covering = [(width, owner) for low, high, width, owner in pieces if low <= middle <= high]
        if not covering:
            return None
        widest = max(covering, key=lambda item: (item[0], item[1] != "cell pin"))
        if narrowest is None or widest[0] < narrowest[0]:
            narrowest = widest
    return narrowest


# LEF
def lef_blocks(path, what):
    tokens = tokens_of(read_text(path, what))
    index = 0
    while index < len(tokens):
        keyword = tokens[index].upper()
        if keyword in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE"):
            name = tokens[index + 1]
            end = closing(tokens, index + 2, name, path)
            yield keyword, name, tokens[index + 2:end - 2]
            index = end
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            end = closing(tokens, index + 1, keyword, path)
            yield keyword, None, tokens[index + 1:end - 2]
            index = end
        elif keyword == "BEGINEXT":
            index = tokens.index("ENDEXT", index) + 1
        elif keyword == "END":
            return
        else:
            index = tokens.index(";", index) + 1


def lef_shapes(items, dbu, path):
    shapes = defaultdict(list)
    layer = None
    for statement in items:
        keyword = statement[0].upper() if statement else ""
        values = statement[1:]
        if values and values[0].upper() == "MASK":
            values = values[2:]
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword in ("RECT", "POLYGON"):
            if "ITERATE" in values:
                raise ReadError(f"{path}: {keyword} ITERATE is not read by this check")
            coordinates = [to_dbu(value, dbu, path) for value in values]
            shapes[layer].extend(rects_of(keyword, list(zip(coordinates[0::2], coordinates[1::2])), path))
        elif keyword in ("VIA", "VIARULE"):
            raise ReadError(f"{path}: {keyword} in a pin or via definition is not read by this check")
    return shapes


def read_tech_lef(path):
    tech = {"dbu": None, "stack": [], "type": {}, "limit": {}, "vias": {}}
    for keyword, name, body in lef_blocks(path, "technology LEF"):
        if keyword == "UNITS":
            for statement in statements(body):
                if statement[:2] == ["DATABASE", "MICRONS"]:
                    tech["dbu"] = int(value_of(statement[2], path))
        elif keyword == "LAYER":
            kind = None
            for statement in statements(body):
                if statement and statement[0].upper() == "TYPE":
                    kind = statement[1].upper()
                elif statement and statement[0].upper() == "DCCURRENTDENSITY":
                    if len(statement) != 3 or statement[1].upper() != "AVERAGE":
                        raise ReadError(f"{path}: {name}: DCCURRENTDENSITY {' '.join(statement[1:])} "
                                        f"is not one AVERAGE value, which is all this check reads")
                    tech["limit"][name] = value_of(statement[2], path)
            if kind in ("ROUTING", "CUT"):
                tech["stack"].append(name)
                tech["type"][name] = kind
        elif keyword == "VIA":
            if body and body[0].upper() == "DEFAULT":
                body = body[1:]
            tech["vias"][name] = body
    if not tech["dbu"] or not tech["stack"]:
        raise ReadError(f"{path}: no DATABASE MICRONS or no routing layers")
    return tech


def cut_between(tech, lower, upper):
    stack, kinds = tech["stack"], tech["type"]
    if kinds.get(lower) != "ROUTING" or kinds.get(upper) != "ROUTING":
        return None
    low, high = stack.index(lower), stack.index(upper)
    if high - low == 2 and kinds[stack[low + 1]] == "CUT":
        return stack[low + 1]
    return None


def port_end(tokens, start, path):
    index = start
    while index < len(tokens):
        if tokens[index] == "END":
            return index + 1
        index = tokens.index(";", index) + 1
    raise ReadError(f"{path}: PORT or OBS has no END")


def read_macros(paths, dbu):
    macros = {}
    for path in paths:
        for keyword, name, body in lef_blocks(path, "macro LEF"):
            if keyword != "MACRO":
                continue
            macro = {"size": (0, 0), "origin": (0, 0), "pins": {}}
            index = 0
            while index < len(body):
                token = body[index].upper()
                if token == "PIN":
                    end = closing(body, index + 2, body[index + 1], path)
                    macro["pins"][body[index + 1]] = pin_shapes(body[index + 2:end - 2], dbu, path)
                    index = end
                elif token == "OBS":
                    index = port_end(body, index + 1, path)
                else:
                    end = body.index(";", index)
                    if token == "SIZE":
                        macro["size"] = (to_dbu(body[index + 1], dbu, path), to_dbu(body[index + 3], dbu, path))
                    elif token == "ORIGIN":
                        macro["origin"] = (to_dbu(body[index + 1], dbu, path), to_dbu(body[index + 2], dbu, path))
                    index = end + 1
            macros[name] = macro
    return macros


def pin_shapes(body, dbu, path):
    shapes = defaultdict(list)
    index = 0
    while index < len(body):
        if body[index].upper() == "PORT":
            end = port_end(body, index + 1, path)
            for layer, rects in lef_shapes(statements(body[index + 1:end - 1]), dbu, path).items():
                shapes[layer].extend(rects)
            index = end
        else:
            index = body.index(";", index) + 1
    return shapes


# VIAS
def via_definition(name, shapes, tech, path):
    cuts = [layer for layer in shapes if tech["type"].get(layer) == "CUT"]
    metals = sorted((layer for layer in shapes if tech["type"].get(layer) == "ROUTING"), key=tech["stack"].index)
    if len(cuts) != 1 or len(metals) != 2 or cut_between(tech, *metals) != cuts[0]:
        raise ReadError(f"{path}: via {name} does not join two routing layers through one cut layer")
    return {"name": name, "cut": cuts[0], "bottom": metals[0], "top": metals[1], "shapes": shapes,
            "cuts": len(shapes[cuts[0]])}


def def_via_shapes(name, tokens, path):
    """Shapes of a via of the DEF's VIAS section, fixed or generated."""
    shapes = defaultdict(list)
    fields = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReadError(f"{path}: via {name}: cannot read {tokens[index]!r}")
        keyword = tokens[index + 1].upper()
        start = index + 2
        index = start
        while index < len(tokens) and tokens[index] != "+":
            index += 1
        if keyword in ("RECT", "POLYGON"):
            points, _ = points_of(tokens, start + 1, path)
            shapes[tokens[start]].extend(rects_of(keyword, points, path))
        elif keyword == "MASK":
            continue
        else:
            fields[keyword] = tokens[start:index]
    if not fields:
        return shapes
    if "PATTERN" in fields:
        raise ReadError(f"{path}: via {name} has a cut PATTERN, which this check does not read")
    try:
        cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
        bottom, cut, top = fields["LAYERS"]
        space_x, space_y = (int(value) for value in fields["CUTSPACING"])
        enclosure = [int(value) for value in fields["ENCLOSURE"]]
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", ["0", "0"]))
        offset = [int(value) for value in fields.get("OFFSET", ["0"] * 4)]
    except (KeyError, ValueError):
        raise ReadError(f"{path}: via {name}: cannot read its generated form")
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - array_x // 2, origin_y - array_y // 2
    for row in range(rows):
        for column in range(columns):
            x0, y0 = left + column * (cut_x + space_x), low + row * (cut_y + space_y)
            shapes[cut].append((x0, y0, x0 + cut_x, y0 + cut_y))
    for layer, (enclose_x, enclose_y, shift_x, shift_y) in ((bottom, enclosure[:2] + offset[:2]),
                                                            (top, enclosure[2:] + offset[2:])):
        shapes[layer].append((left - enclose_x + shift_x, low - enclose_y + shift_y,
                              left + array_x + enclose_x + shift_x, low + array_y + enclose_y + shift_y))
    return shapes


# DEF
def section(text, name, path, optional=False):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match and not optional:
        raise ReadError(f"{path}: no {name} section")
    return match.group(1) if match else ""


def points_of(tokens, index, path):
    points = []
    while index < len(tokens) and tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise ReadError(f"{path}: point ( {' '.join(tokens[index + 1:index + 4])} ... ) has an extension, "
                            f"which this check does not read")
        x, y = tokens[index + 1:index + 3]
        points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
        index += 4
    return points, index


class Design:
    def __init__(self, path, tech, macros, srams, nets):
        self.path = path
        self.tech = tech
        self.nets = nets
        text = read_text(path, "DEF")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units or int(units.group(1)) != tech["dbu"]:
            raise ReadError(f"{path}: no UNITS DISTANCE MICRONS {tech['dbu']}, as in the technology LEF")
        self.dbu = tech["dbu"]
        self.wires = {net: defaultdict(Shapes) for net in nets}
        self.vias = {net: [] for net in nets}
        self.sram_pins = {net: defaultdict(list) for net in nets}
        self.connections = {}
        self.supplies = []

        self.definitions = {}
        for statement in statements(tokens_of(section(text, "VIAS", path, optional=True))):
            if statement[0] != "-":
                raise ReadError(f"{path}: cannot read via {' '.join(statement[:3])}")
            shapes = def_via_shapes(statement[1], statement[2:], path)
            self.definitions[statement[1]] = via_definition(statement[1], shapes, tech, path)
        self.read_specialnets(section(text, "SPECIALNETS", path))
        self.read_pins(section(text, "PINS", path))
        self.read_components(section(text, "COMPONENTS", path), macros, srams)

    def definition(self, name):
        if name not in self.definitions:
            if name not in self.tech["vias"]:
                raise ReadError(f"{self.path}: via {name} is in neither the DEF nor the technology LEF")
            shapes = lef_shapes(statements(self.tech["vias"][name]), self.dbu, self.path)
            self.definitions[name] = via_definition(name, shapes, self.tech, self.path)
        return self.definitions[name]

    def place_via(self, net, name, point):
        via = self.definition(name)
        x, y = point
        moved = {layer: [(x0 + x, y0 + y, x1 + x, y1 + y) for x0, y0, x1, y1 in rects]
                 for layer, rects in via["shapes"].items()}
        for layer in (via["bottom"], via["top"]):
            for rect in moved[layer]:
                self.wires[net][layer].add(rect, f"via {name}")
        cuts = moved[via["cut"]]
        box = (min(r[0] for r in cuts), min(r[1] for r in cuts), max(r[2] for r in cuts), max(r[3] for r in cuts))
        self.vias[net].append({"definition": via, "at": point, "cut_box": box,
                               "metal": {layer: moved[layer] for layer in (via["bottom"], via["top"])}})
        return via

    # SPECIAL NETS
    def read_specialnets(self, body):
        skipped = {"USE": 1, "SOURCE": 1, "VOLTAGE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
                   "ORIGINAL": 1, "FIXEDBUMP": 0, "FREQUENCY": 1, "PROPERTY": 2}
        for statement in statements(tokens_of(body)):
            if statement[0] != "-":
                raise ReadError(f"{self.path}: cannot read special net {' '.join(statement[:3])}")
            net = statement[1]
            index = 2
            connections = []
            while index < len(statement) and statement[index] == "(":
                connections.append((statement[index + 1], statement[index + 2]))
                index += 4
            if "USE" in statement and statement[statement.index("USE") + 1] in ("POWER", "GROUND"):
                self.supplies.append(net)
            if net not in self.nets:
                continue
            self.connections[net] = connections
            while index < len(statement):
                if statement[index] == "NEW":
                    index = self.read_path(net, statement, index + 1)
                    continue
                keyword = statement[index + 1].upper() if statement[index] == "+" else None
                index += 2
                if keyword in ("ROUTED", "FIXED", "COVER"):
                    index = self.read_path(net, statement, index)
                elif keyword == "SHIELD":
                    index = self.read_path(net, statement, index + 1)
                elif keyword in ("RECT", "POLYGON"):
                    layer = statement[index]
                    points, index = points_of(statement, index + 1, self.path)
                    for rect in rects_of(keyword, points, self.path):
                        self.wires[net][layer].add(rect, keyword.lower())
                elif keyword == "VIA" and statement[index + 1] == "(":
                    points, after = points_of(statement, index + 1, self.path)
                    for point in points:
                        self.place_via(net, statement[index], point)
                    index = after
                elif keyword in skipped:
                    index += skipped[keyword]
                else:
                    raise ReadError(f"{self.path}: {net}: cannot read {' '.join(statement[index - 2:index + 4])}")

    def read_path(self, net, statement, index):
        layer, width = statement[index], int(statement[index + 1])
        index += 2
        shape = "wire"
        options = ("SHAPE", "STYLE", "MASK")
        while index < len(statement) and statement[index] == "+" and statement[index + 1] in options:
            if statement[index + 1] == "SHAPE":
                shape = statement[index + 2].lower()
            index += 3
        last = None
        while index < len(statement) and statement[index] not in ("+", "NEW"):
            if statement[index] == "(":
                points, index = points_of(statement, index, self.path)
                points = ([last] if last else []) + points
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if (x0 != x1 and y0 != y1) or width <= 0:
                        raise ReadError(f"{self.path}: {net}: cannot read the {layer} wire from ({x0} {y0}) "
                                        f"to ({x1} {y1}) of width {width}")
                    low = width // 2
                    if y0 == y1:
                        rect = (min(x0, x1), y0 - low, max(x0, x1), y0 - low + width)
                    else:
                        rect = (x0 - low, min(y0, y1), x0 - low + width, max(y0, y1))
                    self.wires[net][layer].add(rect, shape)
                last = points[-1]
            elif last is None or statement[index + 1:index + 2] == ["DO"]:
                raise ReadError(f"{self.path}: {net}: cannot read via {statement[index]} in a {layer} path")
            else:
                via = self.place_via(net, statement[index], last)
                layer = via["top"] if layer == via["bottom"] else via["bottom"]
                index += 1
        return index

    # BLOCK PINS
    # The drop analysis takes the block's own supply pins as wires of the
    # net, so their shapes count as the net's metal.
    def read_pins(self, body):
        for statement in statements(tokens_of(body)):
            if "NET" not in statement or statement[statement.index("NET") + 1] not in self.nets:
                continue
            net, name = statement[statement.index("NET") + 1], statement[1]
            shapes = []
            index = 2
            while index < len(statement):
                keyword = statement[index + 1] if statement[index] == "+" else None
                if keyword in ("LAYER", "POLYGON"):
                    layer = statement[index + 2]
                    index += 3
                    while statement[index] != "(":
                        index += 1
                    points, index = points_of(statement, index, self.path)
                    kind = "RECT" if keyword == "LAYER" else keyword
                    shapes.extend((layer, rect) for rect in rects_of(kind, points, self.path))
                elif keyword in ("FIXED", "PLACED", "COVER"):
                    points, index = points_of(statement, index + 2, self.path)
                    (x, y), orient = points[0], statement[index]
                    for layer, rect in shapes:
                        x0, y0, x1, y1 = oriented(rect, orient, 0, 0, self.path)
                        self.wires[net][layer].add((x0 + x, y0 + y, x1 + x, y1 + y), f"pin {name}")
                    shapes = []
                    index += 1
                elif keyword == "VIA":
                    raise ReadError(f"{self.path}: pin {name} has a VIA, which this check does not read")
                else:
                    index += 1
            if shapes:
                raise ReadError(f"{self.path}: pin {name} has shapes but no placement")

    # COMPONENTS
    # Cells and SRAMs join the net by their own supply pins, whose shapes the
    # drop analysis takes as the net's metal too.
    def read_components(self, body, macros, srams):
        every, named = [], defaultdict(list)
        for net, connections in self.connections.items():
            for component, pin in connections:
                if component == "*":
                    every.append((pin, net))
                elif component != "PIN":
                    named[component].append((pin, net))
        for statement in statements(tokens_of(body)):
            if statement[0] != "-":
                raise ReadError(f"{self.path}: cannot read component {' '.join(statement[:3])}")
            name, master = statement[1], statement[2]
            pins = every + named.get(name, [])
            status = next((index for index in range(3, len(statement) - 1) if statement[index] == "+"
                           and statement[index + 1] in ("PLACED", "FIXED", "COVER")), None)
            if not pins or status is None:
                continue
            if master not in macros:
                raise ReadError(f"{self.path}: {name} is a {master}, which none of the LEFs defines")
            macro = macros[master]
            points, after = points_of(statement, status + 2, self.path)
            (x, y), orient = points[0], statement[after]
            for pin, net in pins:
                if pin not in macro["pins"]:
                    if (pin, net) in named.get(name, []):
                        raise ReadError(f"{self.path}: {name} ({master}) has no pin {pin}")
                    continue
                owner = f"{name} {pin}" if master in srams else "cell pin"
                for layer, rects in macro["pins"][pin].items():
                    for rect in rects:
                        shifted = (rect[0] + macro["origin"][0], rect[1] + macro["origin"][1],
                                   rect[2] + macro["origin"][0], rect[3] + macro["origin"][1])
                        x0, y0, x1, y1 = oriented(shifted, orient, *macro["size"], self.path)
                        placed = (x0 + x, y0 + y, x1 + x, y1 + y)
                        self.wires[net][layer].add(placed, owner)
                        if master in srams:
                            self.sram_pins[net][name, pin].append((layer, placed))


# CURRENTS
def read_currents(path, net, tech):
    lines = read_text(path, f"current file of {net}").splitlines()
    if lines[0].strip() != HEADER:
        raise ReadError(f"{path}:1: cannot parse header: {lines[0]!r}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != 7 or fields[0] not in tech["type"] or fields[3] not in tech["type"]:
                raise ValueError
            x0, y0, x1, y1 = (int(round(float(fields[k]) * tech["dbu"])) for k in (1, 2, 4, 5))
            current = abs(float(fields[6]))
            if not math.isfinite(current):
                raise ValueError
        except ValueError:
            raise ReadError(f"{path}:{number}: cannot parse line: {line!r}")
        rows.append((number, fields[0], x0, y0, fields[3], x1, y1, current))
    if not rows:
        raise ReadError(f"{net} has no rows in {path}")
    return rows


# CHECKS
def joined(shapes, under, metal, box, reach):
    """Whether the metal under a node connects to a via's own metal near the via."""
    if touches(under, metal):
        return True
    pool = shapes.near(box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
    reached = [rect for rect in pool if touches([rect], metal)]
    seen = set(reached)
    while reached:
        rect = reached.pop()
        if rect in under:
            return True
        for other in pool:
            if other not in seen and touches([rect], [other]):
                seen.add(other)
                reached.append(other)
    return False


def check_net(net, rows, design, tech, path):
    dbu = design.dbu
    wires, vias = design.wires[net], design.vias[net]
    result = {"segments": [], "vias": [], "pins": [], "unmatched": [], "via_rows": 0}

    def limit_of(layer):
        if layer not in tech["limit"]:
            raise ReadError(f"{layer}, which {net}'s rows use, has no DCCURRENTDENSITY AVERAGE in the technology LEF")
        return tech["limit"][layer]

    reach = int(VIA_REACH * dbu)
    arrays = defaultdict(Shapes)
    for number, via in enumerate(vias):
        box = via["cut_box"]
        arrays[via["definition"]["cut"]].add((box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach), number)
    via_current = defaultdict(float)
    via_rows = defaultdict(int)

    # ROWS
    for line, layer0, x0, y0, layer1, x1, y1, current in rows:
        place = f"{layer0} ({x0 / dbu:.3f}, {y0 / dbu:.3f}) {layer1} ({x1 / dbu:.3f}, {y1 / dbu:.3f})"
        if layer0 == layer1:
            limit = limit_of(layer0)
            found = segment_width(wires[layer0], x0, y0, x1, y1) if (x0, y0) != (x1, y1) else None
            if found is None:
                result["unmatched"].append(f"line {line} {place}: on no shape of {net}")
                continue
            width, shape = found
            allowed = limit * width / dbu
            result["segments"].append(Segment(100 * current * 1000 / allowed, layer0, line, (x0, y0), (x1, y1),
                                              current * 1000, width / dbu, allowed, shape))
            continue

        cut = cut_between(tech, layer0, layer1) or cut_between(tech, layer1, layer0)
        if cut is None:
            raise ReadError(f"{path}:{line}: {layer0} and {layer1} are not next to each other")
        limit_of(cut)
        nodes = [(layer0, wires[layer0].holding(x0, y0)), (layer1, wires[layer1].holding(x1, y1))]
        off = [layer for layer, under in nodes if not under]
        if off:
            result["unmatched"].append(f"line {line} {place}: off {net}'s {' and '.join(off)}")
            continue
        near = {rect[4] for rect in arrays[cut].holding(x0, y0)} & {rect[4] for rect in arrays[cut].holding(x1, y1)}
        near = [number for number in near
                if all(joined(wires[layer], under, vias[number]["metal"][layer], vias[number]["cut_box"], reach)
                       for layer, under in nodes)]
        if len(near) != 1:
            result["unmatched"].append(f"line {line} {place}: {len(near) or 'no'} vias of {net} in {cut} "
                                       f"within {VIA_REACH:g} um of both nodes and joined to their metal")
            continue
        via_current[near[0]] += current
        via_rows[near[0]] += 1
        result["via_rows"] += 1

    # VIAS
    for number in via_rows:
        via = vias[number]["definition"]
        allowed = tech["limit"][via["cut"]] * via["cuts"]
        current = via_current[number] * 1000
        result["vias"].append(Via(100 * current / allowed, via["cut"], vias[number]["at"], current, via["cuts"],
                                  allowed, via_rows[number], via["name"]))
    result["idle_vias"] = len(vias) - len(via_rows)

    # SRAM PINS
    pin_shapes = defaultdict(Shapes)
    for key, shapes in design.sram_pins[net].items():
        for layer, rect in shapes:
            pin_shapes[layer].add(rect, key)
    feeding = defaultdict(set)
    for number, via in enumerate(vias):
        for layer in (via["definition"]["bottom"], via["definition"]["top"]):
            for rect in pin_shapes[layer].holding(*via["at"]):
                feeding[rect[4]].add(number)
    for (instance, pin) in sorted(design.sram_pins[net]):
        numbers = feeding[instance, pin]
        cuts = sum(vias[number]["definition"]["cuts"] for number in numbers)
        allowed = sum(tech["limit"][vias[number]["definition"]["cut"]] * vias[number]["definition"]["cuts"]
                      for number in numbers)
        current = 1000 * sum(via_current[number] for number in numbers)
        share = 100 * current / allowed if allowed else math.inf
        result["pins"].append(Pin(share, instance, pin, current, len(numbers), cuts, allowed))
    return result


# REPORT
def at(point, dbu):
    return f"({point[0] / dbu:.3f}, {point[1] / dbu:.3f})"


def report_net(net, result, dbu, out):
    segments = sorted(result["segments"], reverse=True)
    vias = sorted(result["vias"], reverse=True)
    pins = sorted(result["pins"], reverse=True)
    out(f"current_density: {net}: {len(segments)} segments, {len(vias)} vias from {result['via_rows']} rows, "
        f"{len(pins)} SRAM pins checked, {result['idle_vias']} placed vias with no row of their own")

    out(f"{net} worst segments")
    out(f"  {'layer':<10} {'from (um)':>22} {'to (um)':>22} {'mA':>8} {'width um':>9} {'limit mA':>9} "
        f"{'share %':>8}  shape")
    for item in segments[:WORST]:
        out(f"  {item.layer:<10} {at(item.start, dbu):>22} {at(item.end, dbu):>22} {item.current:8.4f} "
            f"{item.width:9.3f} {item.limit:9.3f} {item.share:8.2f}  {item.shape}")

    out(f"{net} worst vias")
    out(f"  {'layer':<10} {'at (um)':>22} {'mA':>8} {'cuts':>5} {'limit mA':>9} {'share %':>8} {'rows':>5}  via")
    for item in vias[:WORST]:
        out(f"  {item.cut:<10} {at(item.at, dbu):>22} {item.current:8.4f} {item.cuts:5d} {item.limit:9.3f} "
            f"{item.share:8.2f} {item.rows:5d}  {item.name}")

    out(f"{net} worst SRAM pins")
    out(f"  {'instance':<22} {'pin':<10} {'mA':>8} {'vias':>5} {'cuts':>5} {'limit mA':>9} {'share %':>8}")
    for item in pins[:WORST]:
        out(f"  {item.instance:<22} {item.pin:<10} {item.current:8.4f} {item.vias:5d} {item.cuts:5d} "
            f"{item.limit:9.3f} {item.share:8.2f}")


def judge_net(net, result, dbu, rule):
    unmatched = result["unmatched"]
    total = len(result["segments"]) + result["via_rows"] + len(unmatched)
    rule(f"{net} rows", f"{len(unmatched)} of {total} rows on no shape or via of the net" if unmatched
         else f"each of {total} rows lies on the net's metal or on one via of the net", unmatched)

    segments, vias, pins = (sorted(result[kind], reverse=True) for kind in ("segments", "vias", "pins"))
    over = [item for item in segments if item.share > 100]
    rule(f"{net} segments", f"{len(over)} of {len(segments)} segments over the limit" if over
         else f"{len(segments)} segments, worst {segments[0].share:.2f} % ({segments[0].layer} line {segments[0].line})"
         if segments else "no segments",
         [f"line {item.line} {item.layer} {at(item.start, dbu)} {at(item.end, dbu)}: {item.current:.4f} mA "
          f"over {item.limit:.4f} mA for {item.width:.3f} um ({item.share:.1f} %)" for item in over])

    over = [item for item in vias if item.share > 100]
    rule(f"{net} vias", f"{len(over)} of {len(vias)} vias over the limit" if over
         else f"{len(vias)} vias, worst {vias[0].share:.2f} % ({vias[0].cut} at {at(vias[0].at, dbu)})"
         if vias else "no vias",
         [f"{item.cut} {item.name} at {at(item.at, dbu)}: {item.current:.4f} mA over {item.limit:.4f} mA "
          f"for {item.cuts} cuts ({item.share:.1f} %)" for item in over])

    over = [item for item in pins if item.share > 100]
    rule(f"{net} sram_pins", f"{len(over)} of {len(pins)} SRAM pins over their feeding cuts" if over
         else f"{len(pins)} SRAM pins, worst {pins[0].share:.2f} % ({pins[0].instance} {pins[0].pin})"
         if pins else "no SRAM pins on the net",
         [f"{item.instance} {item.pin}: {item.current:.4f} mA over {item.limit:.4f} mA for {item.cuts} cuts "
          f"of {item.vias} vias" + (" (no via lands on it)" if not item.vias else f" ({item.share:.1f} %)")
          for item in over])


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply nets against the technology LEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that sign-off analysed")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--sram-lef", nargs="+", required=True)
    parser.add_argument("--current", nargs="+", required=True, metavar="NET=CSV",
                        help="sign-off's current file of each supply net")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    misses = []

    def out(line):
        print(line)
        lines.append(line)

    def rule(name, text, details):
        if not details:
            out(f"current_density: {name}: pass: {text}")
            return
        out(f"FAIL: {name}: {text}")
        for detail in details[:LISTED]:
            out(f"FAIL: {name}: {detail}")
        if len(details) > LISTED:
            out(f"FAIL: {name}: {len(details) - LISTED} more not listed")
        misses.append(name)

    start = time.time()
    try:
        files = dict(item.partition("=")[::2] for item in args.current)
        if any(not net or not path for net, path in files.items()):
            raise ReadError("give each current file as NET=CSV")
        tech = read_tech_lef(args.tech_lef)
        rows = {net: read_currents(path, net, tech) for net, path in files.items()}
        srams = read_macros(args.sram_lef, tech["dbu"])
        macros = {**read_macros(args.cell_lef, tech["dbu"]), **srams}
        design = Design(args.def_file, tech, macros, set(srams), list(files))
        missing = sorted(set(design.supplies) - set(files)) + sorted(set(files) - set(design.connections))
        if missing:
            raise ReadError(f"the supply nets of {args.def_file} and the current files differ in {' '.join(missing)}")

        out("current_density: limits are the technology LEF's DCCURRENTDENSITY AVERAGE, in mA per um of width "
            "for wires and mA per cut for vias, used as given at the typical corner's current")
        out("current_density: limits " + ", ".join(
            f"{layer} {tech['limit'][layer]:g} mA/{'um' if tech['type'][layer] == 'ROUTING' else 'cut'}"
            for layer in tech["stack"] if layer in tech["limit"]))
        results = {net: check_net(net, rows[net], design, tech, files[net]) for net in files}
    except ReadError as error:
        out(f"FAIL: current_density: {error}")
        Path(args.report).write_text("\n".join(lines) + "\n")
        return 1

    worst = {}
    for net, result in results.items():
        report_net(net, result, design.dbu, out)
        for item in result["segments"]:
            if item.share > worst.get(item.layer, (-1.0,))[0]:
                worst[item.layer] = (item.share, f"{net} {item.shape}")
        for item in result["vias"]:
            if item.share > worst.get(item.cut, (-1.0,))[0]:
                worst[item.cut] = (item.share, net)
    for net, result in results.items():
        judge_net(net, result, design.dbu, rule)
    out("current_density: worst share by layer: " + ", ".join(
        f"{layer} {worst[layer][0]:.2f} % ({worst[layer][1]})" for layer in sorted(worst, key=tech["stack"].index)))

    seconds = time.time() - start
    checks = 4 * len(results)
    if misses:
        out(f"FAIL: current_density: {len(misses)} of {checks} checks missed ({', '.join(misses)}), {seconds:.0f} s")
    else:
        layer, (share, where) = max(worst.items(), key=lambda item: item[1][0])
        out(f"current_density: pass: {checks} checks on {' and '.join(results)}, worst {share:.2f} % of the limit "
            f"({layer}, {where}), {seconds:.0f} s")
    Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
