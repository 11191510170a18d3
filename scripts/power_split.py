#!/usr/bin/env python3
"""Power of a sign-off run split by group, unit and kind of cell, from its report.json and power/instances.tsv."""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

GROUPS = ["clock", "sequential", "combinational", "macro"]
COMPONENTS = ["internal", "switching", "leakage"]


def kind(name, cell):
    if name.startswith("spare_"):
        return "spare cell"
    if "RM_IHPSG13" in cell:
        return "SRAM"
    if "lgcp" in cell:
        return "clock gate"
    if re.match(r"sg13g2_(s?dfr|dll)", cell):
        return "flop or latch"
    if name.startswith("clkload"):
        return "clock dummy load"
    if name.startswith(("clkbuf", "clknet")) or "clkbuf" in name:
        return "clock tree buffer"
    if name.startswith("hold"):
        return "hold buffer"
    if name.startswith("scan_en_tree"):
        return "scan_en tree buffer"
    if re.match(r"sg13g2_(fill|decap)", cell):
        return "fill"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "other buffer"
    return "logic"


def unit(name, cell):
    if kind(name, cell) in ("clock tree buffer", "clock dummy load", "clock gate"):
        return "clock network"
    match = re.match(r"(g_bank\\?\[\d+\\?\])\.", name)
    if match:
        return match.group(1).replace("\\", "")
    if "." in name:
        return name.split(".")[0]
    return "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_dir", type=Path, help="a sign-off run's folder (build/signoff/fdps)")
    parser.add_argument("--top", type=int, default=10, help="instances listed")
    args = parser.parse_args()

    report = json.loads((args.signoff_dir / "report.json").read_text())
    figures = report["checks"]["power"]["figures"]
    required = ["power_mw"] + [f"{name}_power_mw" for name in GROUPS + COMPONENTS]
    missing = [name for name in required if name not in figures]
    if missing:
        sys.exit(f"power_split: figures missing from the power check: {missing}")
    total = figures["power_mw"]["value"]
    print(f"Sign-off power: {total:.2f} mW")
    for name in GROUPS + COMPONENTS:
        value = figures[f"{name}_power_mw"]["value"]
        print(f"  {name:14s} {value:8.2f} mW {100 * value / total:5.1f}%")

    by_unit = collections.defaultdict(lambda: [0, 0.0])
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    instances = []
    table = args.signoff_dir / "power" / "instances.tsv"
    with table.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            name, cell = row["instance"], row["cell"]
            power = float(row["total_w"]) * 1e3
            entry = by_kind[kind(name, cell)]
            entry[0] += 1
            entry[1] += float(row["internal_w"]) * 1e3
            entry[2] += float(row["switching_w"]) * 1e3
            entry[3] += power
            entry = by_unit[unit(name, cell)]
            entry[0] += kind(name, cell) != "fill"
            entry[1] += power
            instances.append((power, name, cell))
    summed = sum(entry[3] for entry in by_kind.values())
    if abs(summed - total) > 0.01 * total:
        sys.exit(f"power_split: instances sum to {summed:.2f} mW, the check reads {total:.2f} mW")

    print("By kind of cell        cells  internal switching    total mW")
    for name, (count, internal, switching, power) in sorted(by_kind.items(), key=lambda item: -item[1][3]):
        if count and name != "fill":
            print(f"  {name:18s} {count:7d} {internal:9.2f} {switching:9.2f} {power:9.2f}")
    print("By unit                cells    total mW")
    for name, (count, power) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        if power > 0.005:
            print(f"  {name:18s} {count:7d} {power:9.2f}")
    print(f"The {args.top} instances that draw most")
    for power, name, cell in sorted(instances, reverse=True)[: args.top]:
        print(f"  {power * 1e3:8.1f} uW  {cell:32s} {name.replace(chr(92), '')}")


if __name__ == "__main__":
    main()
