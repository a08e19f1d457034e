#!/usr/bin/env python3
"""Power of a sign-off run by cell group, from its instance table and report."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = ("SRAM macros, their Liberty", "Registers and latches", "Clock tree and clock gates",
          "Buffers and inverters", "Other logic")


def group_of(instance, cell):
    if cell.startswith("fakeram"):
        return GROUPS[0]
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return GROUPS[1]
    if cell.startswith("ICG") or re.match(r"clk(buf|load|net|inv)", instance):
        return GROUPS[2]
    if re.match(r"(BUF|INV|HB\d)", cell):
        return GROUPS[3]
    return GROUPS[4]


def groups_of(run, report):
    figures = json.loads(report.read_text())["checks"]["power"]["figures"]
    total = {name: 0.0 for name in GROUPS}
    counts = {name: 0 for name in GROUPS}
    with open(run / "power/instances.tsv") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_groups: cannot read the power of {row.get('instance')} in {run}")
            name = group_of(row["instance"], row["cell"])
            total[name] += watts * 1000.0
            if watts > 0.0:
                counts[name] += 1
    instances = sum(total.values())
    reported = figures["internal_power_mw"]["value"] + figures["switching_power_mw"]["value"] + \
        figures["leakage_power_mw"]["value"]
    if abs(instances - reported) > 0.05:
        sys.exit(f"power_groups: the instances of {run} sum to {instances:.2f} mW, the report to {reported:.2f} mW")
    return figures, total, counts, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, each a column")
    parser.add_argument("--report", help="report.json of a single run, if not in its folder")
    parser.add_argument("--names", help="column names, comma-separated")
    args = parser.parse_args()
    if args.report and len(args.runs) != 1:
        sys.exit("power_groups: --report takes a single run")
    names = args.names.split(",") if args.names else [Path(run).name for run in args.runs]
    if len(names) != len(args.runs):
        sys.exit("power_groups: one name for each run")
    columns = []
    for run in args.runs:
        report = Path(args.report) if args.report else Path(run) / "report.json"
        columns.append(groups_of(Path(run), report))

    if len(columns) == 1:
        figures, total, counts, instances = columns[0]
        cells = instances - total[GROUPS[0]]
        limits = figures["power_mw"]["value"] - instances
        print(f"{'Group':34s} {'Cells':>7s} {'mW':>8s}")
        for name in GROUPS:
            print(f"{name:34s} {counts[name]:7d} {total[name]:8.2f}")
        print(f"{'Standard cells':34s} {'':7s} {cells:8.2f}")
        print(f"{'Instances, the report':34s} {'':7s} {instances:8.2f}")
        print(f"{'Macro power of the limits':34s} {'':7s} {limits:8.2f}")
        print(f"{'Power figure of the run':34s} {'':7s} {figures['power_mw']['value']:8.2f}")
        print(f"the report's own groups: sequential {figures['sequential_power_mw']['value']:.2f}, "
              f"clock {figures['clock_power_mw']['value']:.2f}, combinational "
              f"{figures['combinational_power_mw']['value']:.2f}, macro {figures['macro_power_mw']['value']:.2f} mW")
        return

    print(f"{'Group, mW':34s}" + "".join(f" {name:>14s}" for name in names))
    for name in GROUPS:
        print(f"{name:34s}" + "".join(f" {column[1][name]:14.2f}" for column in columns))
    print(f"{'Standard cells':34s}" + "".join(f" {column[3] - column[1][GROUPS[0]]:14.2f}" for column in columns))
    print(f"{'Instances, the report':34s}" + "".join(f" {column[3]:14.2f}" for column in columns))
    print(f"{'Macro power of the limits':34s}" +
          "".join(f" {column[0]['power_mw']['value'] - column[3]:14.2f}" for column in columns))
    print(f"{'Power figure of the run':34s}" + "".join(f" {column[0]['power_mw']['value']:14.2f}" for column in columns))


if __name__ == "__main__":
    main()
