#!/usr/bin/env python3
"""The simulator's own counts of a timed or zero-delay run, in neutral words.

Reads the simulator's log and its report of timing-check violations, and
writes what the block's power measurement judges: how many SDF entries of
each kind the simulator applied of those in the file, and each violation
with its instance. Anything in the log that should be there and is not, or
that cannot be read, stops with FAIL, so the measurement never takes a run
whose annotation it could not see.
"""

import argparse
import re
import sys


def fail(message):
    print(f"sim_summary: FAIL {message}")
    sys.exit(1)


def read_annotation(log_path):
    """The simulator's SDF line: entries in the file and entries applied."""
    with open(log_path, errors="replace") as handle:
        lines = [line for line in handle if line.startswith("[sdf] ")]
    if len(lines) != 1:
        fail(f"{log_path} has {len(lines)} SDF annotation lines, not one")
    line = lines[0]
    fields = {}
    patterns = {
        "cells": r"cells (\d+)/(\d+) matched",
        "iopath": r"IOPATH (\d+) \((\d+) applied\)",
        "interconnect": r"INTERCONNECT/PORT (\d+) \((\d+) applied",
        "timingcheck": r"TIMINGCHECK (\d+) \((\d+) applied\)",
        "macros": r"macro shells: (\d+)/(\d+) matched \(IOPATH (\d+) applied",
        "parse_errors": r"parse errors (\d+)",
        "skipped": r"skipped constructs (\d+)",
        "scope": r"\(\w+, scope ([^)]+)\)",
    }
    for key, pattern in patterns.items():
        match = re.search(pattern, line)
        if not match:
            fail(f"cannot read '{key}' in the SDF line of {log_path}")
        fields[key] = match.groups()
    summary = []
    cells_matched, cells_total = (int(value) for value in fields["cells"])
    summary.append(f"sdf_scope {fields['scope'][0]}")
    summary.append(f"sdf cells {cells_total} {cells_matched}")
    # The file's count first, then the count applied.
    for key in ("iopath", "interconnect", "timingcheck"):
        total, applied = (int(value) for value in fields[key])
        summary.append(f"sdf {key} {total} {applied}")
    macros_matched, macros_total, macro_paths = (int(value) for value in fields["macros"])
    summary.append(f"sdf macros {macros_total} {macros_matched}")
    summary.append(f"sdf macro_paths {macro_paths} {macro_paths}")
    summary.append(f"sdf_errors {int(fields['parse_errors'][0]) + int(fields['skipped'][0])}")
    return summary


def read_violations(report_path):
    """Each timing-check violation: time, instance, cell and check."""
    rows = []
    with open(report_path, errors="replace") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]
        if header != expected:
            fail(f"{report_path} does not start with the violation report's header")
        for number, line in enumerate(handle, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != len(expected) or not all(re.fullmatch(r"-?\d+", parts[i]) for i in (0, 4, 5, 6, 7)):
                fail(f"{report_path}:{number}: cannot read violation '{line.strip()}'")
            time_ps, instance, cell, check = parts[0], parts[1], parts[2], parts[3].lstrip("$")
            rows.append(f"violation {time_ps} {instance} {cell} {check} {parts[7]}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the simulator's log of the run")
    parser.add_argument("--violations", help="the simulator's violation report of a timed run")
    parser.add_argument("--timed", action="store_true", help="the run was annotated from an SDF file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    if args.timed:
        lines += read_annotation(args.log)
        if not args.violations:
            fail("a timed run needs its violation report")
        rows = read_violations(args.violations)
        lines.append(f"violations {len(rows)}")
        lines += rows
    else:
        with open(args.log, errors="replace") as handle:
            if any(line.startswith("[sdf] ") for line in handle):
                fail(f"{args.log} is of an annotated run, not a zero-delay one")
        lines.append("sdf none")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
