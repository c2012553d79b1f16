#!/usr/bin/env python3
"""Power of one level by cell class, from a sign-off run's power report."""

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("instances", help="instances.tsv of its power check")
    parser.add_argument("classes", help="instance classes written by cell_census.tcl")
    parser.add_argument("table", help="table to write")
    args = parser.parse_args()

    with open(args.report) as file:
        report = json.load(file)
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    groups = ["power_mw", "clock_power_mw", "sequential_power_mw",
              "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in groups if name not in figures]
    if missing:
        sys.exit(f"FAIL  the power check of {args.report} has no {', '.join(missing)}")

    classes = {}
    with open(args.classes) as file:
        for name, cell, kind in csv.reader(file, delimiter="\t"):
            classes[name] = (cell, kind)

    # sum each class, the macros by their cell
    power = {}
    count = {}
    unknown = 0
    with open(args.instances) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            name = row["instance"]
            if name not in classes:
                unknown += 1
                continue
            cell, kind = classes[name]
            if kind == "macro":
                kind = "macro " + cell
            power[kind] = power.get(kind, 0.0) + float(row["total_w"]) * 1e3
            count[kind] = count.get(kind, 0) + 1
    if unknown:
        sys.exit(f"FAIL  {unknown} instances of the power report are not in {args.classes}")
    if not power:
        sys.exit(f"FAIL  no instances read from {args.instances}")

    with open(args.table, "w") as out:
        out.write(f"{'group':<32} {'cells':>8} {'power_mw':>10}\n")
        for name in groups:
            out.write(f"{'report ' + name:<32} {'':>8} {figures[name]['value']:>10.3f}\n")
        for kind in sorted(power, key=lambda kind: -power[kind]):
            out.write(f"{'cells ' + kind:<32} {count[kind]:>8} {power[kind]:>10.3f}\n")
        total = sum(power.values())
        out.write(f"{'cells all':<32} {sum(count.values()):>8} {total:>10.3f}\n")
    print(f"Power groups: {figures['power_mw']['value']:.3f} mW in the report, "
          f"{total:.3f} mW over its instances, table {args.table}")


if __name__ == "__main__":
    main()
