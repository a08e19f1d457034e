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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("--report", help="report.json, if not in the run folder")
    args = parser.parse_args()
    run = Path(args.run)
    report_path = Path(args.report) if args.report else run / "report.json"
    figures = json.loads(report_path.read_text())["checks"]["power"]["figures"]
    total = {name: 0.0 for name in GROUPS}
    counts = {name: 0 for name in GROUPS}
    with open(run / "power/instances.tsv") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        for row in rows:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"power_groups: cannot read the power of {row.get('instance')}")
            name = group_of(row["instance"], row["cell"])
            total[name] += watts * 1000.0
            if watts > 0.0:
                counts[name] += 1
    instances = sum(total.values())
    cells = instances - total[GROUPS[0]]
    reported = figures["internal_power_mw"]["value"] + figures["switching_power_mw"]["value"] + \
        figures["leakage_power_mw"]["value"]
    if abs(instances - reported) > 0.05:
        sys.exit(f"power_groups: the instances sum to {instances:.2f} mW, the report to {reported:.2f} mW")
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


if __name__ == "__main__":
    main()
