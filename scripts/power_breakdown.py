#!/usr/bin/env python3
"""Sum an instance power table by class, clock level, clock gate and unit."""
import argparse
import collections
import csv
import sys
import tomllib


def read_table(path, key):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or key not in rows[0]:
        sys.exit(f"power_breakdown: {path} has no column {key}")
    return {row[key]: row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="instance power table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    parser.add_argument("classes", help="table from scripts/power_classes.tcl")
    parser.add_argument("--limits", help="limits file whose [power.macro_mw] gives each SRAM's specified power")
    args = parser.parse_args()
    macro_mw = {}
    if args.limits:
        with open(args.limits, "rb") as handle:
            macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        if not macro_mw:
            sys.exit(f"power_breakdown: {args.limits} has no [power.macro_mw]")

    power = read_table(args.instances, "instance")
    classes = read_table(args.classes, "instance")
    missing = [name for name in power if name not in classes]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} instances have no class, first {missing[0]}")

    sums = {kind: collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0]) for kind in ("class", "level", "gate", "unit")}
    for name, row in power.items():
        info = classes[name]
        values = [float(row[column]) * 1e3 for column in ("internal_w", "switching_w", "leakage_w", "total_w")]
        keys = {
            "class": info["class"],
            "level": f"{info['class']} level {info['level']}" if info["level"] else None,
            "gate": f"{info['class']} behind {info['gate']}" if info["gate"] else None,
            "unit": f"{info['unit']} {info['class']}",
        }
        for kind, key in keys.items():
            if key is None:
                continue
            entry = sums[kind][key]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value

    total = sum(entry[4] for entry in sums["class"].values())
    specified = sum(macro_mw.get(row["cell"], 0.0) for row in power.values())
    print(f"{'group':60s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    for kind in ("class", "level", "gate", "unit"):
        print(f"# by {kind}")
        for key, entry in sorted(sums[kind].items(), key=lambda item: -item[1][4]):
            print(f"{key:60s} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.3f} {entry[4]:9.3f}")
    print(f"total from Liberty {total:.3f} mW, SRAMs' specified power {specified:.3f} mW, sum {total + specified:.3f} mW")


if __name__ == "__main__":
    main()
