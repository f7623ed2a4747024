"""Reads the report of the strict antenna deck (scripts/antenna_gds/run.sh)
and lists each gate over a ratio, with the cumulative ratio of the layer
where it first fails and the largest it reaches.

Usage: python3 report.py REPORT.lyrdb

Exits 1 if any gate is listed, and 2 if the report cannot be read: a
missing file, a rule category that the deck did not write, or a value that
this script does not parse. Coordinates are in um, at the gate's centre.
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# The rule of each category, and the value that measures it.
RULES = {"Ant.a": None, "Ant.c": None, "Ant.g": None, "Ant.h": None, "Ant.i": None}
for layer, key in zip(METALS, METAL_SUMS):
    RULES[f"Ant.b_{layer}"] = key
    RULES[f"Ant.e_{layer}"] = key
for layer, key in zip(VIAS, VIA_SUMS):
    RULES[f"Ant.d_{layer}"] = key
    RULES[f"Ant.f_{layer}"] = key
ORDER = list(RULES)

POLYGON = re.compile(r"^polygon: \((.*)\)$")
FLOAT = re.compile(r"^\[#(\w+)\] float: (\S+)$")


def fail(message):
    print(f"antenna-gds: cannot read the report: {message}")
    sys.exit(2)


def centre(points):
    xs, ys = [], []
    for point in points.split(";"):
        x, y = point.split(",")
        xs.append(float(x))
        ys.append(float(y))
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main():
    if len(sys.argv) != 2:
        fail("usage: report.py REPORT.lyrdb")
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail(str(error))

    categories = root.find("categories")
    if categories is None:
        fail("no categories section")
    names = {c.findtext("name") for c in categories.findall("category")}
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        fail("rules not written: " + ", ".join(missing))
    unknown = sorted(names - set(RULES))
    if unknown:
        fail("rules not known here: " + ", ".join(unknown))

    gates = {}
    markers = 0
    items = root.find("items")
    if items is None:
        fail("no items section")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in RULES:
            fail(f"item of an unknown rule {rule!r}")
        location = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if match := POLYGON.match(text):
                if location is None:
                    location = centre(match.group(1))
            elif match := FLOAT.match(text):
                values[match.group(1)] = float(match.group(2))
            else:
                fail(f"unparsed value {text!r} of {rule}")
        if location is None:
            fail(f"an item of {rule} has no polygon")
        key = RULES[rule]
        if key is not None and key not in values:
            fail(f"an item of {rule} has no {key}")
        ratio = values[key] if key is not None else None
        markers += 1
        gate = gates.setdefault(location, {"first": None, "largest": None})
        if gate["first"] is None or ORDER.index(rule) < ORDER.index(gate["first"][0]):
            gate["first"] = (rule, ratio)
        if ratio is not None and (gate["largest"] is None or ratio > gate["largest"][1]):
            gate["largest"] = (rule, ratio)

    for (x, y), gate in sorted(gates.items()):
        rule, ratio = gate["first"]
        line = f"gate at ({x:.3f}, {y:.3f}): {rule}"
        if ratio is not None:
            line += f" {ratio:.1f}"
        if gate["largest"] is not None and gate["largest"][0] != rule:
            line += f", largest {gate['largest'][0]} {gate['largest'][1]:.1f}"
        print(line)
    print(f"antenna-gds: {len(gates)} gates over a ratio of the kit's rules ({markers} markers, {len(RULES)} rules read)")
    sys.exit(1 if gates else 0)


if __name__ == "__main__":
    main()
