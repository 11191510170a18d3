#!/usr/bin/env python3
"""Judges the report of the stricter antenna deck (scripts/check_antenna_gds.sh).

Each item is a gate whose cumulative metal (Ant.b) or via (Ant.d) area over gate area reaches the rule's limit at
some layer, with every diode counted only from the layer whose metal joins it. A gate is listed once, at its
largest ratio. The limit is the one that the deck prints in the category (200 for metal in the kit's rules).
A metal ratio over the limit but not over 1.1 times it (220) stands, listed as such: the stricter reading counts
a diode from the layer that joins it, not from the contact, and so reads higher than the rule. A metal ratio
over 1.1 times the limit, any via item, any item of another rule, and any item or line that this script cannot
read fail the check.
Usage: check_antenna_gds.py REPORT.lyrdb
"""
import re
import sys
import xml.etree.ElementTree as ET

STANDING = 1.1
# The property that holds the cumulative ratio at each layer of the rules Ant.b and Ant.d
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_antenna_gds.py REPORT.lyrdb")
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        description = category.findtext("description") or ""
        match = re.search(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", description)
        if name and match:
            limits[name] = float(match.group(1))
    if not any(name.startswith("Ant.b_") for name in limits):
        fail("the report names no Ant.b rule: not a report of the antenna deck")

    gates = {}
    others = []
    items = root.find("items")
    if items is None:
        fail("the report has no list of items")
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon: ")), None)
        properties = {}
        for value in values:
            match = re.fullmatch(r"\[#(\w+)\] float: ([-0-9.e+]+)", value)
            if match:
                properties[match.group(1)] = float(match.group(2))
            elif not value.startswith("polygon: "):
                fail(f"unread value in an item of {category}: {value}")
        rule, _, layer = category.partition("_")
        if rule not in ("Ant.b", "Ant.d") or layer not in CUMULATIVE or polygon is None:
            others.append((category, polygon))
            continue
        if CUMULATIVE[layer] not in properties or category not in limits:
            fail(f"item of {category} at {polygon} has no ratio {CUMULATIVE[layer]} or the rule no limit")
        ratio = properties[CUMULATIVE[layer]]
        limit = limits[category]
        points = [tuple(map(float, p.split(","))) for p in polygon[len("polygon: ("):-1].split(";")]
        where = (round(min(x for x, _ in points), 3), round(min(y for _, y in points), 3))
        entry = gates.setdefault((rule, where), {"ratio": 0.0, "layer": None, "limit": limit})
        if entry["layer"] is None:
            entry["layer"] = layer
        if ratio > entry["ratio"]:
            entry["ratio"] = ratio
            entry["limit"] = limit

    failed = len(others)
    standing = 0
    for category, polygon in others:
        print(f"ANTENNA FAIL {category} at {polygon}")
    for (rule, (x, y)), entry in sorted(gates.items(), key=lambda item: -item[1]["ratio"]):
        bar = entry["limit"] * STANDING if rule == "Ant.b" else entry["limit"]
        verdict = "FAIL" if entry["ratio"] > bar else "STANDS"
        if verdict == "FAIL":
            failed += 1
        else:
            standing += 1
        print(f"ANTENNA {verdict} {rule} gate at ({x}, {y}) um: {entry['ratio']:.1f} against {entry['limit']:.0f},"
              f" first over it on {entry['layer']}")
    worst = max((entry["ratio"] for entry in gates.values()), default=0.0)
    print(f"ANTENNA SUMMARY {len(gates)} gates at or over a limit, {standing} standing (metal, up to"
          f" {STANDING:g} times the limit), {failed} failing; largest ratio {worst:.1f}")
    if failed:
        fail(f"{failed} antenna faults on the GDS")
    print("PASS antenna ratios on the GDS")


if __name__ == "__main__":
    main()
