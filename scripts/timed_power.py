#!/usr/bin/env python3
"""Power of the routed block with glitches counted, and its judgement.

Reads the two power runs of one engine, corner and parasitics (the timed
run's activity and the zero-delay run's, on the same netlist and workload),
the simulator's summaries of both runs, the timed run's probe, sign-off's
power figure and the fill estimate's change in power, and writes the
measurement's report: the judged figure (sign-off's power, plus the glitch
power, plus the fill's change) against the grade's limit, the power of both
runs by class of cell and by unit, and the largest glitch sources by group
and by the register stage that they feed.

Every input that is missing, cannot be read or cannot be trusted ends the
measurement with FAIL: annotation under 99% of the SDF's entries, a macro
left unannotated, pins without activity, a bench run that failed or did not
end, or a timing-check violation outside a synchronizer's first stage.

A figure over the limit is OPEN only where the project's one pending row for
the measurement starts its reason with the judged figure rounded up to 0.01 mW.
A judged figure above the row's, or 0.01 mW or more under it, a row without
such a figure and two rows fail, so that a listed miss can only shrink and the
row follows it down.
"""

import argparse
import collections
import json
import re
import sys
import tomllib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from power_cones import cones, read_netlist, read_output_pins  # noqa: E402
from power_table import UNIT_NAMES, cell_class  # noqa: E402

MIN_SHARE = 99.0

MORE_UNITS = {
    "u_mem_norm0": "slice 0 memory",
    "u_mem_norm1": "slice 1 memory",
    "u_mem_norm2": "slice 2 memory",
    "u_mem_prev": "unwrapper memory (previous phase)",
    "u_mem_run": "unwrapper memory (running phase)",
    "u_mem_integ1": "CIC memory (integrator 1)",
    "u_mem_integ2": "CIC memory (integrator 2)",
    "u_mem_comb": "CIC memory (comb)",
    "u_mbist": "memory self-test",
    "ports": "output ports",
    "several units": "several units",
    "no unit reached": "no unit reached (fill, taps, ties)",
    "no unit": "spare cells",
}

CLASS_ORDER = [
    "SRAM macros", "flops", "clock buffers", "clock gates", "logic",
    "other buffers and inverters", "hold delay cells", "ties", "fill and antenna", "spare cells",
]

CLASS_NAMES = {
    "logic": "combinational logic",
    "clock buffers": "clock tree buffers",
}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_instances(path):
    """Per-instance power in mW: {name: (cell or None, internal, switching, leakage, total)}."""
    result = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    started = False
    for number, line in enumerate(lines, 1):
        if re.match(r"^-+$", line.strip()):
            started = True
            continue
        if not started or not line.strip():
            continue
        parts = line.split()
        if len(parts) != 5:
            fail(f"{path}:{number}: cannot read the power line '{line.strip()}'")
        try:
            values = [float(value) * 1e3 for value in parts[:4]]
        except ValueError:
            fail(f"{path}:{number}: cannot read the power line '{line.strip()}'")
        name = parts[4].replace("\\", "")
        result[name] = values
    if not result:
        fail(f"{path} lists no instance")
    return result


def read_activity(path):
    """The power step's own account of the pins it gave activity."""
    fields = {}
    try:
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) >= 2:
                    fields[parts[0]] = parts[1:]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for key in ("pins", "pins_annotated", "pins_clock", "total_mw"):
        if key not in fields:
            fail(f"{path} has no line '{key}'")
    return {key: float(value[0]) for key, value in fields.items() if re.fullmatch(r"-?[\d.eE+-]+", value[0])}


def read_summary(path):
    """The simulator summary of one run, as tools/sim_summary.py writes it."""
    sdf = {}
    violations = []
    scope = None
    count = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                parts = line.split()
                if not parts:
                    continue
                if parts[0] == "sdf" and len(parts) == 4:
                    sdf[parts[1]] = (int(parts[2]), int(parts[3]))
                elif parts[0] == "sdf" and parts[1:] == ["none"]:
                    sdf = None
                elif parts[0] == "sdf_scope":
                    scope = parts[1]
                elif parts[0] == "sdf_errors":
                    errors = int(parts[1])
                    if errors:
                        fail(f"{path}: the simulator could not read {errors} SDF constructs")
                elif parts[0] == "violations":
                    count = int(parts[1])
                elif parts[0] == "violation" and len(parts) == 6:
                    violations.append(parts[1:])
                else:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if sdf is not None and count != len(violations):
        fail(f"{path} counts {count} violations and lists {len(violations)}")
    return sdf, scope, violations


def read_bench(path, bench):
    """The bench run must pass, and its period is read from its log."""
    try:
        with open(path, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "BENCH FAIL" in text or "BENCH PASS" not in text:
        failures = [line for line in text.splitlines() if "BENCH FAIL" in line][:3]
        fail(f"the bench did not pass in {path}: " + ("; ".join(failures) or "no BENCH PASS"))
    match = re.search(rf"{bench}: workload (\d+) samples accepted in (\d+) cycles", text)
    if not match:
        fail(f"{path} gives no workload line")
    period = re.search(rf"{bench}: tests workload, clk period ([\d.]+) ns", text)
    if not period:
        fail(f"{path} gives no clock period")
    return int(match.group(1)), int(match.group(2)), float(period.group(1))


def read_release_time(path):
    """First release of the bench's core reset, in ps, from the probe's report."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "timed_probe: pass" not in text:
        fail(f"the timed run's probe did not pass ({path})")
    match = re.search(r"reset released at (\d+) ps", text)
    if not match:
        fail(f"{path} gives no reset release")
    return int(match.group(1)), [line for line in text.splitlines() if line.startswith("timed_probe: ")]


def read_fill_change(path, grade):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the fill estimate {path}: {error}")
    if "fill_estimate: pass" not in text:
        fail(f"the fill estimate {path} did not pass")
    match = re.search(r"Estimate ([\d.]+) mW = sign-off ([\d.]+) \+ change ([+-][\d.]+)", text)
    if not match or f"power {grade}: pass" not in text:
        fail(f"the fill estimate {path} gives no change in power for {grade}")
    return float(match.group(3))


def read_limit(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for goal in limits.get("goal", []):
        if goal.get("figure") == "power_mw" and "max" in goal:
            return float(goal["max"])
    fail(f"{path} gives no power_mw limit")


def read_pending(path, key):
    """The project's own pending rows for this measurement."""
    rows = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith(key + "\t") or line.startswith(key + " "):
                    rows.append(line.strip())
    except OSError:
        return []
    return rows


def listed_figure(row, key):
    """The figure in mW with which a pending row's reason starts, as written,
    or None where the row gives none."""
    match = re.match(re.escape(key) + r"\s+([0-9]+\.[0-9]{2}) mW\b", row)
    if not match:
        return None
    return match.group(1)


def unit_name(unit):
    return UNIT_NAMES.get(unit) or MORE_UNITS.get(unit) or unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the folder of the measurement's runs")
    parser.add_argument("--period", type=float, required=True, help="the grade's period in ns")
    parser.add_argument("--info-signoff", required=True, help="report.json of the slower grade's sign-off")
    parser.add_argument("--info-period", type=float, required=True, help="the slower grade's period in ns")
    parser.add_argument("--window", required=True, help="the streaming window in ps, begin,end")
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the grade's sign-off")
    parser.add_argument("--signoff-instances", required=True, help="power/instances.tsv of that sign-off")
    parser.add_argument("--fill-estimate", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--pending-key", default="timed_power")
    parser.add_argument("--bench", default="demod_tb")
    parser.add_argument("--scope", required=True, help="the instance that the SDF must annotate")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = args.dir.rstrip("/")
    args.netlist = f"{folder}/{args.design}.v"
    args.timed, args.zero = f"{folder}/timed.instances.txt", f"{folder}/zero.instances.txt"
    args.timed_activity, args.zero_activity = f"{folder}/timed.activity.txt", f"{folder}/zero.activity.txt"
    args.timed_summary, args.zero_summary = f"{folder}/timed.summary.txt", f"{folder}/zero.summary.txt"
    args.timed_log, args.zero_log = f"{folder}/timed.log", f"{folder}/zero.log"
    args.probe = f"{folder}/probe.txt"

    report = []
    verdicts = []

    def check(name, ok, text):
        verdicts.append((name, ok, text))

    try:
        # SIMULATION
        timed_sdf, timed_scope, violations = read_summary(args.timed_summary)
        zero_sdf, _, _ = read_summary(args.zero_summary)
        if timed_sdf is None:
            fail(f"{args.timed_summary} is of a run without SDF")
        if zero_sdf is not None:
            fail(f"{args.zero_summary} is of an annotated run")
        if timed_scope != args.scope:
            check("annotation", False, f"the SDF was applied at {timed_scope}, not at {args.scope}")
        entries = sum(timed_sdf[key][0] for key in ("iopath", "interconnect", "timingcheck"))
        applied = sum(timed_sdf[key][1] for key in ("iopath", "interconnect", "timingcheck"))
        share = 100.0 * applied / entries if entries else 0.0
        cells_total, cells_matched = timed_sdf["cells"]
        macros_total, macros_matched = timed_sdf["macros"]
        text = (f"{applied} of {entries} SDF entries applied ({share:.2f}%, at least {MIN_SHARE:.0f}%): "
                + ", ".join(f"{key} {timed_sdf[key][1]}/{timed_sdf[key][0]}" for key in ("iopath", "interconnect", "timingcheck"))
                + f"; cells {cells_matched}/{cells_total}, macros {macros_matched}/{macros_total} with {timed_sdf['macro_paths'][1]} paths")
        check("annotation", share >= MIN_SHARE and cells_matched == cells_total and macros_matched == macros_total
              and macros_total > 0 and timed_sdf["macro_paths"][1] > 0, text)

        timed_bench = read_bench(args.timed_log, args.bench)
        zero_bench = read_bench(args.zero_log, args.bench)
        if timed_bench != zero_bench:
            fail(f"the timed and zero-delay runs differ: {timed_bench} against {zero_bench}")
        samples, cycles, period = timed_bench
        check("bench", True, f"both runs match the model: {samples} samples in {cycles} cycles at {period:.3f} ns")

        release_ps, probe_lines = read_release_time(args.probe)
        check("probe", True, [line for line in probe_lines if line.startswith("timed_probe: pass")][0].replace("timed_probe: pass, ", ""))
        judged_violations = []
        early_violations = []
        synchronizer = []
        for time_ps, instance, cell, kind, short in violations:
            local = instance.split(f"{args.scope}.", 1)[-1]
            if re.search(r"\.meta(\[\d+\])?\$_", local):
                synchronizer.append(local)
            elif int(time_ps) < release_ps:
                early_violations.append((time_ps, local, cell, kind, short))
            else:
                judged_violations.append((time_ps, local, cell, kind, short))
        text = (f"{len(violations)} timing-check violations: {len(synchronizer)} on synchronizers' first stages, "
                f"{len(early_violations)} before the bench's first reset is released at {release_ps} ps, "
                f"{len(judged_violations)} after it elsewhere")
        check("violations", not judged_violations, text)

        # POWER
        timed_activity = read_activity(args.timed_activity)
        zero_activity = read_activity(args.zero_activity)
        for name, activity in (("timed", timed_activity), ("zero-delay", zero_activity)):
            pins_share = 100.0 * activity["pins_annotated"] / activity["pins"] if activity["pins"] else 0.0
            check(f"activity {name}", pins_share >= MIN_SHARE,
                  f"{activity['pins_annotated']:.0f} of {activity['pins']:.0f} pins given activity ({pins_share:.2f}%, at least "
                  f"{MIN_SHARE:.0f}%), {activity['pins_annotated'] - activity['pins_clock']:.0f} from the {name} run's dump and "
                  f"{activity['pins_clock']:.0f} on free-running clock nets from the clock")

        timed = read_instances(args.timed)
        zero = read_instances(args.zero)
        if set(timed) != set(zero):
            fail("the two power tables list different instances")
        timed_total = sum(values[3] for values in timed.values())
        zero_total = sum(values[3] for values in zero.values())
        for name, total, activity in (("timed", timed_total, timed_activity), ("zero-delay", zero_total, zero_activity)):
            if abs(total - activity["total_mw"]) > 0.001 * max(total, 1.0):
                fail(f"the {name} instances sum to {total:.3f} mW, the engine's total is {activity['total_mw']:.3f} mW")

        with open(args.signoff) as handle:
            signoff = json.load(handle)
        if signoff.get("verdict") is None or "power_mw" not in signoff.get("figures", {}):
            fail(f"{args.signoff} gives no power_mw")
        signoff_mw = float(signoff["figures"]["power_mw"])
        fill_change = read_fill_change(args.fill_estimate, args.grade)
        limit = read_limit(args.limits)
        glitch = timed_total - zero_total
        judged = signoff_mw + glitch + fill_change

        # INFORMATION: THE SLOWER GRADE AND THE STREAMING WINDOW
        # The slower grade's runs are held to the same checks, but as
        # information: what they miss is reported beside their figure.
        info_problems = []
        info_sdf, info_scope, info_violations = read_summary(f"{folder}/timed133.summary.txt")
        if info_sdf is None or info_scope != args.scope:
            info_problems.append("its timed run is not annotated at the design")
        else:
            info_entries = sum(info_sdf[key][0] for key in ("iopath", "interconnect", "timingcheck"))
            info_applied = sum(info_sdf[key][1] for key in ("iopath", "interconnect", "timingcheck"))
            if info_entries == 0 or 100.0 * info_applied / info_entries < MIN_SHARE:
                info_problems.append(f"its timed run applied {info_applied} of {info_entries} SDF entries")
        for run in ("timed133", "zero133"):
            try:
                info_bench = read_bench(f"{folder}/{run}.log", args.bench)
                if abs(info_bench[2] - args.info_period) > 0.01 * args.info_period:
                    info_problems.append(f"its {run} run ran at {info_bench[2]} ns")
            except Failure as error:
                info_problems.append(str(error))
        late = [row for row in info_violations if int(row[0]) >= release_ps
                and not re.search(r"\.meta(\[\d+\])?\$_", row[1])]
        if late:
            info_problems.append(f"{len(late)} timing-check violations after the reset, such as {late[0][1]}")
        info = {}
        for run in ("timed133", "zero133", "timed.window", "zero.window"):
            activity = read_activity(f"{folder}/{run}.activity.txt")
            if activity["pins"] == 0 or 100.0 * activity["pins_annotated"] / activity["pins"] < MIN_SHARE:
                fail(f"the {run} power step gave activity to {activity['pins_annotated']:.0f} of {activity['pins']:.0f} pins")
            info[run] = activity["total_mw"]
        with open(args.info_signoff) as handle:
            info_signoff = json.load(handle)
        if "power_mw" not in info_signoff.get("figures", {}):
            fail(f"{args.info_signoff} gives no power_mw")
        info_signoff_mw = float(info_signoff["figures"]["power_mw"])
        info_glitch = info["timed133"] - info["zero133"]
        # The fill adds capacitance, whose switching power goes with the clock.
        info_fill = fill_change * args.period / args.info_period
        info_judged = info_signoff_mw + info_glitch + info_fill
        window_glitch = info["timed.window"] - info["zero.window"]
        if not re.fullmatch(r"\d+,\d+", args.window):
            fail(f"cannot read the window '{args.window}'")
        window_begin, window_end = (int(value) / 1e6 for value in args.window.split(","))

        # CLASSES AND UNITS
        try:
            with open(f"{folder}/liberty.txt") as handle:
                liberty = handle.read().split()
        except OSError as error:
            fail(f"cannot read the list of Liberty files: {error}")
        outputs = read_output_pins(liberty)
        instances, ports = read_netlist(args.netlist)
        missing = set(timed) - set(instances)
        if missing:
            fail(f"{len(missing)} instances of the power table are not in {args.netlist}, such as {sorted(missing)[0]}")
        units = {name.split(".")[0] for name in instances if name.startswith("u_")}
        reach, endpoints = cones(instances, ports, outputs, units)

        signoff_classes = collections.defaultdict(float)
        signoff_count = 0
        with open(args.signoff_instances) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                fail(f"{args.signoff_instances} has no per-instance power")
            column = header.index("total_w")
            for line in handle:
                parts = line.rstrip("\n").split("\t")
                signoff_classes[cell_class(parts[0], parts[1])] += float(parts[column]) * 1e3
                signoff_count += 1

        classes = collections.defaultdict(lambda: [0, 0.0, 0.0])
        by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
        by_group = collections.defaultdict(lambda: [0, 0.0, 0.0])
        by_stage = collections.defaultdict(float)
        cell_glitch = []
        for name, (cell, _) in instances.items():
            if name not in timed:
                continue
            kind = cell_class(name, cell)
            power_timed = timed[name][3]
            power_zero = zero[name][3]
            entry = classes[kind]
            entry[0] += 1
            entry[1] += power_zero
            entry[2] += power_timed
            own = name.split(".")[0] if name.split(".")[0] in units else None
            if own is None and name in reach:
                reached = reach[name][0]
                if len(reached) == 1:
                    own = next(iter(reached))
                elif len(reached) > 1:
                    own = "several units"
                    group = " + ".join(sorted(unit_name(unit) for unit in reached))
                    item = by_group[group]
                    item[0] += 1
                    item[1] += power_zero
                    item[2] += power_timed
            own = own or "no unit reached"
            item = by_unit[unit_name(own)]
            item[0] += 1
            item[1] += power_zero
            item[2] += power_timed
            change = power_timed - power_zero
            if name in reach and reach[name][1]:
                stages = reach[name][1]
                for stage in stages:
                    by_stage[stage] += change / len(stages)
            elif name in endpoints:
                by_stage[endpoints[name][1]] += change
            cell_glitch.append((change, name, cell))

    except Failure as error:
        print(f"timed_power: FAIL {error}")
        with open(args.out, "w") as handle:
            handle.write(f"timed_power: FAIL {error}\n")
        sys.exit(1)

    # REPORT
    report.append(f"Power of {args.grade} with glitches counted")
    report.append("")
    report.append("One engine, corner (typical, 1.20 V, 25 C) and set of sign-off's parasitics for the activity of")
    report.append("two runs of the final netlist on the workload: one annotated from the timer's SDF, one without delays.")
    report.append("The glitch power is the timed run's power less the zero-delay run's. This is the project's")
    report.append("measurement, not sign-off's.")
    report.append("")
    report.append("JUDGED FIGURE")
    report.append(f"  sign-off power_mw (zero delay, its own engine)   {signoff_mw:9.3f} mW")
    report.append(f"  glitch power (timed less zero delay)            {glitch:+9.3f} mW")
    report.append(f"  fill estimate's change                          {fill_change:+9.3f} mW")
    report.append(f"  judged figure                                   {judged:9.3f} mW   limit {limit:.0f} mW, margin {limit - judged:+.3f} mW")
    report.append(f"  this engine: zero delay {zero_total:.3f} mW, timed {timed_total:.3f} mW; "
                  f"sign-off's zero delay less this engine's {signoff_mw - zero_total:+.3f} mW ({100.0 * (signoff_mw - zero_total) / signoff_mw:+.2f}%)")
    report.append("")
    report.append(f"AS INFORMATION")
    report.append(f"  at {args.info_period} ns: sign-off power_mw {info_signoff_mw:.3f} mW + glitch {info_glitch:+.3f} mW "
                  f"+ fill {info_fill:+.3f} mW (the fill's change scaled by the period) = {info_judged:.3f} mW")
    report.append(f"  at {args.info_period} ns, this engine: zero delay {info['zero133']:.3f} mW, timed {info['timed133']:.3f} mW")
    for problem in info_problems:
        report.append(f"  at {args.info_period} ns, not trusted: {problem}")
    report.append(f"  over the streaming window, {window_begin:.3f} to {window_end:.3f} us at {args.period} ns, this engine: "
                  f"zero delay {info['zero.window']:.3f} mW, timed {info['timed.window']:.3f} mW, glitch {window_glitch:+.3f} mW")
    report.append(f"  over the streaming window with sign-off's engine difference of the whole run and the fill: "
                  f"{info['timed.window'] + (signoff_mw - zero_total) + fill_change:.3f} mW")
    report.append("")
    report.append("BY CLASS OF CELL (mW)")
    report.append(f"  {'class':32s} {'cells':>7s} {'sign-off':>9s} {'zero':>9s} {'timed':>9s} {'glitch':>9s}")
    for kind in CLASS_ORDER + sorted(set(classes) - set(CLASS_ORDER)):
        if kind not in classes:
            continue
        count, power_zero, power_timed = classes[kind]
        report.append(f"  {CLASS_NAMES.get(kind, kind):32s} {count:7d} {signoff_classes.get(kind, 0.0):9.3f} "
                      f"{power_zero:9.3f} {power_timed:9.3f} {power_timed - power_zero:+9.3f}")
    report.append(f"  {'total':32s} {sum(item[0] for item in classes.values()):7d} {signoff_mw:9.3f} "
                  f"{zero_total:9.3f} {timed_total:9.3f} {glitch:+9.3f}")
    report.append("")
    report.append("BY UNIT (mW): registers by their names, other cells by the unit whose registers, SRAMs or ports")
    report.append("their outputs reach; cells that reach several units are one group, split below")
    report.append(f"  {'unit':36s} {'cells':>7s} {'zero':>9s} {'timed':>9s} {'glitch':>9s} {'share':>7s}")
    for unit, (count, power_zero, power_timed) in sorted(by_unit.items(), key=lambda item: -(item[1][2] - item[1][1])):
        share = 100.0 * (power_timed - power_zero) / glitch if glitch else 0.0
        report.append(f"  {unit:36s} {count:7d} {power_zero:9.3f} {power_timed:9.3f} "
                      f"{power_timed - power_zero:+9.3f} {share:6.1f}%")
    report.append("")
    report.append(f"  Cells that reach several units, the {args.top} largest groups by glitch power:")
    for group, (count, power_zero, power_timed) in sorted(by_group.items(), key=lambda item: -(item[1][2] - item[1][1]))[:args.top]:
        report.append(f"    {power_timed - power_zero:+8.3f} mW  {count:5d} cells  {group}")
    report.append("")
    report.append(f"LARGEST GLITCH SOURCES BY THE REGISTER STAGE THEY FEED (a cell that feeds n stages counts 1/n to each)")
    for stage, change in sorted(by_stage.items(), key=lambda item: -item[1])[:args.top]:
        report.append(f"  {change:+8.3f} mW  {stage}")
    report.append("")
    report.append(f"LARGEST GLITCH SOURCES BY CELL")
    for change, name, cell in sorted(cell_glitch, reverse=True)[:args.top]:
        report.append(f"  {change * 1000.0:+8.1f} uW  {name} ({cell})")
    report.append("")
    report.append("PROBE OF THE TIMED RUN")
    for line in probe_lines:
        if not line.startswith("timed_probe: pass"):
            report.append("  " + line.replace("timed_probe: ", ""))
    report.append("")
    report.append("RUNS (seconds and dump sizes in bytes)")
    try:
        with open(f"{folder}/run.txt") as handle:
            report.append("  " + ", ".join(" ".join(line.split()) for line in handle if line.strip()))
    except OSError:
        report.append("  no record of the runs' times")
    report.append("")
    report.append("CHECKS")
    # A listed miss can only shrink: the row states the figure that the
    # measurement met, rounded up to 0.01 mW, so a judged figure above it
    # fails, and so does one 0.01 mW or more below it, until the row is renewed.
    pending_rows = read_pending(args.pending, args.pending_key)
    over = judged > limit
    if over and len(pending_rows) > 1:
        check("figure", False, f"{judged:.3f} mW over the {limit:.0f} mW limit, and {args.pending} holds "
              f"{len(pending_rows)} rows {args.pending_key}, where one must list the figure")
    elif over and pending_rows:
        pending = pending_rows[0]
        listed = listed_figure(pending, args.pending_key)
        if listed is None:
            check("figure", False, f"{judged:.3f} mW over the {limit:.0f} mW limit, and the pending row "
                  f"{args.pending_key} states no figure in mW with two decimal places after its key: {pending}")
        elif judged > float(listed):
            check("figure", False, f"{judged:.3f} mW over the {limit:.0f} mW limit and above the "
                  f"{listed} mW that the pending row {args.pending_key} lists")
        elif float(listed) - judged >= 0.01 - 1e-9:
            check("figure", False, f"{judged:.3f} mW over the {limit:.0f} mW limit and 0.01 mW or more under "
                  f"the {listed} mW that the pending row {args.pending_key} lists: renew the row with the "
                  f"figure rounded up to 0.01 mW")
        else:
            check("figure", True, f"OPEN: {judged:.3f} mW over the {limit:.0f} mW limit, within the "
                  f"{listed} mW that the pending row lists: {pending}")
    else:
        check("figure", not over, f"{judged:.3f} mW (sign-off {signoff_mw:.3f} + glitch {glitch:+.3f} + fill {fill_change:+.3f}), limit {limit:.0f} mW")
    for name, ok, text in verdicts:
        report.append(f"  timed_power: {name}: {'pass' if ok else 'FAIL'}: {text}")
    if violations:
        report.append("")
        report.append("TIMING-CHECK VIOLATIONS (time ps, instance, cell, check, short by ps)")
        for time_ps, instance, cell, kind, short in violations:
            local = instance.split(f"{args.scope}.", 1)[-1]
            report.append(f"  {time_ps:>9s}  {local}  {cell}  {kind}  {short}")
    failed = [name for name, ok, _ in verdicts if not ok]
    report.append("")
    if failed:
        report.append(f"timed_power: FAIL {', '.join(failed)}")
    elif over:
        report.append(f"timed_power: OPEN, judged figure {judged:.3f} mW over the {limit:.0f} mW limit, "
                      f"within the figure listed in {args.pending} ({args.pending_key}); "
                      f"every other check of the measurement passed")
    else:
        report.append(f"timed_power: pass, judged figure {judged:.3f} mW against {limit:.0f} mW")
    with open(args.out, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
