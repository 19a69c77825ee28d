#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from collections import defaultdict, deque


class CheckError(Exception):
    pass


# BOOLEAN FUNCTIONS
# Liberty's order: inversion, then XOR, then AND (also by juxtaposition), then OR.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text.strip()):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol:
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_term():
        node = and_term()
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            node = ("or", node, and_term())
        return node

    def and_term():
        node = xor_term()
        while True:
            kind, value = peek()
            if (kind, value) in (("symbol", "*"), ("symbol", "&")):
                take()
            elif not (kind in ("name", "const") or value in ("(", "!")):
                return node
            node = ("and", node, xor_term())

    def xor_term():
        node = unary()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        kind, value = take() if position < len(tokens) else (None, None)
        if value == "!":
            return ("not", unary())
        if value == "(":
            node = or_term()
            if take() != ("symbol", ")"):
                raise CheckError(f"unbalanced function '{text}'")
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise CheckError(f"unparsed function '{text}'")
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    if not tokens:
        raise CheckError("empty function")
    tree = or_term()
    if position != len(tokens):
        raise CheckError(f"unparsed function '{text}'")
    return tree


def function_inputs(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_inputs(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Returns the constant value of a function under some fixed inputs (None if
# it has none) and the inputs that can still change it.
sensitivity_cache = {}


def sensitivity(tree, fixed):
    key = (id(tree), tuple(sorted(fixed.items())))
    if key in sensitivity_cache:
        return sensitivity_cache[key]
    free = sorted(function_inputs(tree) - set(fixed))
    outputs = {}
    for bits in itertools.product((0, 1), repeat=len(free)):
        values = dict(fixed)
        values.update(zip(free, bits))
        outputs[bits] = evaluate(tree, values)
    constant = None
    if len(set(outputs.values())) == 1:
        constant = next(iter(outputs.values()))
    sensitive = set()
    if constant is None:
        for index, name in enumerate(free):
            if any(outputs[bits] != outputs[bits[:index] + (1,) + bits[index + 1:]]
                   for bits in outputs if bits[index] == 0):
                sensitive.add(name)
    sensitivity_cache[key] = (constant, sensitive)
    return constant, sensitive


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = []
    line = 1
    last = 0
    for match in LIBERTY_TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        value = match.group()
        tokens.append((value[1:-1] if value.startswith('"') else value, line))
    tokens.append((None, line))
    position = 0

    def fail(message):
        raise CheckError(f"{path}:{tokens[position][1]}: {message}")

    def group_body(group, closing):
        nonlocal position
        while True:
            name, line = tokens[position]
            if name == closing:
                position += 1
                return group
            if name is None or name in "(){}:;,":
                fail(f"unparsed Liberty at '{name}'")
            position += 1
            if tokens[position][0] == ":":
                position += 1
                values = []
                while tokens[position][0] not in (";", "}", None) and tokens[position][1] == line:
                    values.append(tokens[position][0])
                    position += 1
                if tokens[position][0] == ";":
                    position += 1
                group["attributes"][name] = " ".join(values)
            elif tokens[position][0] == "(":
                position += 1
                arguments = []
                while tokens[position][0] != ")":
                    if tokens[position][0] is None:
                        fail("unclosed parenthesis")
                    if tokens[position][0] != ",":
                        arguments.append(tokens[position][0])
                    position += 1
                position += 1
                if tokens[position][0] == "{":
                    position += 1
                    child = {"kind": name, "arguments": arguments, "attributes": {}, "groups": []}
                    group["groups"].append(group_body(child, "}"))
                else:
                    if tokens[position][0] == ";":
                        position += 1
                    group["attributes"][name] = arguments
            else:
                fail(f"unparsed Liberty after '{name}'")

    return group_body({"kind": "file", "arguments": [], "attributes": {}, "groups": []}, None)


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


# Cells are modelled when the netlist first uses them, so a cell that the
# design does not use can't fail the check.
def read_cells(paths):
    cells = {}
    for path in paths:
        for library in children(read_liberty_groups(path), "library"):
            bus_types = {}
            for bus_type in children(library, "type"):
                bus_types[bus_type["arguments"][0]] = (int(bus_type["attributes"]["bit_from"]),
                                                       int(bus_type["attributes"]["bit_to"]))
            for group in children(library, "cell"):
                cells[group["arguments"][0]] = (group, bus_types, path)
    return cells


def cell_model(name, group, bus_types, path):
    cell = {"name": name, "inputs": set(), "outputs": set(), "buses": {}, "functions": {},
            "kind": "comb", "pins": {}}

    def add_pin(pin_name, pin, direction):
        if direction == "input":
            cell["inputs"].add(pin_name)
        elif direction == "output":
            cell["outputs"].add(pin_name)
        elif direction != "internal":
            raise CheckError(f"{path}: cell {name} pin {pin_name} has direction '{direction}'")
        cell["pins"][pin_name] = pin

    for pin in children(group, "pin"):
        for pin_name in pin["arguments"]:
            add_pin(pin_name, pin, pin["attributes"].get("direction", ""))
    for bus in children(group, "bus"):
        bus_name = bus["arguments"][0]
        bus_type = bus["attributes"].get("bus_type")
        if bus_type not in bus_types:
            raise CheckError(f"{path}: cell {name} bus {bus_name} has no known bus_type")
        first, last = bus_types[bus_type]
        step = -1 if first > last else 1
        bits = [f"{bus_name}[{index}]" for index in range(first, last + step, step)]
        cell["buses"][bus_name] = bits
        for bit in bits:
            add_pin(bit, bus, bus["attributes"].get("direction", ""))

    sequential = children(group, "ff") + children(group, "latch")
    if children(group, "memory"):
        cell["kind"] = "macro"
        return cell
    if "clock_gating_integrated_cell" in group["attributes"]:
        cell["kind"] = "gate"
        roles = {"clock": [], "enable": [], "out": []}
        for pin_name, pin in cell["pins"].items():
            attributes = pin["attributes"]
            if attributes.get("clock_gate_clock_pin") == "true":
                roles["clock"].append(pin_name)
            if attributes.get("clock_gate_enable_pin") == "true":
                roles["enable"].append(pin_name)
            if attributes.get("clock_gate_test_pin") == "true":
                roles["enable"].append(pin_name)
            if attributes.get("clock_gate_out_pin") == "true":
                roles["out"].append(pin_name)
        if len(roles["clock"]) != 1 or not roles["enable"] or set(roles["out"]) != cell["outputs"]:
            raise CheckError(f"{path}: clock gate {name} has no clear clock, enable and output pins")
        cell.update(roles)
        return cell
    if len(sequential) > 1:
        raise CheckError(f"{path}: cell {name} has {len(sequential)} ff or latch groups")
    if sequential:
        state = sequential[0]
        attributes = state["attributes"]
        cell["kind"] = "flop" if state["kind"] == "ff" else "latch"
        cell["state"] = set(state["arguments"])
        cell["state_order"] = list(state["arguments"])
        clock_key, data_key = ("clocked_on", "next_state") if state["kind"] == "ff" else ("enable", "data_in")
        if clock_key not in attributes or data_key not in attributes:
            raise CheckError(f"{path}: cell {name} has no {clock_key} or {data_key}")
        cell["clock"] = parse_function(attributes[clock_key])
        cell["data"] = parse_function(attributes[data_key])
        cell["asynchronous"] = [parse_function(attributes[key]) for key in ("clear", "preset") if key in attributes]
        cell["asynchronous_kinds"] = [key for key in ("clear", "preset") if key in attributes]
    elif children(group, "statetable"):
        raise CheckError(f"{path}: cell {name} has a state table that is no clock gate")
    for pin_name in cell["outputs"]:
        attributes = cell["pins"][pin_name]["attributes"]
        if "three_state" in attributes:
            raise CheckError(f"{path}: cell {name} pin {pin_name} is a three-state output")
        if "function" not in attributes:
            raise CheckError(f"{path}: cell {name} output {pin_name} has no function")
        tree = parse_function(attributes["function"])
        inputs = function_inputs(tree)
        if sequential:
            if not inputs or not inputs <= cell["state"]:
                raise CheckError(f"{path}: cell {name} output {pin_name} is not its state alone")
        elif not inputs <= cell["inputs"]:
            raise CheckError(f"{path}: cell {name} output {pin_name} reads unknown pins")
        cell["functions"][pin_name] = tree
    for tree in ([cell["clock"], cell["data"]] + cell["asynchronous"]) if sequential else []:
        if not function_inputs(tree) <= cell["inputs"]:
            raise CheckError(f"{path}: cell {name} state reads unknown pins")
    return cell


# NETLIST
NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)"
                           r"|([()\[\]{}:;,.=])|(\S)")


def read_netlist(path, library):
    cells = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    last = 0
    for match in NETLIST_TOKEN.finditer(text):
        line += text.count("\n", last, match.start())
        last = match.start()
        escaped, name, literal, number, symbol, other = match.groups()
        if other:
            raise CheckError(f"{path}:{line}: unparsed netlist line at '{other}'")
        if escaped is not None:
            tokens.append(("name", escaped, line))
        elif name:
            tokens.append(("name", name, line))
        elif literal:
            tokens.append(("literal", literal, line))
        elif number:
            tokens.append(("number", int(number), line))
        else:
            tokens.append(("symbol", symbol, line))
    tokens.append((None, None, line))
    position = 0
    design = {"module": None, "ports": {}, "vectors": {}, "instances": []}

    def fail(message):
        raise CheckError(f"{path}:{tokens[position][2]}: {message}")

    def take(kind=None, value=None):
        nonlocal position
        token = tokens[position]
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            fail(f"unparsed netlist line at '{token[1]}'")
        position += 1
        return token[1]

    def at(value):
        return tokens[position][1] == value and tokens[position][0] == "symbol"

    def bit_range():
        take("symbol", "[")
        first = take("number")
        last = first
        if at(":"):
            take()
            last = take("number")
        take("symbol", "]")
        return first, last

    def expand(name, first, last):
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def reference():
        if tokens[position][0] == "literal":
            literal = take()
            width, value = re.match(r"(\d+)'[sS]?([bBoOdDhH].*)", literal).groups()
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                fail(f"constant {literal} has unknown bits")
            number = int(digits, base)
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if at("{"):
            take()
            bits = []
            while not at("}"):
                bits += reference()
                if not at("}"):
                    take("symbol", ",")
            take()
            return bits
        name = take("name")
        if at("["):
            return expand(name, *bit_range())
        if name in design["vectors"]:
            return expand(name, *design["vectors"][name])
        return [name]

    def declaration(keyword):
        vector = bit_range() if at("[") else None
        while True:
            name = take("name")
            if vector:
                design["vectors"][name] = vector
            if keyword in ("input", "output", "inout"):
                if keyword == "inout":
                    fail(f"inout port {name} is not supported")
                for bit in expand(name, *vector) if vector else [name]:
                    design["ports"][bit] = keyword
            if at(";"):
                take()
                return
            take("symbol", ",")

    take("name", "module")
    design["module"] = take("name")
    take("symbol", "(")
    while not at(")"):
        take("name")
        if not at(")"):
            take("symbol", ",")
    take()
    take("symbol", ";")
    while True:
        kind, word, _ = tokens[position]
        if kind is None:
            fail("no endmodule")
        if kind != "name":
            fail(f"unparsed netlist line at '{word}'")
        position += 1
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            declaration(word)
        elif word == "assign":
            target = reference()
            take("symbol", "=")
            source = reference()
            take("symbol", ";")
            if len(target) != len(source):
                fail("assign of unequal widths")
            for target_bit, source_bit in zip(target, source):
                design["instances"].append({"name": f"assign {target_bit}", "type": "assign",
                                            "pins": {"A": source_bit, "X": target_bit}})
        elif word in library:
            if word not in cells:
                cells[word] = cell_model(word, *library[word])
            cell = cells[word]
            instance = {"name": take("name"), "type": word, "cell": cell, "pins": {}}
            take("symbol", "(")
            while not at(")"):
                take("symbol", ".")
                pin = take("name")
                take("symbol", "(")
                bits = [] if at(")") else reference()
                take("symbol", ")")
                pin_bits = cell["buses"].get(pin, [pin])
                if pin_bits == [pin] and pin not in cell["inputs"] | cell["outputs"]:
                    fail(f"cell {word} has no pin {pin}")
                if bits and len(bits) != len(pin_bits):
                    fail(f"pin {pin} of {instance['name']} takes {len(pin_bits)} bits, not {len(bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    instance["pins"][pin_bit] = net
                if not at(")"):
                    take("symbol", ",")
            take()
            take("symbol", ";")
            unconnected = sorted(cell["inputs"] - set(instance["pins"]))
            if unconnected:
                fail(f"input {unconnected[0]} of {instance['name']} is not connected")
            design["instances"].append(instance)
        elif tokens[position][0] == "name":
            fail(f"unknown cell {word}")
        else:
            fail(f"unparsed netlist line at '{word}'")
    if tokens[position][0] is not None:
        fail("more than one module")
    return design


# CONNECTIVITY
def connect(design, constants):
    assign = {"name": "assign", "kind": "comb", "inputs": {"A"}, "outputs": {"X"}, "functions": {"X": ("var", "A")}}
    driver = {"1'b0": ("constant", None, None), "1'b1": ("constant", None, None)}
    value = {"1'b0": 0, "1'b1": 1}
    for port, direction in design["ports"].items():
        if direction == "input":
            driver[port] = ("port", None, None)
    for name, constant in constants.items():
        if design["ports"].get(name) != "input":
            raise CheckError(f"no input port {name} to hold at {constant}")
        value[name] = constant
    for instance in design["instances"]:
        cell = instance.setdefault("cell", assign)
        for pin, net in instance["pins"].items():
            if pin in cell["outputs"]:
                if net in driver:
                    raise CheckError(f"net {net} has more than one driver, one of them {instance['name']} {pin}")
                driver[net] = ("cell", instance, pin)
    for instance in design["instances"]:
        for pin, net in instance["pins"].items():
            if pin in instance["cell"]["inputs"] and net not in driver:
                raise CheckError(f"net {net} at {instance['name']} {pin} has no driver")
    for port, direction in design["ports"].items():
        if direction == "output" and port not in driver:
            raise CheckError(f"output port {port} has no driver")
    return driver, value


def combinational_order(design, driver):
    gates = [instance for instance in design["instances"] if instance["cell"]["kind"] == "comb"]
    readers = defaultdict(list)
    waiting = {}
    for instance in gates:
        count = 0
        for pin in instance["cell"]["inputs"]:
            kind, source, _ = driver[instance["pins"][pin]]
            if kind == "cell" and source["cell"]["kind"] == "comb":
                readers[id(source)].append(instance)
                count += 1
        waiting[id(instance)] = count
    queue = deque(instance for instance in gates if waiting[id(instance)] == 0)
    order = []
    while queue:
        instance = queue.popleft()
        order.append(instance)
        for reader in readers[id(instance)]:
            waiting[id(reader)] -= 1
            if waiting[id(reader)] == 0:
                queue.append(reader)
    if len(order) != len(gates):
        stuck = next(instance for instance in gates if waiting[id(instance)] > 0)
        raise CheckError(f"combinational loop through {stuck['name']}")
    return order


# FUNCTIONAL MODE
# Constants run through the gates, and every pin role is then taken from the
# inputs that can still change its function.
def apply_constants(design, order, value):
    fanin = {}
    for instance in order:
        fixed = {pin: value[net] for pin, net in instance["pins"].items()
                 if pin in instance["cell"]["inputs"] and net in value}
        for pin, tree in instance["cell"]["functions"].items():
            net = instance["pins"].get(pin)
            if net is None:
                continue
            constant, sensitive = sensitivity(tree, fixed)
            if constant is not None:
                value[net] = constant
            fanin[net] = [instance["pins"][name] for name in sorted(sensitive)]
    for instance in design["instances"]:
        cell = instance["cell"]
        fixed = {pin: value[net] for pin, net in instance["pins"].items()
                 if pin in cell["inputs"] and net in value}
        if cell["kind"] in ("flop", "latch"):
            instance["clock"] = [instance["pins"][pin] for pin in sorted(sensitivity(cell["clock"], fixed)[1])]
            instance["data"] = [instance["pins"][pin] for pin in sorted(sensitivity(cell["data"], fixed)[1])]
            instance["asynchronous"] = sorted({instance["pins"][pin] for tree in cell["asynchronous"]
                                               for pin in sensitivity(tree, fixed)[1]})
        elif cell["kind"] == "gate":
            instance["clock"] = [instance["pins"][cell["clock"][0]]]
            instance["enable"] = [instance["pins"][pin] for pin in cell["enable"] if instance["pins"][pin] not in value]
    return fanin


# ASSERTING PORTS
# A bit for each input port. A flop passes on only what reaches its own clear
# or preset, since its clock and data change its output at an edge alone.
def asserting_ports(design, order, fanin, value):
    ports = [port for port, direction in design["ports"].items() if direction == "input"]
    bit = {port: 1 << index for index, port in enumerate(ports)}
    mask = {port: bit[port] for port in ports if port not in value}
    flops = [instance for instance in design["instances"] if instance["cell"]["kind"] in ("flop", "latch")]
    changed = True
    while changed:
        changed = False
        for instance in flops:
            combined = 0
            for net in instance["asynchronous"]:
                combined |= mask.get(net, 0)
            for pin in instance["cell"]["outputs"]:
                net = instance["pins"].get(pin)
                if net is not None and mask.get(net, 0) != combined:
                    mask[net] = combined
                    changed = True
        for instance in order:
            for pin in instance["cell"]["outputs"]:
                net = instance["pins"].get(pin)
                if net is None or net in value:
                    continue
                combined = 0
                for source in fanin[net]:
                    combined |= mask.get(source, 0)
                if mask.get(net, 0) != combined:
                    mask[net] = combined
                    changed = True
    return ports, mask


def port_names(ports, bits):
    return ", ".join(port for index, port in enumerate(ports) if bits >> index & 1) or "none"


# CLOCKS
def clock_source(net, driver, fanin, value, ports, memo):
    if net in memo:
        return memo[net]
    kind, instance, _ = driver[net]
    if kind == "port":
        result = (1 << ports.index(net), ())
    elif kind == "constant" or net in value:
        raise CheckError(f"clock net {net} is constant")
    elif instance["cell"]["kind"] == "comb":
        bits = 0
        gates = ()
        for source in fanin[net]:
            source_bits, source_gates = clock_source(source, driver, fanin, value, ports, memo)
            bits |= source_bits
            gates += source_gates
        result = (bits, gates)
    elif instance["cell"]["kind"] == "gate":
        bits, gates = clock_source(instance["clock"][0], driver, fanin, value, ports, memo)
        result = (bits, gates + (instance,))
    else:
        raise CheckError(f"clock net {net} comes from {instance['name']}, which is no clock gate or gate")
    memo[net] = result
    return result


def register_name(instance):
    return re.sub(r"\$_\w*$", "", instance["name"])


# CONES
# Backwards from the data pins and the clock gates' enables, through gates
# alone, to the flops that feed them.
def cone_sources(starts, driver, fanin):
    step = {}
    queue = deque()
    for net, label in starts:
        if net not in step:
            step[net] = (None, label)
            queue.append(net)
    sources = {}
    while queue:
        net = queue.popleft()
        kind, instance, _ = driver[net]
        if kind != "cell":
            continue
        if instance["cell"]["kind"] == "comb":
            for source in fanin.get(net, []):
                if source not in step:
                    step[source] = (net, instance)
                    queue.append(source)
        elif instance["cell"]["kind"] in ("flop", "latch"):
            sources.setdefault(id(instance), (instance, net))
    return sources, step


def cone_path(net, step):
    hops = []
    while True:
        later, through = step[net]
        if later is None:
            hops.append(through)
            return " -> ".join(hops)
        hops.append(f"{through['name']} ({through['type']})")
        net = later


# MASKS
# A deciding element whose input compares several flops that a reset clears
# at once can see a pulse while they clear with some skew, unless that reset
# masks the input. With the given ports asserted and the others released,
# reset synchronizers (flops whose outputs reach a clear or preset) take their
# reset or released state and every other flop is free. The input is masked
# where no flop that those ports clear can then change it.
def reset_synchronizers(design, driver, fanin):
    found = set()
    queue = deque(net for instance in design["instances"] if instance["cell"]["kind"] in ("flop", "latch")
                  for net in instance["asynchronous"])
    seen = set(queue)
    while queue:
        net = queue.popleft()
        kind, instance, _ = driver[net]
        if kind != "cell":
            continue
        if instance["cell"]["kind"] == "comb":
            for source in fanin.get(net, []):
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        elif instance["cell"]["kind"] in ("flop", "latch"):
            found.add(id(instance))
    return found


def masked_values(design, order, base, synchronizers, ports, asserted):
    value = dict(base)
    for port in ports:
        if port not in value:
            value[port] = 0 if port in asserted else 1
    flops = [instance for instance in design["instances"] if id(instance) in synchronizers]
    changed = True
    while changed:
        changed = False
        for instance in flops:
            cell = instance["cell"]
            fixed = {pin: value[net] for pin, net in instance["pins"].items()
                     if pin in cell["inputs"] and net in value}
            active = dict(zip(cell["asynchronous_kinds"],
                              (sensitivity(tree, fixed)[0] for tree in cell["asynchronous"])))
            if active.get("clear") == 1:
                state = 0
            elif active.get("preset") == 1:
                state = 1
            elif all(level == 0 for level in active.values()):
                state = 0 if "preset" in active else 1
            else:
                continue
            names = cell["state_order"]
            levels = {names[0]: state}
            if len(names) > 1:
                levels[names[1]] = 1 - state
            for pin, tree in cell["functions"].items():
                net = instance["pins"].get(pin)
                level = evaluate(tree, levels)
                if net is not None and value.get(net) != level:
                    value[net] = level
                    changed = True
        for instance in order:
            fixed = {pin: value[net] for pin, net in instance["pins"].items()
                     if pin in instance["cell"]["inputs"] and net in value}
            for pin, tree in instance["cell"]["functions"].items():
                net = instance["pins"].get(pin)
                if net is None or net in value:
                    continue
                constant = sensitivity(tree, fixed)[0]
                if constant is not None:
                    value[net] = constant
                    changed = True
    return value


def scenario_fanin(order, value):
    fanin = {}
    for instance in order:
        fixed = {pin: value[net] for pin, net in instance["pins"].items()
                 if pin in instance["cell"]["inputs"] and net in value}
        for pin, tree in instance["cell"]["functions"].items():
            net = instance["pins"].get(pin)
            if net is not None:
                fanin[net] = [instance["pins"][name] for name in sorted(sensitivity(tree, fixed)[1])]
    return fanin


def masked_sources(fanin, value, nets, driver):
    reached = set()
    queue = deque(net for net in nets if net not in value)
    seen = set(queue)
    while queue:
        net = queue.popleft()
        kind, instance, _ = driver[net]
        if kind != "cell":
            continue
        if instance["cell"]["kind"] == "comb":
            for source in fanin.get(net, []):
                if source not in seen and source not in value:
                    seen.add(source)
                    queue.append(source)
        elif instance["cell"]["kind"] in ("flop", "latch"):
            reached.add(id(instance))
    return reached


# ALLOW LIST
# Each line names a deciding element with its reason: "register PATTERN" lets
# the matching flops take such inputs at all, "masked PATTERN" the same where
# the reset that clears the sources masks the flop's data, and "gate PATTERN"
# lets the flops behind a matching clock gate take them through its enable
# alone, which that reset must mask.
def read_allow_list(path):
    allowed = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if fields[0] not in ("register", "masked", "gate"):
            raise CheckError(f"{path}:{number}: {fields[0]} is not register, masked or gate")
        if len(fields) < 3 or not fields[2].strip():
            raise CheckError(f"{path}:{number}: pattern {fields[1] if len(fields) > 1 else ''} has no written reason")
        pattern = re.compile(".*".join(re.escape(part) for part in fields[1].split("*")) + "$")
        allowed.append((f"{fields[0]} {fields[1]}", fields[0], pattern, fields[2].strip()))
    return allowed


def allowing_entry(allowed, destination, route):
    for name, kind, regex, _ in allowed:
        if kind in ("register", "masked") and regex.match(destination):
            return name, kind
        if kind == "gate" and route != "data" and regex.match(route):
            return name, kind
    return None, None


def check(arguments):
    constants = {}
    for item in arguments.constant:
        name, _, level = item.partition("=")
        if level not in ("0", "1"):
            raise CheckError(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = int(level)
    allowed = read_allow_list(arguments.allow) if arguments.allow else []

    design = read_netlist(arguments.netlist, read_cells(arguments.liberty))
    driver, value = connect(design, constants)
    order = combinational_order(design, driver)
    fanin = apply_constants(design, order, value)
    ports, mask = asserting_ports(design, order, fanin, value)
    held = ", ".join(f"{name}={level}" for name, level in constants.items()) or "nothing"
    flops = [instance for instance in design["instances"] if instance["cell"]["kind"] in ("flop", "latch")]
    macros = sum(instance["cell"]["kind"] == "macro" for instance in design["instances"])
    print(f"reset_domains: {arguments.netlist}, module {design['module']}: {len(design['instances'])} cells, "
          f"{len(flops)} flops and latches, {macros} macros, {held}")

    # CLOCK AND RESETS OF EACH FLOP
    memo = {}
    clock = {}
    resets = {}
    for instance in flops:
        bits = 0
        gates = ()
        for net in instance["clock"]:
            net_bits, net_gates = clock_source(net, driver, fanin, value, ports, memo)
            bits |= net_bits
            gates += net_gates
        if bits == 0:
            raise CheckError(f"{instance['name']} has no clock from a port")
        clock[id(instance)] = (bits, gates)
        resets[id(instance)] = 0
        for net in instance["asynchronous"]:
            resets[id(instance)] |= mask.get(net, 0)

    # PAIRS
    synchronizers = reset_synchronizers(design, driver, fanin)
    reset_ports = [port for index, port in enumerate(ports)
                   if any(resets[id(instance)] >> index & 1 for instance in flops)]
    checked = [instance for instance in flops if instance["asynchronous"]]
    pairs = []
    crossing = 0
    for instance in checked:
        bits, gates = clock[id(instance)]
        routes = [("data", [(net, f"{register_name(instance)} data") for net in instance["data"]])]
        for gate in gates:
            routes.append((gate["name"], [(net, f"{gate['name']} enable") for net in gate["enable"]]))
        for route, starts in routes:
            sources, step = cone_sources(starts, driver, fanin)
            for source, net in sources.values():
                extra = resets[id(source)] & ~resets[id(instance)]
                if not extra:
                    continue
                if clock[id(source)][0] != bits:
                    crossing += 1
                    continue
                route_nets = instance["data"] if route == "data" else \
                    next(gate["enable"] for gate in gates if gate["name"] == route)
                pairs.append((register_name(instance), register_name(source), instance, source,
                               cone_path(net, step), route, extra, route_nets))

    # REPORT
    destinations = defaultdict(list)
    for pair in sorted(pairs, key=lambda pair: (pair[0], pair[1])):
        destinations[pair[0]].append(pair)
    used = {name: 0 for name, _, _, _ in allowed}
    allowed_pairs = 0
    failing = set()
    mask_memo = {}
    unmasked = 0
    for destination, group in destinations.items():
        for name, source_name, instance, source, path, route, extra, route_nets in group:
            match, kind = allowing_entry(allowed, destination, route)
            clock_names = port_names(ports, clock[id(instance)][0])
            through = "data" if route == "data" else f"enable of {route}"
            note = ""
            if kind in ("masked", "gate"):
                if extra not in mask_memo:
                    asserted = {port for index, port in enumerate(ports) if extra >> index & 1}
                    scenario = masked_values(design, order, value, synchronizers, reset_ports, asserted)
                    mask_memo[extra] = (scenario, scenario_fanin(order, scenario))
                key = (extra, id(instance), route)
                if key not in mask_memo:
                    scenario, scenario_fanins = mask_memo[extra]
                    mask_memo[key] = masked_sources(scenario_fanins, scenario, route_nets, driver)
                if id(source) not in mask_memo[key]:
                    note = ", masked"
                else:
                    note = f", NOT MASKED by {port_names(ports, extra)}"
                    unmasked += 1
                    match = None
            mark = f"allowed by {match}: " if match else ""
            print(f"{mark}{name} ({port_names(ports, resets[id(instance)])}) from {source_name} "
                  f"({port_names(ports, resets[id(source)])}), {clock_names}, {through}{note}")
            if arguments.paths:
                print(f"    {source['name']} -> {path}")
            if match:
                used[match] += 1
                allowed_pairs += 1
            else:
                failing.add(destination)
    unused = [name for name, count in used.items() if count == 0]
    failing_pairs = len(pairs) - allowed_pairs
    print(f"reset_domains: {len(checked)} flops with an asynchronous clear or preset checked, "
          f"{len(flops) - len(checked)} without one skipped")
    print(f"reset_domains: {len(pairs)} pairs into {len(destinations)} flops, {allowed_pairs} of them allowed "
          f"by {len(allowed) - len(unused)} entries; {crossing} pairs between clocks left to the crossing checks")
    problems = []
    if failing_pairs:
        problems.append(f"{failing_pairs} pairs into {len(failing)} flops take data or a clock enable "
                        f"from a flop that another reset clears")
    if unmasked:
        problems.append(f"{unmasked} of them through an input that the reset does not mask")
    if unused:
        problems.append(f"allowed entries match no pair: {', '.join(unused)}")
    if problems:
        print(f"reset_domains: FAIL {'; '.join(problems)}")
        return 1
    print(f"reset_domains: pass, {len(checked)} flops, {allowed_pairs} allowed pairs into "
          f"{len(destinations)} flops")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1 for an input port")
    parser.add_argument("--allow", help="deciding registers and clock gates, each with a written reason")
    parser.add_argument("--paths", action="store_true", help="print one path through each pair's cone")
    arguments = parser.parse_args()
    try:
        return check(arguments)
    except (CheckError, OSError) as error:
        print(f"reset_domains: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
