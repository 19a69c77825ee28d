#!/usr/bin/env python3
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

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


# SUMMARY
def percent_of(details, key, rule):
    if key not in details:
        raise ReportError(f"a violation of {rule} has no {key}")
    return float(details[key].split()[0])


def summarize(log, categories, values):
    rows = []
    for name in categories:
        if name not in log["rules"]:
            raise ReportError(f"the report has rule {name}, which the deck log never executed")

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
            figure = f"{density:.2f} %"
            check = f"global {sense}"
        elif entry["kind"] == "window":
            ratios = [percent_of(details, "ratio_percent", name) for details in violations]
            worst = (min if sense == "min" else max)(ratios) if ratios else None
            figure = f"worst {worst:.2f} %" if ratios else "-"
            check = f"{entry['window']:.0f} um window {sense}"
        else:
            figure = "-"
            check = "slit plate min"
        rows.append((name, layer, check, f"{limit:.2f} %", figure, len(violations)))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Summary of a run of the kit's density deck.")
    parser.add_argument("--report", required=True, help="result database of the density deck")
    parser.add_argument("--log", required=True, help="the deck's own log")
    parser.add_argument("--rule-values", nargs="+", required=True,
                        help="the kit's rule values, defaults first")
    args = parser.parse_args()

    try:
        values = read_rule_values(args.rule_values)
        log = read_log(args.log)
        categories = read_report(args.report)
        rows = summarize(log, categories, values)
    except ReportError as error:
        print(f"density_summary: FAIL {error}")
        return 1

    print(f"density: {Path(args.report).name}, chip area {log['area']:.2f} um2 from {log['source']}")
    header = ("rule", "layer", "check", "limit", "figure", "violations")
    print(f"{header[0]:<10} {header[1]:<10} {header[2]:<20} {header[3]:>8} {header[4]:>14} {header[5]:>10}")
    for name, layer, check, limit, figure, count in rows:
        print(f"{name:<10} {layer:<10} {check:<20} {limit:>8} {figure:>14} {count:>10}")
    violated = [row for row in rows if row[5]]
    print(f"density: {len(rows)} rules checked, {len(violated)} with violations, "
          f"{sum(row[5] for row in rows)} violations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
