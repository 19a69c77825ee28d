#!/usr/bin/env python3
"""Units and register stages that each cell of a flat netlist feeds.

Only registers carry their unit's name in the flat netlist. A cell without a
unit in its name belongs to the unit whose registers, clock gates, SRAMs or
ports its output reaches through logic; a cell that reaches several units
belongs to a group of its own. The register stage of a flop is its name
without bit indices and the synthesis suffix, so that the 24 flops of
u_norm0.trk_product_low_5 form one stage.
"""

import re
import sys

from power_table import cell_class

# Registers, clock gates and macros end a cone: logic behind them starts a
# new one in the next cycle.
ENDPOINT_CLASSES = {"flops", "clock gates", "SRAM macros", "spare cells"}


def read_output_pins(liberty_files):
    """Output pins of each cell, from the Liberty files."""
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    if not outputs:
        sys.exit("power_cones: FAIL no cells in the Liberty files")
    return outputs


def _name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_netlist(path):
    """Instances as {name: (cell, {pin: [nets]})} and the top's ports."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"power_cones: FAIL no module in {path}")
    body = module.group(3)
    ports = {}
    instances = {}
    # Escaped names end at white space and may hold ';', so statements are
    # split on ';' only outside them.
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
    for statement in statements:
        statement = statement.strip()
        match = re.match(r"(input|output|inout)\s+(\[\d+:\d+\]\s+)?(.+);$", statement, re.S)
        if match:
            width = match.group(2)
            for name in match.group(3).split(","):
                name = _name(name)
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if re.match(r"(wire|assign|reg)\b", statement):
            if statement.startswith("assign"):
                sys.exit(f"power_cones: FAIL cannot follow an assign in {path}: {statement[:80]}")
            continue
        match = re.match(r"(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\);$", statement, re.S)
        if not match:
            sys.exit(f"power_cones: FAIL cannot read statement in {path}: {statement[:80]}")
        cell, name, connections = match.group(1), _name(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            value = value.strip()
            if value.startswith("{"):
                nets = [_name(item) for item in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1])]
            elif value:
                nets = [_name(value)]
            else:
                nets = []
            pins[pin] = nets
        instances[name] = (cell, pins)
    if not instances:
        sys.exit(f"power_cones: FAIL no instances in {path}")
    return instances, ports


def unit_of(name, units):
    prefix = name.split(".")[0]
    return prefix if prefix in units else None


def stage_of(name):
    """The register stage of a flop or macro: its name without its bit and suffix."""
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return name


def cones(instances, ports, outputs, units):
    """For each instance: the units and stages its output reaches.

    Returns {instance: (frozenset of units, frozenset of stages)} for every
    instance that is not itself an endpoint, and the endpoint of each other.
    """
    loads = {}
    for name, (cell, pins) in instances.items():
        out = outputs.get(cell)
        if out is None:
            sys.exit(f"power_cones: FAIL cell {cell} of {name} is in no Liberty file")
        for pin, nets in pins.items():
            if pin in out:
                continue
            for net in nets:
                loads.setdefault(net, []).append(name)
    output_ports = {name for name, kind in ports.items() if kind == "output"}

    endpoint = {}
    for name, (cell, _) in instances.items():
        if cell_class(name, cell) in ENDPOINT_CLASSES:
            unit = unit_of(name, units) or "no unit"
            endpoint[name] = (unit, stage_of(name))

    memo = {}

    def reach(start):
        # Iterative depth-first walk with a memo: the netlist is acyclic
        # between endpoints.
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, done = stack.pop()
            if name in memo:
                continue
            if not done and name in open_cells:
                sys.exit(f"power_cones: FAIL a loop of logic through {name}")
            open_cells.add(name)
            cell, pins = instances[name]
            next_cells = []
            found_units = set()
            found_stages = set()
            for pin, nets in pins.items():
                if pin not in outputs[cell]:
                    continue
                for net in nets:
                    if net in output_ports:
                        found_units.add("ports")
                        found_stages.add("port " + stage_of(net))
                    for load in loads.get(net, []):
                        if load in endpoint:
                            found_units.add(endpoint[load][0])
                            found_stages.add(endpoint[load][1])
                        else:
                            next_cells.append(load)
            if not done:
                pending = [load for load in next_cells if load not in memo]
                if pending:
                    stack.append((name, True))
                    for load in pending:
                        stack.append((load, False))
                    continue
            for load in next_cells:
                if load not in memo:
                    sys.exit(f"power_cones: FAIL a loop of logic through {load}")
                found_units |= memo[load][0]
                found_stages |= memo[load][1]
            memo[name] = (frozenset(found_units), frozenset(found_stages))
            open_cells.discard(name)
        return memo[start]

    result = {}
    for name in instances:
        if name in endpoint:
            continue
        result[name] = reach(name)
    return result, endpoint
