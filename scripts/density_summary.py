#!/usr/bin/env python3
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout.db as db

# RULES OF THE KIT'S DENSITY DECK
# name pattern, layer, kind, sense, key of the limit in the kit's rule values
RULES = [
    (r"AFil\.g", "Activ", "global", "min", "AFil_g"),
    (r"AFil\.g1", "Activ", "global", "max", "AFil_g1"),
    (r"AFil\.g2", "Activ", "window", "min", "AFil_g2"),
    (r"AFil\.g3", "Activ", "window", "max", "AFil_g3"),
    (r"GFil\.g", "GatPoly", "global", "min", "GFil_g"),
    (r"M1\.j", "Metal1", "global", "min", "M1_j"),
    (r"M1\.k", "Metal1", "global", "max", "M1_k"),
    (r"M([2-5])\.j", "Metal{}", "global", "min", "Mn_j"),
    (r"M([2-5])\.k", "Metal{}", "global", "max", "Mn_k"),
    (r"M([1-5])Fil\.h", "Metal{}", "window", "min", "MFil_h"),
    (r"M([1-5])Fil\.k", "Metal{}", "window", "max", "MFil_k"),
    (r"TM([12])\.c", "TopMetal{}", "global", "min", "TM{}_c"),
    (r"TM([12])\.d", "TopMetal{}", "global", "max", "TM{}_d"),
    (r"LBE\.i", "LBE", "global", "max", "LBE_i"),
    (r"Slt\.i_M([1-5])", "Metal{}", "slit", "min", "Slt_i"),
    (r"Slt\.i_TM([12])", "TopMetal{}", "slit", "min", "Slt_i"),
]
WINDOW_KEYS = {"Activ": "AFil_g_w"}
EXPECTED_RULES = (["AFil.g", "AFil.g1", "AFil.g2", "AFil.g3", "GFil.g"]
                  + [f"M{index}.{kind}" for index in range(1, 6) for kind in "jk"]
                  + [f"M{index}Fil.{kind}" for index in range(1, 6) for kind in "hk"]
                  + ["TM1.c", "TM1.d", "TM2.c", "TM2.d", "LBE.i"]
                  + [f"Slt.i_{layer}" for layer in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2")])
LAYER_ORDER = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

# Each layer as the deck derives it, the drawn and fill shapes (and Activ's
# mask layer) joined, less the slits.
WINDOW_LAYERS = {
    "Activ": ([(1, 0), (1, 22), (1, 20)], []),
    "Metal1": ([(8, 0), (8, 22)], [(8, 24)]),
    "Metal2": ([(10, 0), (10, 22)], [(10, 24)]),
    "Metal3": ([(30, 0), (30, 22)], [(30, 24)]),
    "Metal4": ([(50, 0), (50, 22)], [(50, 24)]),
    "Metal5": ([(67, 0), (67, 22)], [(67, 24)]),
}
CHIP_LAYERS = {"the prBoundary shape": (189, 0), "the EdgeSeal boundary": (39, 4)}

# The deck sums each layer's area through the hierarchy without merging
# shapes that overlap across cells, so its global figures run a few
# hundredths of a point above the merged area measured here.
GLOBAL_TOLERANCE = 0.1     # percentage points
WINDOW_TOLERANCE = 0.0015  # percentage points, the report's three decimals


class ReportError(Exception):
    pass


def rule_entry(name, values):
    for pattern, layer, kind, sense, key in RULES:
        match = re.fullmatch(pattern, name)
        if not match:
            continue
        index = match.group(1) if match.groups() else ""
        key = key.format(index)
        if key not in values:
            raise ReportError(f"the kit's rule values have no {key} for rule {name}")
        entry = {"rule": name, "layer": layer.format(index), "kind": kind, "sense": sense,
                 "limit": 100.0 * float(values[key])}
        if kind == "window":
            window_key = WINDOW_KEYS.get(entry["layer"], "MFil_h_w")
            entry["window"] = float(values[window_key])
        return entry
    raise ReportError(f"rule {name} is not one that this summary knows")


def read_rule_values(paths):
    # Later files override earlier ones, as the deck merges its defaults
    # with the kit's own values.
    values = {}
    for path in paths:
        try:
            values.update(json.loads(Path(path).read_text())["drc_rules"])
        except (OSError, ValueError, KeyError) as error:
            raise ReportError(f"cannot read rule values {path}: {error}")
    return values


# DECK LOG
LOG_HEADER = re.compile(r"# Logfile created on .* by logger\.rb/\S+")
LOG_LINE = re.compile(r"\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) :(?: (.*))?")
DENSITY_LINE = re.compile(r"(\w+) +Density % = +([0-9.]+)%(?:  \[(.*)\])?")
LIMIT_PART = re.compile(r"(Min|Max) = ([0-9.]+)%")
REPORT_TITLE = re.compile(r" *Density Report *#")
REPORT_LINES = [
    re.compile(r"#+"),
    re.compile(r""),
    re.compile(r"Layer areas and percentages \(units: um\^2\)"),
    re.compile(r"-+"),
    re.compile(r"Total Area += +[0-9.]+ um\^2"),
    re.compile(r"\w+ +Area += +[0-9.]+ µm²"),
]
AREA_SOURCES = {
    "Using prBoundary": "the prBoundary shape",
    "Using EdgeSeal.boundary": "the EdgeSeal boundary",
    "No prBoundary found. Using layout extent": "the layout extent",
}


def read_log(path):
    text = read_text(path, "deck log")
    log = {"rules": [], "density": {}, "limits": {}, "area": None, "source": None, "done": False}
    in_report = False
    for number, line in enumerate(text.splitlines(), 1):
        if number == 1 and LOG_HEADER.fullmatch(line):
            continue
        match = LOG_LINE.fullmatch(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot parse line: {line!r}")
        message = (match.group(1) or "").rstrip()

        if message.startswith("KLayout DRC run for density table completed"):
            log["done"] = True
            in_report = False
        elif REPORT_TITLE.fullmatch(message):
            in_report = True
        elif in_report:
            density = DENSITY_LINE.fullmatch(message)
            if density:
                layer = density.group(1)
                log["density"][layer] = float(density.group(2))
                for sense, value in LIMIT_PART.findall(density.group(3) or ""):
                    log["limits"][(layer, sense.lower())] = float(value)
            elif message.startswith("Total Area"):
                log["area"] = float(message.split("=")[1].split()[0])
            elif not any(pattern.fullmatch(message) for pattern in REPORT_LINES):
                raise ReportError(f"{path}:{number}: cannot parse density report line: {message!r}")
        elif message.startswith("Executing rule "):
            log["rules"].append(message.split()[-1])
        else:
            for prefix, source in AREA_SOURCES.items():
                if message.startswith(prefix):
                    log["source"] = source

    if not log["done"]:
        raise ReportError(f"{path}: the deck did not finish (no completion line)")
    if not log["rules"]:
        raise ReportError(f"{path}: no rule was executed")
    if log["area"] is None or log["source"] is None:
        raise ReportError(f"{path}: no chip area or area source in the log")
    return log


# RESULT DATABASE
GEOMETRY = re.compile(r"(polygon|box|edge|edge-pair|path): \(.*\)")
DETAIL_TITLES = {"Global Density Violation", "Local Density Window Violation"}
DETAIL_LINE = re.compile(r"(\w+) +: (.*)")
DETAIL_FORMATS = {
    "chip_bbox_um": r"\([0-9.-]+,[0-9.-]+\) - \([0-9.-]+,[0-9.-]+\)",
    "window_bbox_um": r"\([0-9.-]+,[0-9.-]+\) - \([0-9.-]+,[0-9.-]+\)",
    "chip_area_um2": r"[0-9.]+",
    "window_area_um2": r"[0-9.]+",
    "layer_area_um2": r"[0-9.]+",
    "ratio_percent": r"[0-9.]+",
    "limit_percent": r"[0-9.]+ \((min|max)\)",
    "gap_percent": r"[0-9.]+ \((below|above) limit\)",
    "area_gap_um2": r"[0-9.]+",
}
CONTAINERS = {"report-database", "categories", "cells", "items", "item", "values", "tags", "references"}


def check_stray_text(element, path):
    # The parser takes any text between elements as content, so a stray
    # line is caught here rather than by the XML parser.
    for child in element.iter():
        container = child.tag in CONTAINERS or len(child) > 0
        for text in (child.text if container else None, child.tail):
            if text and text.strip():
                raise ReportError(f"{path}: cannot parse text {text.strip()!r} near <{child.tag}>")


def parse_detail(value, path):
    text = value[len("text: '"):-1]
    if text in DETAIL_TITLES:
        return None, None
    match = DETAIL_LINE.fullmatch(text)
    if not match or match.group(1) not in DETAIL_FORMATS \
            or not re.fullmatch(DETAIL_FORMATS[match.group(1)], match.group(2)):
        raise ReportError(f"{path}: cannot parse value {value!r}")
    return match.group(1), match.group(2)


def read_report(path):
    text = read_text(path, "report")
    try:
        root = ElementTree.fromstring(text)
    except ElementTree.ParseError as error:
        raise ReportError(f"{path}: cannot parse report: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise ReportError(f"{path}: not a result database with categories and items")
    check_stray_text(root, path)

    categories = {}
    for category in root.find("categories").findall("category"):
        name = (category.findtext("name") or "").strip()
        if not name:
            raise ReportError(f"{path}: a category has no name")
        categories[name] = []

    for item in root.find("items").findall("item"):
        name = (item.findtext("category") or "").strip().strip("'")
        if name not in categories:
            raise ReportError(f"{path}: item of unknown category {name!r}")
        details = {}
        values = item.find("values")
        for value in (values.findall("value") if values is not None else []):
            content = (value.text or "").strip()
            if GEOMETRY.fullmatch(content):
                continue
            if not (content.startswith("text: '") and content.endswith("'")):
                raise ReportError(f"{path}: cannot parse value {content!r}")
            key, field = parse_detail(content, path)
            if key:
                details[key] = field
        categories[name].append(details)
    return categories


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no {what} at {path}")
    text = path.read_text(encoding="utf-8", errors="replace")
    if not text.strip():
        raise ReportError(f"{what} {path} is empty")
    return text


# WINDOWS
# The deck steps its windows by half their size from the chip's lower left,
# and adds a row along the top, a column along the right and a corner window
# where the steps fall short of the edges. Windows that stick out of the
# chip are dropped, as the deck drops them.
def window_grid(chip, size, step):
    width, height = chip.width(), chip.height()
    if width < size or height < size:
        raise ReportError(f"the chip {chip} is smaller than a density window of {size} database units")
    count_x = 1 + (width - size) // step
    count_y = 1 + (height - size) // step
    top_y = chip.bottom + height - size
    right_x = chip.left + width - size
    corners = {(chip.left + i * step, chip.bottom + j * step) for i in range(count_x) for j in range(count_y)}
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    if need_top:
        corners |= {(chip.left + i * step, top_y) for i in range(max(2, count_x))}
    if need_right:
        corners |= {(right_x, chip.bottom + j * step) for j in range(max(2, count_y))}
    if (need_top and width > size) or (need_right and height > size):
        corners |= {(right_x, top_y + j * step) for j in range(2)}
    windows = [db.Box(x, y, x + size, y + size) for x, y in sorted(corners, key=lambda corner: (corner[1], corner[0]))]
    return [window for window in windows if chip.contains(window.p1) and chip.contains(window.p2)]


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ReportError(f"cannot read GDS {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise ReportError(f"GDS {path} has no cell {top_name}")
    return layout, top


def layer_region(layout, top, pairs, box):
    region = db.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec_overlapping(index, box))
    return region


def chip_region(layout, top, source):
    if source == "the layout extent":
        return db.Region(top.bbox())
    pair = CHIP_LAYERS[source]
    return layer_region(layout, top, [pair], top.bbox()).merged()


# Each layer is cut once into the cells between all window edges, and a
# window's area is the sum of its cells, so no shape is clipped twice.
def measure_layer(job):
    gds, top_name, source, name, edges_x, edges_y = job
    layout, top = read_layout(gds, top_name)
    drawn, slits = WINDOW_LAYERS[name]
    chip = chip_region(layout, top, source)
    areas = {}
    for left, right in zip(edges_x, edges_x[1:]):
        for bottom, upper in zip(edges_y, edges_y[1:]):
            cell = db.Box(left, bottom, right, upper)
            inside = chip & db.Region(cell)
            material = layer_region(layout, top, drawn, cell) - layer_region(layout, top, slits, cell)
            areas[(left, bottom)] = ((material & inside).area(), inside.area())
    return name, areas


def measure(gds, top_name, source, chip_box, dbu, windows, threads):
    jobs = []
    for name, grid in windows.items():
        edges_x = sorted({value for window in grid for value in (window.left, window.right)}
                         | {chip_box.left, chip_box.right})
        edges_y = sorted({value for window in grid for value in (window.bottom, window.top)}
                         | {chip_box.bottom, chip_box.top})
        jobs.append((gds, top_name, source, name, edges_x, edges_y))
    with ProcessPoolExecutor(max_workers=threads) as pool:
        results = dict(pool.map(measure_layer, jobs))

    figures = {}
    for name, grid in windows.items():
        areas = results[name]
        chip_area = sum(inside for _, inside in areas.values())
        ratios = {}
        for window in grid:
            parts = [value for (left, bottom), value in areas.items()
                     if window.left <= left < window.right and window.bottom <= bottom < window.top]
            ratios[window_key(window, dbu)] = 100.0 * sum(part[0] for part in parts) / sum(part[1] for part in parts)
        figures[name] = {"global": 100.0 * sum(material for material, _ in areas.values()) / chip_area,
                         "windows": ratios}
    return figures


def window_key(window, dbu):
    return (f"({window.left * dbu:.3f},{window.bottom * dbu:.3f}) - "
            f"({window.right * dbu:.3f},{window.top * dbu:.3f})")


# SUMMARY
def percent_of(details, key, rule):
    if key not in details:
        raise ReportError(f"a violation of {rule} has no {key}")
    return float(details[key].split()[0])


def check_rules(log, categories):
    for name in categories:
        if name not in log["rules"]:
            raise ReportError(f"the report has rule {name}, which the deck log never executed")
    for name in EXPECTED_RULES:
        if name not in log["rules"]:
            raise ReportError(f"the deck log never executed rule {name}")


def summarize(log, categories, values, measured):
    rows = []
    for name in log["rules"]:
        entry = rule_entry(name, values)
        layer, sense, limit = entry["layer"], entry["sense"], entry["limit"]
        violations = categories.get(name, [])
        logged_limit = log["limits"].get((layer, sense))
        if entry["kind"] == "global" and logged_limit is not None and abs(logged_limit - limit) > 0.005:
            raise ReportError(f"{name}: the log gives a limit of {logged_limit} %, the kit's values {limit} %")
        for details in violations:
            if "limit_percent" in details and abs(percent_of(details, "limit_percent", name) - limit) > 0.0005:
                raise ReportError(f"{name}: the report gives a limit of {details['limit_percent']}, the kit's values {limit} %")

        if entry["kind"] == "global":
            if layer not in log["density"]:
                raise ReportError(f"{name}: the log gives no density for {layer}")
            density = log["density"][layer]
            for details in violations:
                if abs(percent_of(details, "ratio_percent", name) - density) > 0.01:
                    raise ReportError(f"{name}: the report gives {details['ratio_percent']} %, the log {density} %")
            if layer in measured and abs(measured[layer]["global"] - density) > GLOBAL_TOLERANCE:
                raise ReportError(f"{name}: the log gives {density:.2f} % for {layer}, "
                                  f"the GDS measures {measured[layer]['global']:.3f} %")
            figure = f"{density:.2f} %"
            check = f"global {sense}"
        elif entry["kind"] == "window":
            ratios = measured[layer]["windows"]
            beyond = {key for key, ratio in ratios.items() if (ratio < limit if sense == "min" else ratio > limit)}
            reported = {}
            for details in violations:
                key = details.get("window_bbox_um")
                if key not in ratios:
                    raise ReportError(f"{name}: the report names window {key}, which is not on the deck's grid")
                reported[key] = percent_of(details, "ratio_percent", name)
                if abs(reported[key] - ratios[key]) > WINDOW_TOLERANCE:
                    raise ReportError(f"{name}: the report gives {reported[key]:.3f} % in window {key}, "
                                      f"the GDS measures {ratios[key]:.3f} %")
            if set(reported) != beyond or len(violations) != len(reported):
                raise ReportError(f"{name}: the report has {len(violations)} windows beyond {limit:.2f} %, "
                                  f"the GDS measures {len(beyond)}")
            worst = (min if sense == "min" else max)(ratios.values())
            figure = f"{'lowest' if sense == 'min' else 'highest'} {worst:.2f} %"
            check = f"{entry['window']:.0f} um window {sense}"
        else:
            figure = "-"
            check = "slit plate min"
        rows.append((name, layer, check, f"{limit:.2f} %", figure, len(violations)))
    return rows


def layer_table(log, values, measured):
    limits = {}
    for name in EXPECTED_RULES:
        entry = rule_entry(name, values)
        if entry["kind"] in ("global", "window"):
            limits[(entry["layer"], entry["kind"], entry["sense"])] = entry["limit"]

    def percent(value):
        return "-" if value is None else f"{value:.2f} %"

    rows = []
    for layer in LAYER_ORDER:
        windows = measured.get(layer, {}).get("windows", {})
        window_min = limits.get((layer, "window", "min"))
        window_max = limits.get((layer, "window", "max"))
        rows.append((layer, percent(log["density"].get(layer)),
                     percent(limits.get((layer, "global", "min"))), percent(limits.get((layer, "global", "max"))),
                     percent(min(windows.values()) if windows else None),
                     percent(max(windows.values()) if windows else None),
                     percent(window_min), percent(window_max),
                     str(sum(ratio < window_min for ratio in windows.values())) if window_min is not None else "-",
                     str(sum(ratio > window_max for ratio in windows.values())) if window_max is not None else "-",
                     str(len(windows)) if windows else "-"))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Summary of a run of the kit's density deck.")
    parser.add_argument("--report", required=True, help="result database of the density deck")
    parser.add_argument("--log", required=True, help="the deck's own log")
    parser.add_argument("--gds", required=True, help="the GDS that the deck ran on")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rule-values", nargs="+", required=True,
                        help="the kit's rule values, defaults first")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    try:
        values = read_rule_values(args.rule_values)
        log = read_log(args.log)
        categories = read_report(args.report)
        check_rules(log, categories)
        if not Path(args.gds).is_file():
            raise ReportError(f"no GDS at {args.gds}")
        layout, top = read_layout(args.gds, args.top)
        chip = chip_region(layout, top, log["source"])
        dbu = layout.dbu
        windows = {}
        for layer in WINDOW_LAYERS:
            size = int(round(float(values[WINDOW_KEYS.get(layer, "MFil_h_w")]) / dbu))
            windows[layer] = window_grid(chip.bbox(), size, size // 2)
        chip_area = chip.area() * dbu * dbu
        if abs(chip_area - log["area"]) > 0.01:
            raise ReportError(f"the log gives a chip area of {log['area']:.2f} um2, the GDS {chip_area:.2f} um2")
        measured = measure(args.gds, args.top, log["source"], chip.bbox(), dbu, windows, args.threads)
        rows = summarize(log, categories, values, measured)
        layers = layer_table(log, values, measured)
    except ReportError as error:
        print(f"density_summary: FAIL {error}")
        return 1

    box = chip.bbox()
    sizes = sorted({window.width() * dbu for grid in windows.values() for window in grid})
    print("# Generated by make update-density: scripts/density_summary.py on the kit's density deck run on "
          "the final GDS. Do not edit.")
    print(f"chip: {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um from {log['source']}, {log['area']:.2f} um2")
    print(f"windows: {', '.join(f'{size:.0f} um at a {size / 2:.0f} um step' for size in sizes)}; "
          f"{', '.join(f'{layer} {len(grid)}' for layer, grid in windows.items())}")
    print()
    header = ("layer", "global", "min", "max", "lowest", "highest", "win min", "win max", "under", "over", "windows")
    layer_row = "{:<10} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8} {:>8} {:>6} {:>6} {:>8}"
    print(layer_row.format(*header))
    for row in layers:
        print(layer_row.format(*row))
    print()
    header = ("rule", "layer", "check", "limit", "figure", "violations")
    print(f"{header[0]:<10} {header[1]:<10} {header[2]:<20} {header[3]:>8} {header[4]:>15} {header[5]:>10}")
    for name, layer, check, limit, figure, count in rows:
        print(f"{name:<10} {layer:<10} {check:<20} {limit:>8} {figure:>15} {count:>10}")
    violated = [row for row in rows if row[5]]
    print(f"density: {len(rows)} rules checked, {len(violated)} with violations, "
          f"{sum(row[5] for row in rows)} violations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
