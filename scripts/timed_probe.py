#!/usr/bin/env python3
"""Probe of a timed run: is the SDF's timing really in the simulation?

``arcs`` adds the SDF's clock-to-output arcs of one SRAM macro's read data
to the timer's figures. ``check`` reads the timed run's dump and holds one
register's clock pin to the timer's typical insertion delay and the macro's
read data to the timer's clock arrival plus that arc, each within a
tolerance. A run in which the delays were lost, scaled or put on another
instance fails here even where the simulator's own count of applied SDF
entries looks right. It also gives the time at which the bench first
releases the core reset.
"""

import argparse
import json
import os
import re
import subprocess
import sys


def fail(message):
    print(f"timed_probe: FAIL {message}")
    sys.exit(1)


def read_targets(path):
    """The timer's figures: register, insertion, macro, pin and arcs in ns."""
    targets = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts or parts[0].startswith("#"):
                continue
            targets[parts[0]] = parts[1:]
    for key in ("register", "macro"):
        if key not in targets:
            fail(f"{path} names no {key}")
    return targets


def sdf_arc(path, instance, source, sink):
    """Rise and fall delay in ns of one IOPATH of one instance in an SDF file."""
    wanted = instance.replace(".", "\\.")
    with open(path) as handle:
        text = handle.read()
    for name in (wanted, instance):
        start = text.find(f"(INSTANCE {name})")
        if start < 0:
            continue
        end = text.find("(CELL", start)
        body = text[start:end if end > 0 else len(text)]
        pattern = (r"\(IOPATH\s+(?:\(posedge\s+)?" + re.escape(source) + r"\)?\s+" + re.escape(sink)
                   + r"\s+\(([\d.]+):([\d.]+):([\d.]+)\)\s+\(([\d.]+):([\d.]+):([\d.]+)\)")
        match = re.search(pattern, body)
        if match:
            return float(match.group(2)), float(match.group(5))
    fail(f"{path} has no IOPATH {source} -> {sink} of {instance}")


def add_arcs(args):
    targets = read_targets(args.targets)
    macro, clock_pin, data_bus, data_bit = targets["macro"][:4]
    rise, fall = sdf_arc(args.sdf, macro, clock_pin, f"{data_bus}[{data_bit}]")
    with open(args.targets, "a") as handle:
        handle.write(f"arcs {rise:.3f} {fall:.3f}\n")


PULSE_LIMITS_PS = (50, 100, 200)

# The pulses are counted over 10 us of streaming, and the probe's signals are
# read up to the window's end: the dump of every pin is read at about a
# microsecond a line, and a window gives the shares as well as the whole run.
PULSE_WINDOW_PS = (20e6, 30e6)


# The body of a dump of every pin runs to a billion lines, which awk reads
# several times faster than Python: Python reads the header, awk the body.
BODY_SCRIPT = r"""
BEGIN {
    while ((getline line < codes) > 0) {
        split(line, field, " ")
        if (field[2] == "want") want[field[1]] = (field[1] in want) ? want[field[1]] " " field[3] : field[3]
        else if (field[2] == "all") kind[field[1]] = 1
        else if (field[2] == "hold") kind[field[1]] = 2
    }
    split(limits, limit, " ")
    limit1 = limit[1] + 0; limit2 = limit[2] + 0; limit3 = limit[3] + 0
}
!body { if ($0 ~ /^\$enddefinitions/) body = 1; next }
{
    first = substr($0, 1, 1)
    if (first == "#") { t = substr($0, 2) + 0; if (t > to_t) exit; next }
    if (first == "b") { split($0, part, " "); value = substr(part[1], 2); code = part[2] }
    else if (first ~ /[01xzXZ]/) { value = first; code = substr($0, 2) }
    else next
    if (code in want) {
        count = split(want[code], index_list, " ")
        for (j = 1; j <= count; j++) print index_list[j], t, value > changes
    }
    if (t >= from_t && code in kind) {
        previous = last[code]
        last[code] = t
        if (previous != "") {
            gap = t - previous
            all0++
            if (gap <= limit1) all1++
            if (gap <= limit2) all2++
            if (gap <= limit3) all3++
            if (kind[code] == 2) {
                hold0++
                if (gap <= limit1) hold1++
                if (gap <= limit2) hold2++
                if (gap <= limit3) hold3++
            }
        }
    }
}
END {
    printf "pulses 1 %d %d %d %d\n", all0, all1, all2, all3
    printf "pulses 2 %d %d %d %d\n", hold0, hold1, hold2, hold3
}
"""


def read_vcd(path, wanted, scope_prefix, hold_pattern, work):
    """Changes of the wanted signals: {(scope, name): [(time, value)]}.

    Also counts, over every one-bit signal under scope_prefix, the changes
    and those that follow the signal's previous change within each of
    PULSE_LIMITS_PS, and the same for the outputs of the cells whose names
    match hold_pattern.
    """
    scope = []
    scale = None
    lines = []
    names = {}
    counted = hold = 0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("$timescale"):
                text = line
                while "$end" not in text:
                    text += " " + next(handle).strip()
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                scale = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1, "fs": 1e-3}[match.group(2)]
            elif line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                parts = line.split()
                width, code, name = int(parts[2]), parts[3], parts[4]
                if name.startswith("\\"):
                    name = name[1:]
                path_name = ".".join(scope)
                key = (path_name, name)
                if key in wanted:
                    index = len(names)
                    names[index] = (key, width)
                    lines.append(f"{code} want {index}")
                if width == 1 and path_name.startswith(scope_prefix):
                    if re.fullmatch(hold_pattern, scope[-1]) and name == "X":
                        lines.append(f"{code} hold")
                        hold += 1
                    else:
                        lines.append(f"{code} all")
                    counted += 1
            elif line.startswith("$enddefinitions"):
                break
    if scale is None:
        fail(f"{path} has no time scale")
    if scale != 1:
        fail(f"{path} is not in ps")
    codes_file = f"{work}.codes"
    changes_file = f"{work}.changes"
    with open(codes_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    result = subprocess.run(
        ["awk", "-v", f"codes={codes_file}", "-v", f"changes={changes_file}",
         "-v", f"from_t={int(PULSE_WINDOW_PS[0])}", "-v", f"to_t={int(PULSE_WINDOW_PS[1])}",
         "-v", "limits=" + " ".join(str(limit) for limit in PULSE_LIMITS_PS), BODY_SCRIPT, path],
        capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"awk could not read {path}: {result.stderr.strip()}")
    totals = {}
    for line in result.stdout.splitlines():
        parts = line.split()
        if parts[0] == "pulses":
            totals["all" if parts[1] == "1" else "hold"] = [int(value) for value in parts[2:]]
    if set(totals) != {"all", "hold"}:
        fail(f"awk gave no pulse counts for {path}")
    changes = {key: [] for key in wanted}
    with open(changes_file) as handle:
        for line in handle:
            index, time, value = line.split()
            key, width = names[int(index)]
            if width > 1:
                # A vector's value, padded as the dump format says.
                pad = value[0] if value[0] in "xzXZ" else "0"
                value = value.rjust(width, pad)
            changes[key].append((int(time), value))
    os.remove(codes_file)
    os.remove(changes_file)
    return changes, totals, counted, hold


def bit_changes(changes, bit):
    """Changes of one bit of a vector's changes."""
    result = []
    last = None
    for time, value in changes:
        level = value[len(value) - 1 - bit]
        if level != last:
            result.append((time, level))
            last = level
    return result


def edges(changes, value):
    return [time for time, level in changes if level == value]


def extract(args):
    """Reads the dump once and keeps what the check needs, in a small file."""
    targets = read_targets(args.targets)
    bench = args.bench
    register = targets["register"][0]
    macro, data_bus = targets["macro"][0], targets["macro"][2]
    keys = {"clock": (bench, "clk"), "reset": (bench, "rst_n"), "register": (f"{bench}.dut.{register}", "CLK"),
            "data": (f"{bench}.dut.{macro}", data_bus)}
    changes, pulses, signals, holds = read_vcd(args.dump, set(keys.values()), f"{bench}.dut.", r"hold\d+", args.out)
    result = {name: changes[key] for name, key in keys.items()}
    result["pulses"] = pulses
    result["signals"] = {"all": signals, "hold": holds}
    result["dump"] = args.dump
    with open(args.out, "w") as handle:
        json.dump(result, handle)


def check_probe(args):
    targets = read_targets(args.targets)
    register, insertion = targets["register"][0], float(targets["register"][1])
    macro, data_bus, data_bit = targets["macro"][0], targets["macro"][2], int(targets["macro"][3])
    data_pin = f"{data_bus}[{data_bit}]"
    if "arcs" not in targets:
        fail(f"{args.targets} gives no clock-to-output arcs")
    arc_rise, arc_fall = float(targets["arcs"][0]), float(targets["arcs"][1])
    tolerance = args.tolerance_ps
    bench = args.bench
    try:
        with open(args.changes) as handle:
            changes = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.changes}: {error}")
    for name in ("clock", "reset", "register", "data", "pulses", "signals"):
        if name not in changes:
            fail(f"{args.changes} holds no '{name}'")
    changes["data"] = bit_changes(changes["data"], data_bit)
    # The first release of the bench's core reset: timing checks before it
    # see a design that has not been reset yet.
    released = None
    low = False
    for time, value in changes["reset"]:
        if value == "0":
            low = True
        elif value == "1" and low:
            released = time
            break
    if released is None:
        fail(f"{bench}.rst_n is never released after a low level in {changes['dump']}")
    for name in ("clock", "register", "data"):
        if len(changes[name]) < 10:
            fail(f"{changes['dump']} holds {len(changes[name])} changes of the probe's {name} signal")

    # Register clock: each rising edge of the bench clock must reach the
    # register's clock pin after the timer's insertion delay.
    bench_rises = edges(changes["clock"], "1")
    pin_rises = edges(changes["register"], "1")
    delays = []
    index = 0
    for rise in pin_rises:
        while index + 1 < len(bench_rises) and bench_rises[index + 1] <= rise:
            index += 1
        if bench_rises[index] <= rise:
            delays.append(rise - bench_rises[index])
    if not delays:
        fail(f"no rising edge at {register}/CLK follows one of the bench clock")
    expected = insertion * 1000.0
    worst = max(delays, key=lambda delay: abs(delay - expected))
    lines = [f"reset released at {released:.0f} ps", f"register {register}: {len(delays)} rising clock edges, insertion {min(delays):.0f} to "
             f"{max(delays):.0f} ps in the run, timer {expected:.0f} ps"]
    ok = abs(worst - expected) <= tolerance

    # Macro read data: each change of the data pin follows the last rising
    # edge of the bench clock by the timer's clock arrival at the macro's
    # clock pin plus its clock-to-output arc. The bench clock is the
    # reference, since the simulator may shift a macro's own clock pin to
    # serve negative timing-check limits.
    clock_arrival = float(targets["macro"][4]) * 1000.0
    arcs = []
    index = 0
    for time, value in changes["data"]:
        while index + 1 < len(bench_rises) and bench_rises[index + 1] <= time:
            index += 1
        if not bench_rises or bench_rises[index] > time or value not in "01":
            continue
        arcs.append((time - bench_rises[index] - clock_arrival, value))
    data_ok = True
    for kind, value, arc in (("rising", "1", arc_rise), ("falling", "0", arc_fall)):
        seen = [delay for delay, level in arcs if level == value]
        if not seen:
            fail(f"no {kind} change of {macro}/{data_pin} follows its clock")
        worst_arc = max(seen, key=lambda delay: abs(delay - arc * 1000.0))
        lines.append(f"macro {macro}/{data_pin}: {len(seen)} {kind} changes, clock-to-output {min(seen):.0f} to "
                     f"{max(seen):.0f} ps in the run after the clock's arrival of {clock_arrival:.0f} ps, timer {arc * 1000.0:.0f} ps")
        data_ok = data_ok and abs(worst_arc - arc * 1000.0) <= tolerance
    for kind in ("all", "hold"):
        counts = changes["pulses"][kind]
        count = changes["signals"][kind]
        if counts[0] == 0:
            fail(f"no change of {kind} signals in {changes['dump']}")
        shares = ", ".join(f"{100.0 * counts[index] / counts[0]:.2f}% within {limit} ps"
                           for index, limit in enumerate(PULSE_LIMITS_PS, 1))
        what = "signals of the block" if kind == "all" else "outputs of hold repair cells"
        lines.append(f"pulses {kind}: {counts[0]} changes of {count} {what} from {PULSE_WINDOW_PS[0] / 1e6:.0f} to "
                     f"{PULSE_WINDOW_PS[1] / 1e6:.0f} us after their first there, {shares} of the previous one")
    for line in lines:
        print(f"timed_probe: {line}")
    if not ok:
        fail(f"{register}/CLK is {worst:.0f} ps after the bench clock, the timer's insertion is {expected:.0f} ps "
             f"(tolerance {tolerance:.0f} ps)")
    if not data_ok:
        fail(f"{macro}/{data_pin} does not follow its clock by the timer's arc within {tolerance:.0f} ps")
    print(f"timed_probe: pass, clock insertion and read data within {tolerance:.0f} ps of the timer's")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    arcs = sub.add_parser("arcs")
    arcs.add_argument("--targets", required=True)
    arcs.add_argument("--sdf", required=True)
    read = sub.add_parser("extract")
    read.add_argument("--targets", required=True)
    read.add_argument("--bench", default="demod_tb")
    read.add_argument("--dump", required=True)
    read.add_argument("--out", required=True)
    check = sub.add_parser("check")
    check.add_argument("--targets", required=True)
    check.add_argument("--bench", default="demod_tb")
    check.add_argument("--changes", required=True)
    check.add_argument("--tolerance-ps", type=float, default=20.0)
    args = parser.parse_args()
    if args.command == "arcs":
        add_arcs(args)
    elif args.command == "extract":
        extract(args)
    else:
        check_probe(args)


if __name__ == "__main__":
    main()
