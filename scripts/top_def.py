import re
import sys

# DEF AND LEF READING
# Only what the top's checks need: the die, components, pins, via
# definitions and the wiring of regular and special nets, as rectangles in
# microns on named layers.


def fail(tool, message):
    print(f"FAIL: {tool}: {message}")
    sys.exit(1)


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


class Lef:
    def __init__(self):
        self.widths = {}
        self.via_layers = {}
        self.via_shapes = {}
        self.macros = {}

    def read(self, path):
        words = tokens(path)
        index = 0
        while index < len(words):
            word = words[index].upper()
            if word == "PROPERTYDEFINITIONS":
                index = self._skip(words, index, word)
            elif word in ("VIARULE", "NONDEFAULTRULE", "SITE"):
                index = self._skip(words, index, words[index + 1])
            elif word == "LAYER" and words[index + 2].upper() != ";":
                index = self._layer(words, index)
            elif word == "VIA":
                index = self._via(words, index)
            elif word == "MACRO":
                index = self._macro(words, index)
            else:
                index += 1
        return self

    @staticmethod
    def _skip(words, index, name):
        index += 1
        while not (words[index].upper() == "END" and words[index + 1] == name):
            index += 1
        return index + 2

    def _layer(self, words, index):
        name = words[index + 1]
        index += 2
        while not (words[index].upper() == "END" and words[index + 1] == name):
            if words[index].upper() == "WIDTH" and name not in self.widths:
                self.widths[name] = float(words[index + 1])
            index += 1
        return index + 2

    def _via(self, words, index):
        name = words[index + 1]
        index += 2
        layer = None
        layers = []
        shapes = []
        while not (words[index].upper() == "END" and words[index + 1] == name):
            if words[index].upper() == "LAYER":
                layer = words[index + 1]
                layers.append(layer)
            elif words[index].upper() == "RECT" and layer:
                shapes.append((layer, tuple(float(value) for value in words[index + 1:index + 5])))
            index += 1
        self.via_layers[name] = layers
        self.via_shapes[name] = shapes
        return index + 2

    def _macro(self, words, index):
        name = words[index + 1]
        macro = {"size": None, "pins": {}, "obs": []}
        index += 2
        pin = None
        layer = None
        in_obs = False
        while not (words[index].upper() == "END" and words[index + 1] == name):
            word = words[index].upper()
            if word == "SIZE":
                macro["size"] = (float(words[index + 1]), float(words[index + 3]))
            elif word == "PIN":
                pin = words[index + 1]
                macro["pins"][pin] = []
                in_obs = False
            elif word == "OBS":
                pin = None
                in_obs = True
            elif word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT":
                box = tuple(float(value) for value in words[index + 1:index + 5])
                if in_obs:
                    macro["obs"].append((layer, box))
                elif pin:
                    macro["pins"][pin].append((layer, box))
            elif word == "END" and pin and words[index + 1] == pin:
                pin = None
            index += 1
        self.macros[name] = macro
        return index + 2


def place(box, origin, orient, size):
    x0, y0, x1, y1 = box
    if orient in ("N", "R0"):
        return (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)
    if orient in ("FN", "MY"):
        width = size[0]
        return (origin[0] + width - x1, origin[1] + y0, origin[0] + width - x0, origin[1] + y1)
    if orient in ("FS", "MX"):
        height = size[1]
        return (origin[0] + x0, origin[1] + height - y1, origin[0] + x1, origin[1] + height - y0)
    if orient in ("S", "R180"):
        width, height = size
        return (origin[0] + width - x1, origin[1] + height - y1, origin[0] + width - x0, origin[1] + height - y0)
    raise ValueError(f"orientation {orient}")


class Def:
    def __init__(self, path, lef):
        self.lef = lef
        self.scale = 1000.0
        self.die = None
        self.components = {}
        self.vias = {}
        self.shapes = []
        self.unread = []
        words = tokens(path)
        index = 0
        while index < len(words):
            word = words[index]
            if word == "UNITS":
                self.scale = float(words[index + 3])
                index += 4
            elif word == "DIEAREA":
                values = [float(value) / self.scale for value in words[index + 1:index + 9] if value not in "()"]
                self.die = tuple(values[:4])
                index += 1
            elif word == "COMPONENTS" and words[index + 2] == ";":
                index = self._components(words, index + 3)
            elif word == "VIAS" and words[index + 2] == ";":
                index = self._vias(words, index + 3)
            elif word == "PINS" and words[index + 2] == ";":
                index = self._pins(words, index + 3)
            elif word in ("NETS", "SPECIALNETS") and words[index + 2] == ";":
                index = self._nets(words, index + 3, word == "SPECIALNETS")
            else:
                index += 1

    def _um(self, value):
        return float(value) / self.scale

    def _components(self, words, index):
        while words[index] != "END":
            if words[index] == "-":
                name, master = words[index + 1], words[index + 2]
                index += 3
                while words[index] != ";":
                    if words[index] in ("PLACED", "FIXED", "FIRM", "COVER"):
                        origin = (self._um(words[index + 2]), self._um(words[index + 3]))
                        self.components[name] = (master, origin, words[index + 5])
                        index += 6
                    else:
                        index += 1
            index += 1
        return index + 2

    def _vias(self, words, index):
        while words[index] != "END":
            if words[index] == "-":
                name = words[index + 1]
                index += 2
                fields = {}
                rects = []
                while words[index] != ";":
                    if words[index] == "+":
                        key = words[index + 1]
                        index += 2
                        values = []
                        while words[index] not in ("+", ";"):
                            values.append(words[index])
                            index += 1
                        if key == "RECT":
                            numbers = [self._um(value) for value in values[1:] if value not in "()"]
                            rects.append((values[0], tuple(numbers[:4])))
                        else:
                            fields[key] = values
                    else:
                        index += 1
                self.vias[name] = self._via_shapes(name, fields, rects)
            index += 1
        return index + 2

    def _via_shapes(self, name, fields, rects):
        if rects:
            return rects
        if "LAYERS" not in fields:
            self.unread.append(f"via {name} has neither RECT nor LAYERS")
            return []
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (self._um(value) for value in fields["CUTSIZE"])
        space_x, space_y = (self._um(value) for value in fields["CUTSPACING"])
        bottom_x, bottom_y, top_x, top_y = (self._um(value) for value in fields["ENCLOSURE"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
            self.unread.append(f"via {name} has ORIGIN, OFFSET or PATTERN")
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        return [
            (bottom, (-width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y)),
            (cut, (-width / 2, -height / 2, width / 2, height / 2)),
            (top, (-width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y)),
        ]

    def _pins(self, words, index):
        while words[index] != "END":
            if words[index] == "-":
                name = words[index + 1]
                index += 2
                net = name
                layers = []
                origin = None
                orient = "N"
                while words[index] != ";":
                    if words[index] == "NET":
                        net = words[index + 1]
                    elif words[index] == "LAYER":
                        numbers = [self._um(value) for value in words[index + 2:index + 10] if value not in "()"]
                        layers.append((words[index + 1], tuple(numbers[:4])))
                    elif words[index] in ("PLACED", "FIXED", "COVER"):
                        origin = (self._um(words[index + 2]), self._um(words[index + 3]))
                        orient = words[index + 5]
                    elif words[index] == "PORT" and origin is not None:
                        self._add_pin(name, net, layers, origin, orient)
                        layers = []
                        origin = None
                    index += 1
                if origin is not None:
                    self._add_pin(name, net, layers, origin, orient)
            index += 1
        return index + 2

    def _add_pin(self, name, net, layers, origin, orient):
        if orient != "N":
            self.unread.append(f"pin {name} has orientation {orient}")
        for layer, (x0, y0, x1, y1) in layers:
            self.shapes.append({"kind": "pin", "net": net, "layer": layer,
                                "box": (origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1)})

    def _nets(self, words, index, special):
        while words[index] != "END":
            if words[index] == "-":
                net = words[index + 1]
                index += 2
                while words[index] != ";":
                    if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        index = self._path(words, index + 2, net, special)
                    elif words[index] == "+" and words[index + 1] in ("RECT", "POLYGON") and special:
                        if words[index + 1] == "POLYGON":
                            self.unread.append(f"net {net} has a POLYGON")
                        layer = words[index + 2]
                        numbers = [self._um(value) for value in words[index + 3:index + 11] if value not in "()"]
                        self.shapes.append({"kind": "rect", "net": net, "layer": layer, "box": tuple(numbers[:4])})
                        index += 3
                    else:
                        index += 1
            index += 1
        return index + 2

    def _path(self, words, index, net, special):
        # One path: a layer, a width for special wiring, then points and vias,
        # up to the next NEW, + or ;.
        while True:
            layer = words[index]
            index += 1
            width = None
            if special:
                width = self._um(words[index])
                index += 1
            else:
                width = self.lef.widths.get(layer)
                if width is None:
                    self.unread.append(f"net {net}: no width for layer {layer}")
                    width = 0.0
            while words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            if words[index] == "TAPER":
                index += 1
            elif words[index] == "TAPERRULE":
                index += 2
            last = None
            while words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word == "(":
                    values = []
                    index += 1
                    while words[index] != ")":
                        values.append(words[index])
                        index += 1
                    index += 1
                    x = last[0] if values[0] == "*" else self._um(values[0])
                    y = last[1] if values[1] == "*" else self._um(values[1])
                    extension = None
                    if len(values) > 2:
                        extension = self._um(values[2])
                    point = (x, y, extension)
                    if last is not None:
                        self._segment(net, layer, width, last, point, special)
                    elif words[index] in ("NEW", "+", ";"):
                        self._segment(net, layer, width, point, point, special)
                    last = point
                elif word == "RECT":
                    numbers = [self._um(value) for value in words[index + 1:index + 7] if value not in "()"]
                    dx0, dy0, dx1, dy1 = numbers[:4]
                    self.shapes.append({"kind": "patch", "net": net, "layer": layer,
                                        "box": (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)})
                    index += 7
                elif word == "VIRTUAL":
                    index += 1
                    last = None
                elif word == "MASK":
                    index += 2
                else:
                    self._via(net, word, last)
                    index += 1
                    if words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        if words[index] != "N":
                            self.unread.append(f"net {net}: via {word} turned {words[index]}")
                        index += 1
                    elif words[index] == "DO":
                        self.unread.append(f"net {net}: via array DO")
            if words[index] == "NEW":
                index += 1
                continue
            return index

    def _segment(self, net, layer, width, start, end, special):
        half = width / 2
        default = 0.0 if special else half
        start_extension = default if start[2] is None else start[2]
        end_extension = default if end[2] is None else end[2]
        x0, y0, x1, y1 = start[0], start[1], end[0], end[1]
        if y0 == y1 and x0 != x1:
            if x0 > x1:
                x0, x1, start_extension, end_extension = x1, x0, end_extension, start_extension
            box = (x0 - start_extension, y0 - half, x1 + end_extension, y0 + half)
        elif x0 == x1 and y0 != y1:
            if y0 > y1:
                y0, y1, start_extension, end_extension = y1, y0, end_extension, start_extension
            box = (x0 - half, y0 - start_extension, x0 + half, y1 + end_extension)
        elif x0 == x1 and y0 == y1:
            box = (x0 - half, y0 - half, x0 + half, y0 + half)
        else:
            self.unread.append(f"net {net}: diagonal segment on {layer}")
            return
        self.shapes.append({"kind": "wire", "net": net, "layer": layer, "box": box})

    def _via(self, net, name, point):
        if point is None:
            self.unread.append(f"net {net}: via {name} without a point")
            return
        shapes = self.vias.get(name)
        if shapes is None:
            shapes = self.lef.via_shapes.get(name)
        if shapes is None:
            self.unread.append(f"net {net}: unknown via {name}")
            return
        for layer, (x0, y0, x1, y1) in shapes:
            self.shapes.append({"kind": "via", "net": net, "layer": layer, "via": name,
                                "box": (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1)})
