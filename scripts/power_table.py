#!/usr/bin/env python3
"""Power of a sign-off power check by class of cell and by unit."""

import argparse
import collections
import csv
import re
import signal
import sys

UNIT_NAMES = {
    "u_cordic": "CORDIC",
    "u_norm0": "normalizer slice 0",
    "u_norm1": "normalizer slice 1",
    "u_norm2": "normalizer slice 2",
    "u_norm_ctrl": "normalizer control",
    "u_cic": "CIC",
    "u_unwrap": "unwrapper",
    "u_input": "input",
    "u_comb": "combiner",
    "u_ctrl": "core control",
    "u_fifo": "output FIFO",
    "u_regs": "APB registers",
    "u_rst_core": "reset synchronizers",
    "u_rst_apb": "reset synchronizers",
    "u_rst_hsc": "reset synchronizers",
    "u_rst_hsa": "reset synchronizers",
}


def cell_class(name, cell):
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock gates"
    if re.match(r"sg13g2_s?df", cell) or re.match(r"sg13g2_dl", cell) and not cell.startswith("sg13g2_dlygate"):
        return "flops"
    if name.startswith("clkbuf_") or name.startswith("clkload") or re.fullmatch(r"p?clk_root", name):
        return "clock buffers"
    if cell.startswith("sg13g2_dlygate"):
        return "hold delay cells"
    if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap") or cell.startswith("sg13g2_antenna"):
        return "fill and antenna"
    if cell.startswith("sg13g2_tie"):
        return "ties"
    if cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_inv"):
        return "other buffers and inverters"
    return "logic"


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"power_table: FAIL {path} has no per-instance power")
    return rows


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--total", type=float, help="power_mw that the run reported, to cross-check")
    args = parser.parse_args()

    rows = read_table(args.instances)
    classes = collections.defaultdict(lambda: [0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    for row in rows:
        name = row["instance"]
        power = float(row["total_w"]) * 1e3
        total += power
        kind = cell_class(name, row["cell"])
        classes[kind][0] += 1
        classes[kind][1] += power
        if kind == "flops":
            prefix = name.split(".")[0]
            unit = UNIT_NAMES.get(prefix, "other")
            units[unit][0] += 1
            units[unit][1] += power

    if args.total is not None and abs(total - args.total) > 0.01 * args.total:
        sys.exit(f"power_table: FAIL instances sum to {total:.2f} mW, the run reported {args.total:.2f} mW")

    print(f"{'class':30s} {'cells':>7s} {'mW':>8s}")
    for kind, (count, power) in sorted(classes.items(), key=lambda item: -item[1][1]):
        print(f"{kind:30s} {count:7d} {power:8.2f}")
    print(f"{'total':30s} {len(rows):7d} {total:8.2f}")
    print()
    print(f"{'flops by unit':30s} {'flops':>7s} {'mW':>8s}")
    for unit, (count, power) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:30s} {count:7d} {power:8.2f}")


if __name__ == "__main__":
    main()
