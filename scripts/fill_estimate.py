import argparse
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

DESIGN = "demod"
FILL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
FILL_LINE = re.compile(r"(\S+)\s+(\d+\.\d{3})\s+(\d+\.\d{3})\s+(\d+\.\d{3})\s+(\d+\.\d{3})\s*")
SETUP_KEY = "setup_slack_func_slow_1p08V_125C_ns"
HOLD_KEY = "hold_slack_func_fast_1p32V_m40C_ns"
POWER_KEY = "power_mw"
SIGNOFF_SPEF = "parasitics/slow_1p08V_125C.spef"
KINDS = ("setup", "tracker_loop", "hold", "hold_slow")
CORNERS = {"setup": "slow", "tracker_loop": "slow", "hold": "fast", "hold_slow": "slow"}
HOLD_SLOW_KEY = "hold_slack_func_slow_1p08V_125C_ns"


class EstimateError(Exception):
    pass


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise EstimateError(f"no {what} {path}")
    return path


# FILL LIST
def read_fill(path):
    boxes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        match = FILL_LINE.fullmatch(line)
        if not match or match.group(1) not in FILL_LAYERS:
            raise EstimateError(f"{path}:{number}: cannot read fill line {line!r}")
        layer = match.group(1)
        x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
        if x0 >= x1 or y0 >= y1:
            raise EstimateError(f"{path}:{number}: fill box has no area: {line!r}")
        boxes.append((layer, x0, y0, x1, y1))
    return boxes


# TOPMETAL1 FILL
# The chip fills TopMetal1 between the block's stripes. The estimate draws
# the kit's fill boxes at the kit's spacings, spread evenly over every place
# that takes one, until the layer meets the kit's global minimum density.
def topmetal1_fill(shapes_path, values, fill_path):
    import klayout.db as db

    scale = 1000

    def dbu(value):
        return int(round(float(value) * scale))

    die = None
    metal = db.Region()
    blocked = db.Region()
    for number, line in enumerate(shapes_path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("die", "metal", "blocked"):
            raise EstimateError(f"{shapes_path}:{number}: cannot read line {line!r}")
        box = db.Box(*(dbu(value) for value in fields[1:]))
        if fields[0] == "die":
            die = box
        elif fields[0] == "metal":
            metal.insert(box)
        else:
            blocked.insert(box)
    if die is None or metal.is_empty():
        raise EstimateError(f"{shapes_path} gives no die or no TopMetal1")
    metal.merge()

    try:
        width = values["TM1Fil_size_x"]
        height = values["TM1Fil_size_y"]
        space = values["TM1Fil_b"]
        to_metal = values["TM1Fil_c"]
        minimum = values["TM1_c"]
    except KeyError as error:
        raise EstimateError(f"the kit's rule values have no {error}")

    # Each place is cut into rectangles, and each box stands in a cell of
    # one spacing more than its size, so boxes in touching rectangles keep
    # the spacing too.
    half = dbu(space) // 2
    free = db.Region(die).sized(-half) - metal.sized(dbu(to_metal) - half) - blocked.sized(half)
    cell_width = dbu(width) + 2 * half
    cell_height = dbu(height) + 2 * half
    places = []
    for polygon in free.each():
        for piece in polygon.decompose_trapezoids():
            box = piece.bbox()
            if piece.area() != box.area():
                raise EstimateError("the free TopMetal1 area is not cut into rectangles")
            columns = box.width() // cell_width
            rows = box.height() // cell_height
            left = box.left + (box.width() - columns * cell_width) // 2 + half
            bottom = box.bottom + (box.height() - rows * cell_height) // 2 + half
            for column in range(columns):
                for row in range(rows):
                    x = left + column * cell_width
                    y = bottom + row * cell_height
                    places.append(db.Box(x, y, x + dbu(width), y + dbu(height)))
    places.sort(key=lambda box: (box.left, box.bottom))

    die_area = die.area()
    metal_area = (metal & db.Region(die)).area()
    box_area = dbu(width) * dbu(height)
    wanted = max(0, math.ceil((minimum * die_area - metal_area) / box_area))
    if wanted > len(places):
        raise EstimateError(f"TopMetal1 reaches {100.0 * (metal_area + len(places) * box_area) / die_area:.2f} % "
                            f"at most, under the kit's minimum of {100.0 * minimum:.0f} %")
    chosen = [box for index, box in enumerate(places)
              if (index + 1) * wanted // len(places) > index * wanted // len(places)]
    fill = db.Region(chosen)

    # Checked on the drawn boxes, not taken from the construction
    if not fill.space_check(dbu(space)).is_empty():
        raise EstimateError("TopMetal1 fill boxes are closer than the kit's fill spacing")
    if not fill.separation_check(metal, dbu(to_metal)).is_empty():
        raise EstimateError("TopMetal1 fill boxes are closer to TopMetal1 than the kit allows")
    if not (fill & blocked).is_empty() or not (fill - db.Region(die)).is_empty():
        raise EstimateError("TopMetal1 fill boxes fall in a blockage or off the die")
    nearest = None
    reach = 10 * dbu(to_metal)
    for pair in fill.separation_check(metal, reach).each():
        distance = pair.distance()
        nearest = distance if nearest is None else min(nearest, distance)

    lines = ["# TopMetal1 fill of the estimate, never drawn in the GDS"]
    lines += [f"TopMetal1 {box.left / scale:.3f} {box.bottom / scale:.3f} {box.right / scale:.3f} {box.top / scale:.3f}"
              for box in chosen]
    fill_path.write_text("\n".join(lines) + "\n")
    return {
        "boxes": len(chosen), "places": len(places), "width": width, "height": height, "space": space,
        "to_metal": to_metal, "minimum": 100.0 * minimum,
        "stripes": 100.0 * metal_area / die_area,
        "density": 100.0 * (metal_area + len(chosen) * box_area) / die_area,
        "nearest": None if nearest is None else nearest / scale,
    }


# ROUTER STEPS
def run_step(args, step, log, **variables):
    environment = dict(os.environ)
    environment.update({
        "FILL_STEP": step, "FILL_DIR": str(args.out), "FLOW_BUILD_DIR": str(args.build),
        "FLOW_SDC": args.sdc, "FLOW_THREADS": str(args.threads),
    })
    environment.update({name: str(value) for name, value in variables.items()})
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(args.pnr) + ["scripts/fill_estimate.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    if status != 0:
        text = Path(log).read_text(errors="replace").splitlines()
        found = [line for line in text if line.startswith(("FLOW FAIL", "Error", "[ERROR"))]
        raise EstimateError(f"router step {step} exits {status}: {' '.join(found or text[-3:])} (log {log})")
    return seconds


def read_keys(path):
    lines = []
    for line in need_file(path, "step output").read_text().splitlines():
        if line.strip():
            lines.append(line.split(" "))
    return lines


# PARASITICS
def read_spef(path):
    text = need_file(path, "parasitics").read_text()
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$", text, re.M)
    if not unit:
        raise EstimateError(f"{path} gives no capacitance unit")
    scale = float(unit.group(1)) * (1.0 if unit.group(2) == "PF" else 1e-3)
    names = {}
    section = re.search(r"^\*NAME_MAP\n(.*?)\n\n", text, re.M | re.S)
    if section:
        for line in section.group(1).splitlines():
            key, name = line.split(" ", 1)
            names[key] = name
    caps = {}
    for key, value in re.findall(r"^\*D_NET (\S+) (\S+)$", text, re.M):
        name = names.get(key, key).replace("\\", "")
        if name in caps:
            raise EstimateError(f"{path} names net {name} twice")
        caps[name] = float(value) * scale
    if not caps:
        raise EstimateError(f"{path} holds no nets")
    return caps


def plain(name):
    return name.replace("\\", "")


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Estimate of metal fill's effect on timing and power.")
    parser.add_argument("--fill", required=True, help="fill list, one box a line")
    parser.add_argument("--build", required=True, help="the block's build folder")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder, one folder a grade")
    parser.add_argument("--grade", action="append", required=True, help="NAME=PERIOD_NS")
    parser.add_argument("--power-grade", required=True)
    parser.add_argument("--limits", required=True, help="the power grade's limits")
    parser.add_argument("--rule-values", required=True, help="the kit's rule values")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    args.out = Path(args.out)
    args.report = Path(args.report)
    if args.report.exists():
        args.report.unlink()

    report = []
    try:
        misses = estimate(args, report)
    except (EstimateError, OSError, ValueError, KeyError, IndexError) as error:
        line = f"FAIL: fill_estimate: {error if isinstance(error, EstimateError) else repr(error)}"
        print(line)
        report += ["", line]
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(report) + "\n")
        return 1
    args.report.write_text("\n".join(report) + "\n")
    return 1 if misses else 0


def estimate(args, report):
    started = time.time()
    seconds = {}
    grades = {}
    for item in args.grade:
        name, _, period = item.partition("=")
        try:
            grades[name] = float(period)
        except ValueError:
            raise EstimateError(f"cannot read grade {item!r}, give NAME=PERIOD_NS")
    if args.power_grade not in grades:
        raise EstimateError(f"power grade {args.power_grade} is none of {' '.join(grades)}")
    final = Path(args.build) / "final"

    # INPUTS
    fill_path = need_file(args.fill, "fill list")
    need_file(final / f"{DESIGN}.odb", "final database")
    for corner in ("slow", "fast"):
        need_file(final / f"{DESIGN}.{corner}.spef", "final parasitics")
    signoff = {}
    for grade in grades:
        folder = Path(args.signoff) / grade
        path = need_file(folder / "report.json", "sign-off report")
        try:
            figures = json.loads(path.read_text())["figures"]
        except (ValueError, KeyError) as error:
            raise EstimateError(f"cannot read sign-off report {path}: {error}")
        keys = [SETUP_KEY, HOLD_KEY, HOLD_SLOW_KEY] + ([POWER_KEY] if grade == args.power_grade else [])
        for key in keys:
            if not isinstance(figures.get(key), (int, float)):
                raise EstimateError(f"sign-off report {path} has no figure {key}")
        signoff[grade] = {key: float(figures[key]) for key in keys}
        signoff[grade]["spef"] = need_file(folder / SIGNOFF_SPEF, "sign-off parasitics")
    activity = need_file(Path(args.signoff) / args.power_grade / "activity" / "activity.tcl", "activity file")
    try:
        goals = tomllib.loads(need_file(args.limits, "limits file").read_text()).get("goal", [])
        power_limit = float(next(goal["max"] for goal in goals if goal.get("figure") == POWER_KEY))
    except (tomllib.TOMLDecodeError, StopIteration, KeyError, ValueError) as error:
        raise EstimateError(f"{args.limits} gives no limit of {POWER_KEY}: {error!r}")
    try:
        rule_values = json.loads(need_file(args.rule_values, "rule values").read_text())["drc_rules"]
    except (ValueError, KeyError) as error:
        raise EstimateError(f"cannot read the kit's rule values {args.rule_values}: {error}")

    args.out.mkdir(parents=True, exist_ok=True)
    boxes = read_fill(fill_path)

    # ROUTER AND LAYOUT STEPS
    seconds["shapes"] = run_step(args, "shapes", args.out / "shapes.log")
    die = next((line.split()[1:] for line in need_file(args.out / "topmetal1.shapes", "shapes").read_text().splitlines()
                if line.startswith("die ")), None)
    if die is None:
        raise EstimateError("the shapes step gives no die")
    die = [float(value) for value in die]
    for layer, x0, y0, x1, y1 in boxes:
        if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3]:
            raise EstimateError(f"fill box {layer} {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} lies off the die")
    start = time.time()
    topmetal1_path = args.out / "topmetal1.fill.txt"
    topmetal1 = topmetal1_fill(args.out / "topmetal1.shapes", rule_values, topmetal1_path)
    seconds["topmetal1 fill"] = time.time() - start
    seconds["extraction"] = run_step(args, "extract", args.out / "extract.log",
                                     FILL_LIST=fill_path, FILL_TOPMETAL1=topmetal1_path)
    for grade, period in grades.items():
        seconds[f"timing {grade}"] = run_step(args, "timing", args.out / f"timing_{grade}.log", FILL_GRADE=grade,
                                              FILL_PERIOD=period, FILL_SIGNOFF_SPEF=signoff[grade]["spef"])
    seconds["power"] = run_step(args, "power", args.out / "power.log", FILL_ACTIVITY=activity,
                                FILL_PERIOD=grades[args.power_grade])

    # PARASITICS
    start = time.time()
    caps = {}
    for state in ("unfilled", "filled"):
        for corner, suffix in (("slow", ".slow"), ("fast", ".fast"), ("typ", "")):
            caps[state, corner] = read_spef(args.out / state / f"{DESIGN}{suffix}.spef")
    for corner in ("slow", "fast", "typ"):
        if set(caps["unfilled", corner]) != set(caps["filled", corner]):
            raise EstimateError(f"the {corner} parasitics without and with fill hold different nets")
    added = {corner: {net: caps["filled", corner][net] - caps["unfilled", corner][net]
                      for net in caps["unfilled", corner]} for corner in ("slow", "fast", "typ")}
    seconds["parasitics"] = time.time() - start

    def added_ff(net, corner):
        name = plain(net)
        if name not in added[corner]:
            raise EstimateError(f"net {name} is not in the {corner} parasitics")
        return 1000.0 * added[corner][name]

    extract = {}
    for fields in read_keys(args.out / "extract.txt"):
        extract.setdefault(fields[0], []).append(fields[1:])
    same = {corner: flag == "1" for corner, flag in extract.get("unfilled_equals_final", [])}
    if set(same) != {"slow", "fast"}:
        raise EstimateError("the extraction step did not compare the final stage's parasitics")

    # TIMING
    timing = {}
    for grade in grades:
        figures = {}
        paths = {}
        for fields in read_keys(args.out / f"{grade}.timing.txt"):
            if fields[0] == "figure":
                figures[fields[1], fields[2]] = float(fields[3])
            elif fields[0] == "net":
                path = paths.setdefault((fields[1], int(fields[2])), {"nets": []})
                path["nets"].append(" ".join(fields[3:]))
            elif fields[0] == "path":
                path = paths.setdefault((fields[1], int(fields[2])), {"nets": []})
                value = " ".join(fields[4:])
                if fields[3] in ("unfilled", "filled"):
                    if value == "none":
                        raise EstimateError(f"{grade} {fields[1]} path {fields[2]} is not found again with fill")
                    value = float(value)
                path[fields[3]] = value
        for kind in KINDS:
            for state in ("unfilled", "filled", *(("signoff",) if kind == "tracker_loop" else ())):
                if (kind, state) not in figures:
                    raise EstimateError(f"no {kind} figure {state} for {grade}")
            if not any(key[0] == kind for key in paths):
                raise EstimateError(f"no {kind} paths for {grade}")
        for key, path in paths.items():
            for part in ("start", "end", "unfilled", "filled"):
                if part not in path:
                    raise EstimateError(f"{grade} {key[0]} path {key[1]} has no {part}")
        timing[grade] = {"figures": figures, "paths": paths,
                         "latency": {(corner, state): read_latency(args.out / f"{grade}.latency.{corner}.{state}.txt")
                                     for corner in ("slow", "fast") for state in ("unfilled", "filled")}}

    # POWER
    power = {}
    annotation = {}
    for fields in read_keys(args.out / "power.txt"):
        if fields[0] == "power":
            power[fields[1]] = [1000.0 * float(value) for value in fields[2:6]]
        else:
            annotation[fields[0]] = float(fields[1])
    if set(power) != {"unfilled", "filled"} or "supply_volts" not in annotation:
        raise EstimateError("the power step gave no total without and with fill")
    volts = annotation["supply_volts"]
    by_hand = 0.0
    toggled = 0
    unwired = 0
    toggles = args.out / "toggles.txt"
    if not toggles.is_file():
        raise EstimateError(f"no toggle rates {toggles}")
    for line in toggles.read_text().splitlines():
        if not line:
            continue
        net, density = line.rsplit("\t", 1)
        if plain(net) in added["typ"]:
            by_hand += 0.5 * added["typ"][plain(net)] * 1e-12 * volts ** 2 * float(density) * 1000.0
            toggled += 1
        else:
            unwired += 1

    # CLOCK NETS
    clock_nets = [line for line in (args.out / "clock_nets.txt").read_text().splitlines() if line]
    if not clock_nets:
        raise EstimateError("the design has no clock nets")
    clock_rows = sorted(((added_ff(net, "slow"), added_ff(net, "fast"),
                          1000.0 * caps["unfilled", "slow"][plain(net)], plain(net)) for net in clock_nets),
                        reverse=True)
    clock_list = args.out / "clock_nets_added.txt"
    clock_list.write_text("net\tslow_without_ff\tslow_added_ff\tfast_added_ff\n" + "".join(
        f"{net}\t{before:.3f}\t{slow:.3f}\t{fast:.3f}\n" for slow, fast, before, net in clock_rows))

    # JUDGEMENT
    misses = 0
    verdicts = []

    def result(name, ok, text):
        nonlocal misses
        line = f"fill_estimate: {name}: pass: {text}" if ok else f"FAIL: {name}: {text}"
        misses += 0 if ok else 1
        verdicts.append(line)
        print(line)

    result("unfilled parasitics", all(same.values()),
           "a fresh extraction without fill equals the final stage's slow and fast SPEF" if all(same.values()) else
           "a fresh extraction without fill differs from the final stage's "
           + " and ".join(corner for corner, flag in same.items() if not flag) + " SPEF")
    rises = sum(1 for value in added["slow"].values() if value > 0)
    total_added = sum(added["slow"].values())
    count = len(boxes) + topmetal1["boxes"]
    result("fill seen", count > 0 and rises > 0 and total_added > 0,
           f"{count} boxes add {total_added:.3f} pF at slow, and capacitance rises on {rises} of "
           f"{len(added['slow'])} nets")
    rows = []
    for grade in grades:
        figures = timing[grade]["figures"]
        for kind in KINDS:
            without = figures[kind, "unfilled"]
            with_fill = figures[kind, "filled"]
            change = with_fill - without
            # The worst path with fill need not be the worst without it, so
            # the largest loss of any listed path counts where it is larger.
            path_changes = [path["filled"] - path["unfilled"]
                            for key, path in timing[grade]["paths"].items() if key[0] == kind]
            if not path_changes:
                raise EstimateError(f"no {kind} paths of {grade} were timed")
            if not kind.startswith("hold"):
                change = min(change, min(path_changes))
            base = figures[kind, "signoff"] if kind == "tracker_loop" else signoff[grade][
                {"setup": SETUP_KEY, "hold": HOLD_KEY, "hold_slow": HOLD_SLOW_KEY}[kind]]
            # Fill only slows data, so sign-off's unfilled layout stays the
            # hold case unless the fill costs hold through the clock.
            value = base + (min(change, 0.0) if kind.startswith("hold") else change)
            corner = CORNERS[kind]
            rows.append((grade, kind, corner, without, with_fill, change, base, value))
            note = ", the unfilled layout is the hold case" if kind.startswith("hold") and change >= 0 else ""
            result(f"{kind} {grade}", value > 0,
                   f"estimate {signed(value)} ns at {corner} (sign-off {signed(base)}, change with fill "
                   f"{signed(change)}{note})")
    power_change = power["filled"][3] - power["unfilled"][3]
    power_estimate = signoff[args.power_grade][POWER_KEY] + power_change
    # A power run whose activity names no pin falls back to default rates,
    # so the annotation and the sum by hand must both agree with it.
    entries = annotation.get("annotated", 0) + annotation.get("unannotated", 0)
    share = annotation.get("annotated", 0) / entries if entries else 0.0
    agree = abs(by_hand - power_change) <= max(0.1 * abs(power_change), 0.01)
    result("activity", share >= 0.99 and agree,
           f"{100 * share:.2f}% of pins and ports annotated from the workload (at least 99%), the sum by hand "
           f"{signed(by_hand, 3)} mW against the router's {signed(power_change, 3)} mW (within 10%)")
    result(f"power {args.power_grade}", power_estimate <= power_limit,
           f"estimate {power_estimate:.2f} mW (sign-off {signoff[args.power_grade][POWER_KEY]:.2f}, change with fill "
           f"{signed(power_change, 2)}, limit {power_limit:g})")
    final_line = (f"fill_estimate: pass, every margin holds with fill (an estimate), report {args.report}"
                  if not misses else f"FAIL: fill_estimate: {misses} margins unmet with fill (an estimate), "
                  f"report {args.report}")
    print(final_line)
    seconds["total"] = time.time() - started

    # REPORT
    write = report.append
    write("Metal fill estimate of demod")
    write("")
    write("Sign-off times the layout without fill. Every figure here is an estimate: sign-off's figure plus")
    write("the change that the fill makes in the router's own timing and power of the final layout. The fill")
    write("is floating metal and is taken as grounded, which gives the most capacitance that it can add.")
    write("")
    write("INPUTS")
    write(f"  fill list          {fill_path}")
    write(f"  database           {final / (DESIGN + '.odb')}")
    write(f"  sign-off           {' '.join(str(Path(args.signoff) / grade) for grade in grades)}")
    write(f"  activity           {activity}")
    write(f"  power limit        {power_limit:g} mW ({args.limits})")
    write("")
    write("FILL")
    write(f"  {'layer':<12}{'boxes':>9}{'area um2':>14}{'share of die %':>16}")
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    for layer in FILL_LAYERS:
        mine = [box for box in boxes if box[0] == layer]
        area = sum((x1 - x0) * (y1 - y0) for _, x0, y0, x1, y1 in mine)
        write(f"  {layer:<12}{len(mine):>9}{area:>14.1f}{100.0 * area / die_area:>16.2f}")
    area = topmetal1["boxes"] * topmetal1["width"] * topmetal1["height"]
    write(f"  {'TopMetal1':<12}{topmetal1['boxes']:>9}{area:>14.1f}{100.0 * area / die_area:>16.2f}"
          "  estimate only, never in the GDS")
    write(f"  TopMetal1 as the chip will fill it: boxes {topmetal1['width']:g} x {topmetal1['height']:g} um,"
          f" {topmetal1['space']:g} um apart (TM1Fil.b), at least {topmetal1['to_metal']:g} um from TopMetal1 (TM1Fil.c),")
    nearest = "none within reach" if topmetal1["nearest"] is None else f"{topmetal1['nearest']:.3f} um"
    write(f"  nearest box to a stripe {nearest}. Density {topmetal1['stripes']:.2f} % from the stripes,"
          f" {topmetal1['density']:.2f} % with fill (TM1.c minimum {topmetal1['minimum']:g} %),")
    write(f"  {topmetal1['boxes']} of {topmetal1['places']} places taken, spread evenly. The chip must keep"
          f" its TopMetal1 fill {topmetal1['to_metal']:g} um or more from the stripes.")
    write("")
    write("PARASITICS")
    write("  Extracted as the final stage does (nominal rules, capacitance x1.12 at slow and x0.88 at fast).")
    write("  The typical corner is the nominal extraction, which is how sign-off scales its typical corner.")
    write(f"  Without fill, a fresh extraction equals the final stage's SPEF: "
          f"slow {'yes' if same['slow'] else 'NO'}, fast {'yes' if same['fast'] else 'NO'}.")
    write(f"  {'corner':<8}{'without pF':>12}{'with pF':>12}{'added pF':>12}{'added %':>10}")
    for corner in ("slow", "typ", "fast"):
        before = sum(caps["unfilled", corner].values())
        after = sum(caps["filled", corner].values())
        write(f"  {corner:<8}{before:>12.3f}{after:>12.3f}{after - before:>12.3f}{100.0 * (after - before) / before:>10.2f}")
    write(f"  Capacitance rises on {rises} of {len(added['slow'])} nets. Net totals include couplings.")
    write("")
    write("TIMING")
    write("  Functional mode at each grade's period. Setup and tracker_loop at slow, hold at fast and at slow.")
    write("  Sign-off's tracker_loop figure is the group's slack on sign-off's slow parasitics, timed here.")
    write("  The hold estimate takes the change only where it is negative.")
    write(f"  {'grade':<10}{'figure':<14}{'corner':<8}{'without':>9}{'with':>9}{'change':>9}{'sign-off':>10}{'estimate':>10}")
    for grade, kind, corner, without, with_fill, change, base, value in rows:
        write(f"  {grade:<10}{kind:<14}{corner:<8}{without:>+9.3f}{with_fill:>+9.3f}{change:>+9.3f}{base:>+10.3f}{value:>+10.3f}")
    for grade in grades:
        figures = timing[grade]["figures"]
        write(f"  {grade} setup on sign-off's slow parasitics, timed here: {figures['setup', 'signoff']:+.3f} ns "
              f"(sign-off's own {signoff[grade][SETUP_KEY]:+.3f}).")
    write("")
    write("WORST PATHS")
    write("  Slack in ns, and the capacitance that the fill adds to the path's data nets in fF.")
    path_list = args.out / "path_nets_added.txt"
    path_lines = ["grade\tkind\trank\tnet\tslow_added_ff\tfast_added_ff"]
    for grade in grades:
        for kind in KINDS:
            corner = CORNERS[kind]
            write(f"  {grade} {kind} ({corner})")
            write(f"  {'rank':>6}{'without':>9}{'with':>9}{'change':>9}{'nets':>6}{'slow fF':>9}{'fast fF':>9}"
                  f"{'largest fF':>12}  startpoint -> endpoint")
            ranks = sorted(rank for key, rank in timing[grade]["paths"] if key == kind)
            for rank in ranks:
                path = timing[grade]["paths"][kind, rank]
                slow = [added_ff(net, "slow") for net in path["nets"]]
                fast = [added_ff(net, "fast") for net in path["nets"]]
                for net, value_slow, value_fast in zip(path["nets"], slow, fast):
                    path_lines.append(f"{grade}\t{kind}\t{rank}\t{plain(net)}\t{value_slow:.3f}\t{value_fast:.3f}")
                write(f"  {rank:>6}{path['unfilled']:>+9.3f}{path['filled']:>+9.3f}"
                      f"{path['filled'] - path['unfilled']:>+9.3f}{len(slow):>6}{sum(slow):>9.2f}{sum(fast):>9.2f}"
                      f"{max(slow, default=0.0):>12.2f}  {path['start']} -> {path['end']}")
    path_list.write_text("\n".join(path_lines) + "\n")
    write(f"  Each net of these paths with its added capacitance: {path_list}")
    write("")
    write("CLOCK NETS")
    slow_total = sum(row[0] for row in clock_rows) / 1000.0
    fast_total = sum(row[1] for row in clock_rows) / 1000.0
    largest = clock_rows[0]
    write(f"  {len(clock_rows)} clock nets gain {slow_total:.3f} pF at slow and {fast_total:.3f} pF at fast in all,")
    write(f"  most of all {largest[3]}: {largest[0]:.2f} fF at slow, {largest[1]:.2f} fF at fast.")
    write(f"  Each clock net: {clock_list}")
    write("  Latency at the registers' clock pins, rising edge, in ns (min is the earliest arrival, max the latest):")
    write(f"  {'grade':<10}{'corner':<8}{'clock':<7}{'min':>8}{'with':>8}{'change':>9}{'max':>8}{'with':>8}{'change':>9}")
    for grade in grades:
        latency = timing[grade]["latency"]
        for corner in ("slow", "fast"):
            for clock in sorted(latency[corner, "unfilled"]):
                low, high = latency[corner, "unfilled"][clock]
                low_fill, high_fill = latency[corner, "filled"].get(clock, (math.nan, math.nan))
                write(f"  {grade:<10}{corner:<8}{clock:<7}{low:>8.4f}{low_fill:>8.4f}{low_fill - low:>+9.4f}"
                      f"{high:>8.4f}{high_fill:>8.4f}{high_fill - high:>+9.4f}")
    write("")
    write(f"POWER AT {args.power_grade.upper()}")
    write("  Typical corner on the nominal extraction, with the cell library and SRAM views of the flow's")
    write("  typical corner, and the activity of sign-off's workload run on every pin and input port.")
    write(f"  Activity entries {annotation.get('entries', 0):.0f}, pins and ports annotated "
          f"{annotation.get('annotated', 0):.0f}, pins and ports without an entry {annotation.get('unannotated', 0):.0f}"
          f" (listed in {args.out / 'unannotated.txt'}).")
    write(f"  {'mW':<14}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}")
    for state, label in (("unfilled", "without fill"), ("filled", "with fill")):
        write(f"  {label:<14}" + "".join(f"{value:>{size}.4f}" for value, size in zip(power[state], (10, 11, 10, 10))))
    change = [after - before for before, after in zip(power["unfilled"], power["filled"])]
    write(f"  {'change':<14}" + "".join(f"{value:>+{size}.4f}" for value, size in zip(change, (10, 11, 10, 10))))
    write(f"  Estimate {power_estimate:.2f} mW = sign-off {signoff[args.power_grade][POWER_KEY]:.2f} + change "
          f"{power_change:+.3f}, limit {power_limit:g} mW.")
    write(f"  Cross-check: the sum of 0.5 x added C x {volts:g} V squared x toggle rate over {toggled} driven nets"
          f" gives {by_hand:+.3f} mW. {unwired:.0f} driven nets have no wire to extract, and")
    write(f"  {annotation.get('untoggled', 0):.0f} nets have a driver without activity.")
    write(f"  Sign-off's own power of the unfilled layout differs from the router's ({power['unfilled'][3]:.2f} mW),")
    write("  so only the router's change is added to sign-off's figure.")
    write("")
    write("JUDGEMENT")
    for line in verdicts + [final_line]:
        write(f"  {line}")
    write("")
    write("RUNTIMES")
    for step, value in seconds.items():
        write(f"  {step:<18}{value:>8.1f} s")
    return misses


# CLOCK LATENCY REPORT
def read_latency(path):
    clocks = {}
    clock = None
    edge = None
    for line in need_file(path, "latency report").read_text().splitlines():
        text = line.strip()
        if text.startswith("Clock "):
            clock = text.split()[1]
            edge = None
        elif "->" in text:
            edge = text
        elif clock and edge == "rise -> rise" and text.endswith(" latency") and "network" not in text \
                and "source" not in text:
            values = text.split()
            if len(values) != 3:
                raise EstimateError(f"{path}: cannot read latency line {line!r}")
            clocks[clock] = (float(values[0]), float(values[1]))
    if not clocks:
        raise EstimateError(f"{path} gives no clock latency")
    return clocks


if __name__ == "__main__":
    sys.exit(main())
