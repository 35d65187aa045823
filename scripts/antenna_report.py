#!/usr/bin/env python3
"""antenna_report.py    Gates over the antenna limits in a KLayout report.

usage: scripts/antenna_report.py REPORT.lyrdb

Reads the report of the antenna deck copy that antenna_strict.sh runs and
lists each gate that it marks, once, with its worst cumulative ratio, the
first layer at which it went over 200 and each layer's share. Exit status:
0 when no item fails, 1 when one does, 2 when the report cannot be read.
Every item fails but a cumulative metal ratio (Ant.b) up to 220, which is
listed as standing.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0
STANDING = 220.0
STEPS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
         "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
         "TopMetal2": "sum_m1_tm2"}
SHARES = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
KNOWN = re.compile(r"^Ant\.(a|c|g|h|i|[bdef]_\w+)$")


def fail(message):
    print(f"antenna_report: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    if len(sys.argv) != 2:
        fail("usage: antenna_report.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    items = root.find("items")
    if items is None:
        fail("the report has no items section")
    gates = {}
    others = []
    counts = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        if not KNOWN.match(category):
            fail(f"unknown category {category!r}")
        counts[category] = counts.get(category, 0) + 1
        cell = item.findtext("cell") or "?"
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = re.match(r"^(polygon|box|edge-pair|edge): \((.*)\)$", text)
            if match:
                points = [tuple(float(c) for c in p.split(",")) for p in re.split(r"[;/]", match.group(2)) if p]
                polygon = (min(p[0] for p in points), min(p[1] for p in points))
                continue
            fail(f"unparsed value {text!r} in {category}")
        if polygon is None:
            fail(f"an item of {category} has no shape")
        step = category[len("Ant.b_"):] if category.startswith("Ant.b_") else None
        if step is None:
            others.append((category, cell, polygon, values))
            continue
        if step not in STEPS or STEPS[step] not in values:
            fail(f"{category} item at {polygon} has no cumulative ratio")
        key = (cell, polygon)
        ratio = values[STEPS[step]]
        gate = gates.setdefault(key, {"worst": 0.0, "first": None, "values": values})
        if ratio > LIMIT and gate["first"] is None:
            gate["first"] = step
        if ratio > gate["worst"]:
            gate["worst"] = ratio
            gate["values"] = values
    print("items by rule: " + (", ".join(f"{name} {count}" for name, count in sorted(counts.items())) or "none"))
    failed = 0
    standing = 0
    for (cell, (x, y)), gate in sorted(gates.items(), key=lambda entry: -entry[1]["worst"]):
        shares = ", ".join(f"{name[:-6]} {gate['values'].get(name, 0.0):.0f}" for name in SHARES)
        verdict = "stands (up to 220)" if gate["worst"] <= STANDING else "FAILS"
        failed += gate["worst"] > STANDING
        standing += gate["worst"] <= STANDING
        print(f"gate ({x:.3f} {y:.3f}) in {cell}: ratio {gate['worst']:.1f}, over 200 from "
              f"{gate['first'] or '-'}; {shares}: {verdict}")
    for category, cell, (x, y), values in others:
        print(f"{category} at ({x:.3f} {y:.3f}) in {cell}: FAILS")
        failed += 1
    print(f"gates over 200: {len(gates)}, of which {standing} up to 220; failing items: {failed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
