import argparse
import re
import sys


def fail(text):
    print(f"macro_inputs: FAIL {text}")
    sys.exit(1)


# LIBRARY
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = macro.group(2)
            block = re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M) is not None
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if direction is None:
                    fail(f"pin {pin.group(1)} of {macro.group(1)} in {path} has no DIRECTION")
                pins[pin.group(1)] = (direction.group(1), use.group(1) if use else "SIGNAL")
            masters[macro.group(1)] = {"block": block, "pins": pins}
    return masters


# LAYOUT
def section(text, name, path):
    start = re.search(rf"^{name}\s+(\d+)\s*;", text, re.M)
    end = re.compile(rf"^END\s+{name}\b", re.M).search(text, start.end()) if start else None
    if end is None:
        fail(f"{path} has no whole {name} section")
    return int(start.group(1)), text[start.end():end.start()]


def read_def(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    declared, body = section(text, "COMPONENTS", path)
    instances = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M))
    if len(instances) != declared:
        fail(f"{path} declares {declared} components and lists {len(instances)}")
    unknown = sorted({master for master in instances.values() if master not in masters})
    if unknown:
        fail(f"no LEF gives the cells {' '.join(unknown[:5])}")

    declared, body = section(text, "NETS", path)
    nets = {}
    for statement in body.split(";"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)
        name = re.match(r"\s*-\s+(\S+)", head[0])
        if name is None:
            if statement.strip():
                fail(f"unparsed net in {path}: {statement.strip()[:60]}")
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        nets[name.group(1)] = {"pins": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0][name.end():]),
                               "use": use.group(1) if use else "SIGNAL"}
    if len(nets) != declared:
        fail(f"{path} declares {declared} nets and lists {len(nets)}")
    return instances, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/demod/final/demod.def")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    instances, nets = read_def(args.def_file, masters)

    connected = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            connected[(instance, pin)] = name

    def direction(instance, pin):
        return masters[instances[instance]]["pins"].get(pin, ("UNKNOWN", ""))[0]

    def driver(net_name):
        drivers = [(instance, pin) for instance, pin in nets[net_name]["pins"]
                   if instance == "PIN" or direction(instance, pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    # A cell with no signal input drives a constant, and so does one whose
    # every input is constant, which catches a buffer behind a tie cell.
    constants = {}

    def constant(net_name, depth=0):
        if net_name in constants:
            return constants[net_name]
        source = driver(net_name)
        result = False
        if source is not None and source[0] != "PIN" and depth < 8:
            pins = masters[instances[source[0]]]["pins"]
            inputs = [pin for pin, (kind, use) in pins.items() if kind == "INPUT" and use not in ("POWER", "GROUND")]
            nets_in = [connected.get((source[0], pin)) for pin in inputs]
            result = all(net is not None and constant(net, depth + 1) for net in nets_in)
        constants[net_name] = result
        return result

    macros = sorted(name for name, master in instances.items() if masters[master]["block"])
    if not macros:
        fail(f"no macro in {args.def_file}")

    columns = ("inputs", "bist", "other", "logic", "clock", "open")
    totals = dict.fromkeys(columns, 0)
    rows = []
    problems = []
    for macro in macros:
        counts = dict.fromkeys(columns, 0)
        for pin, (kind, use) in sorted(masters[instances[macro]]["pins"].items()):
            if kind != "INPUT" or use in ("POWER", "GROUND"):
                continue
            counts["inputs"] += 1
            net = connected.get((macro, pin))
            if net is None or driver(net) is None:
                counts["open"] += 1
                problems.append(f"{macro}/{pin} has no single driver")
            elif constant(net):
                counts["bist" if "_BIST_" in pin else "other"] += 1
            elif nets[net]["use"] == "CLOCK":
                counts["clock"] += 1
            else:
                counts["logic"] += 1
        rows.append((macro, instances[macro], counts))
        for column in columns:
            totals[column] += counts[column]

    print(f"{'macro':<22} {'master':<34} {'inputs':>6} {'tied BIST':>9} {'tied other':>10} {'logic':>6} {'clock':>6}")
    for macro, master, counts in rows + [("total", "", totals)]:
        print(f"{macro:<22} {master:<34} {counts['inputs']:>6} {counts['bist']:>9} {counts['other']:>10} "
              f"{counts['logic']:>6} {counts['clock']:>6}")
    for problem in problems:
        print(f"macro_inputs: FAIL {problem}")
    if problems:
        return 1
    print(f"macro_inputs: {len(macros)} macros, {totals['inputs']} inputs, "
          f"{totals['bist'] + totals['other']} tied to constants, {totals['logic']} driven by logic, "
          f"{totals['clock']} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
