import argparse
import json
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typ", "fast")
CHECKS = (("setup", "max"), ("hold", "min"))


class Missing(Exception):
    pass


def corner_folders(signoff, mode):
    folder = os.path.join(signoff, "timing", mode)
    if not os.path.isdir(folder):
        raise Missing(f"no timing folder for mode {mode} in {signoff}")
    found = {}
    for corner in CORNERS:
        names = sorted(name for name in os.listdir(folder) if name.startswith(corner + "_"))
        if len(names) != 1:
            raise Missing(f"{len(names)} corner folders named {corner}_* in {folder}, wanted one")
        found[corner] = names[0]
    return found


def figure(figures, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise Missing(f"report.json has no figure {name}")
    return float(value)


# ENDPOINT SLACKS
# An endpoint is listed once for every group that reaches it, so the total
# takes each endpoint's worst slack once.
def total_negative(path, delay):
    if not os.path.isfile(path):
        raise Missing(f"no endpoint table {path}")
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Missing(f"{path}:{number}: unparsed slack row")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Missing(f"{path}:{number}: unparsed slack '{fields[4]}'")
            if fields[1] == delay:
                key = fields[5]
                worst[key] = min(slack, worst.get(key, slack))
    if not worst:
        raise Missing(f"{path} lists no {delay} slack")
    return sum(min(slack, 0.0) for slack in worst.values())


# PATH GROUPS
def group_slacks(path, delay):
    if not os.path.isfile(path):
        raise Missing(f"no path report {path}")
    groups = {}
    group = kind = None
    started = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("Startpoint:"):
                if started:
                    raise Missing(f"{path}:{number}: the path before this one has no slack")
                started = True
                group = kind = None
            elif line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip()
            elif line.startswith("Path Type:"):
                kind = line.split(":", 1)[1].strip()
            else:
                match = re.match(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$", line)
                if match is None:
                    continue
                if not started or group is None or kind != delay:
                    raise Missing(f"{path}:{number}: slack of a path with no group or of type {kind}, wanted {delay}")
                slack = float(match.group(1))
                groups[group] = min(slack, groups.get(group, slack))
                started = False
    if started:
        raise Missing(f"{path}: the last path has no slack")
    if not groups:
        raise Missing(f"{path} reports no path")
    return groups


# FLOW FIGURES
def flow_figures(path):
    if path is None:
        return {}
    if not os.path.isfile(path):
        raise Missing(f"no flow summary {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            if len(fields) != 2:
                raise Missing(f"{path}:{number}: unparsed line")
            figures[fields[0]] = fields[1]
    found = {}
    for name, value in figures.items():
        match = re.fullmatch(r"(setup|hold)_(slack|tns)_(slow|typ|fast)_ns", name)
        if match:
            try:
                found[match.groups()] = float(value)
            except ValueError:
                raise Missing(f"{path}: unparsed value of {name}")
    if not found:
        raise Missing(f"{path} gives no slack")
    return found


def number(value, width=9):
    return f"{value:{width}.3f}" if value is not None else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/demod")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--flow-summary")
    parser.add_argument("--group", nargs="*", default=["tracker_loop"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if not args.run.strip() or not args.commit.strip():
            raise Missing("the run and the commit must be named")
        report_path = os.path.join(args.signoff, "report.json")
        try:
            with open(report_path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise Missing(f"cannot read {report_path}: {error}")
        figures = report.get("figures")
        if not isinstance(figures, dict):
            raise Missing(f"{report_path} has no figures")
        verdict = report.get("verdict")
        top = report.get("top")
        if not isinstance(verdict, str) or not isinstance(top, str):
            raise Missing(f"{report_path} does not name its verdict and top")

        rows = []
        group_rows = []
        for mode in MODES:
            folders = corner_folders(args.signoff, mode)
            for corner in CORNERS:
                folder = folders[corner]
                directory = os.path.join(args.signoff, "timing", mode, folder)
                row = {"mode": mode, "corner": corner, "folder": folder}
                groups = {}
                for check, delay in CHECKS:
                    row[check] = figure(figures, f"{check}_slack_{mode}_{folder}_ns")
                    row[check + "_tns"] = total_negative(os.path.join(directory, "sta.tsv"), delay)
                    groups[check] = group_slacks(os.path.join(directory, f"{check}.rpt"), delay)
                rows.append(row)
                for check, _ in CHECKS:
                    for name in args.group:
                        if name not in groups[check]:
                            raise Missing(f"{mode} {folder} {check}.rpt reports no path of group {name}")
                for name in sorted(set(groups["setup"]) | set(groups["hold"])):
                    entry = {"mode": mode, "corner": corner, "group": name}
                    for check, _ in CHECKS:
                        slack = groups[check].get(name)
                        # A group with a failing path has a total that the
                        # reports, listing its worst paths only, do not give.
                        if slack is not None and slack < 0:
                            raise Missing(f"group {name} fails {check} at {mode} {folder} ({slack:.4f} ns), "
                                          "and the reports give no total for it")
                        entry[check] = slack
                        entry[check + "_tns"] = 0.0 if slack is not None else None
                    group_rows.append(entry)
        flow = flow_figures(args.flow_summary)
    except Missing as error:
        # A summary of an earlier run must not stay behind as if it were this one's.
        if os.path.exists(args.out):
            os.remove(args.out)
        print(f"timing_summary: FAIL {error}")
        return 1

    lines = [
        f"{top} timing summary",
        f"sign-off run {args.run}, commit {args.commit}, verdict {verdict}",
        f"written by scripts/timing_summary.py from {args.signoff}: report.json and timing/<mode>/<corner>/",
        "sta.tsv, setup.rpt and hold.rpt",
        "Slack in ns. WNS is the worst slack and TNS the sum of the endpoints' negative slacks.",
        "",
        "MODES AND CORNERS",
    ]
    flow_note = args.flow_summary is not None
    header = f"{'mode':<6} {'corner':<16} {'setup WNS':>9} {'setup TNS':>9} {'hold WNS':>9} {'hold TNS':>9}"
    if flow_note:
        header += f"   {'flow setup WNS':>14} {'TNS':>7} {'hold WNS':>9} {'TNS':>7}"
    lines.append(header)
    for row in rows:
        line = (f"{row['mode']:<6} {row['folder']:<16} {number(row['setup'])} {number(row['setup_tns'])} "
                f"{number(row['hold'])} {number(row['hold_tns'])}")
        if flow_note and row["mode"] == "func":
            line += (f"   {number(flow.get(('setup', 'slack', row['corner'])), 14)}"
                     f" {number(flow.get(('setup', 'tns', row['corner'])), 7)}"
                     f" {number(flow.get(('hold', 'slack', row['corner'])))}"
                     f" {number(flow.get(('hold', 'tns', row['corner'])), 7)}")
        lines.append(line.rstrip())
    if flow_note:
        lines += ["",
                  f"The flow columns are the layout flow's own extraction ({args.flow_summary}), timed with the",
                  "functional clocks and test_mode and scan_en left free, so they also time the scan paths at the",
                  "functional periods. A dash is a figure that the flow summary does not give."]
    lines += ["", "PATH GROUPS",
              f"{'mode':<6} {'corner':<16} {'group':<14} {'setup WNS':>9} {'setup TNS':>9} {'hold WNS':>9} {'hold TNS':>9}"]
    for entry in group_rows:
        folder = next(row["folder"] for row in rows if row["mode"] == entry["mode"] and row["corner"] == entry["corner"])
        lines.append(f"{entry['mode']:<6} {folder:<16} {entry['group']:<14} {number(entry['setup'])} "
                     f"{number(entry['setup_tns'])} {number(entry['hold'])} {number(entry['hold_tns'])}")
    lines += ["",
              "Group figures come from the worst paths of each group in setup.rpt and hold.rpt. A group whose",
              "worst path meets its check has no negative slack, so its TNS is zero. A dash is a group that",
              "the report of that check does not list."]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"timing_summary: run {args.run} at {args.commit} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
