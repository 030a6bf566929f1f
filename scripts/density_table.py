#!/usr/bin/env python3
"""Density of each layer, and the kit's density rules by kind, from sign-off's drc run.

    density_table.py DRC_FOLDER

Reads DRC_FOLDER/density.log (the global density of each layer) and
DRC_FOLDER/density.lyrdb (a category for each rule that has markers).
Prints a table and fails when a maximum-density rule has a marker, or when
either file is missing or holds no density figure.
"""
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LINE = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s+\[(?:Min = ([\d.]+)%)?,?\s*(?:Max = ([\d.]+)%)?\]")


def fail(message):
    print(f"FAIL density: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    log_path = os.path.join(folder, "density.log")
    report_path = os.path.join(folder, "density.lyrdb")
    for path in (log_path, report_path):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    layers = []
    for line in open(log_path, errors="replace"):
        found = LINE.search(line)
        if found:
            layer, value, least, most = found.groups()
            layers.append((layer, float(value), least and float(least), most and float(most)))
    if not layers:
        fail(f"{log_path} holds no layer density")

    root = ElementTree.parse(report_path).getroot()
    rules = {}
    for category in root.iter("category"):
        name, description = category.find("name"), category.find("description")
        if name is not None:
            rules[name.text] = description.text if description is not None else ""
    markers = {}
    for item in root.iter("item"):
        rule = item.find("category").text.strip("'")
        markers[rule] = markers.get(rule, 0) + 1

    print(f"{'layer':<10} {'density %':>9} {'min %':>6} {'max %':>6}  result")
    for layer, value, least, most in layers:
        result = []
        if least is not None and value < least:
            result.append("under the minimum")
        if most is not None and value > most:
            result.append("over the maximum")
        print(f"{layer:<10} {value:9.2f} {least if least is not None else '-':>6} "
              f"{most if most is not None else '-':>6}  {', '.join(result) or 'within'}")
    print()
    print(f"{'rule':<12} {'markers':>7}  kind")
    broken = []
    for rule in sorted(markers):
        description = rules.get(rule, "")
        kind = "maximum" if "Max." in description else "minimum" if "Min." in description else "unknown"
        print(f"{rule:<12} {markers[rule]:>7}  {kind}: {description}")
        if kind != "minimum":
            broken.append(rule)
    if broken:
        fail("maximum or unknown density rules with markers: " + ", ".join(broken))
    print()
    print("PASS density: no maximum-density rule has a marker; the minimum rules above are left to the chip's fill")


if __name__ == "__main__":
    main()
