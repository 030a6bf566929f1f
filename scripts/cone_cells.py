#!/usr/bin/env python3
"""Counts the cells in the fan-in cones of chosen registers in gate netlists.

    cone_cells.py --registers REGEX NAME=NETLIST [NAME=NETLIST ...]

For each flat netlist, the cone runs back from the data pins of the
registers whose instance names match REGEX to the first register, macro or
port. Each line gives the registers found, the cells in their cones, and
how far their logic lies from the first netlist's: cells are counted by
function, with the drive strength dropped and buffers and inverters left
out, since layout resizes and buffers without changing the logic; the
distance is the sum of the differences in count, function by function (0
means the same logic cells). It stops with
exit 1 where a netlist has no such register or can't be read, so that a
comparison never rests on an empty cone.
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
REGISTER = re.compile(r"^sg13g2_(s?df|dl)")


def read(path):
    text = open(path).read()
    cells, drivers = {}, {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("RM_") and "DOUT" in pin:
                drivers[net] = name
    return cells, drivers


def cone(cells, drivers, pattern):
    starts = [name for name, (master, _) in cells.items()
              if REGISTER.match(master) and pattern.search(name.lstrip("\\"))]
    counts = collections.Counter()
    seen = set()
    stack = [cells[name][1].get("D") for name in starts]
    while stack:
        cell = drivers.get(stack.pop())
        if cell is None or cell in seen:
            continue
        master, pins = cells[cell]
        if REGISTER.match(master) or master.startswith("RM_"):
            continue
        seen.add(cell)
        function = re.sub(r"_\d+$", "", master)
        if function not in ("sg13g2_buf", "sg13g2_inv"):
            counts[function] += 1
        stack.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS)
    return len(starts), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--registers", required=True, help="regular expression on instance names")
    parser.add_argument("netlists", nargs="+", help="NAME=NETLIST")
    args = parser.parse_args()
    pattern = re.compile(args.registers)
    first = None
    status = 0
    print(f"{'netlist':16} {'registers':>9} {'logic cells':>11} {'distance':>8}  from the first")
    for item in args.netlists:
        name, _, path = item.partition("=")
        if not path:
            print(f"FAIL {item}: give NAME=NETLIST")
            return 1
        cells, drivers = read(path)
        registers, counts = cone(cells, drivers, pattern)
        if not cells or not registers or not counts:
            print(f"FAIL {name}: {len(cells)} cells read, {registers} registers match {args.registers}, "
                  f"{sum(counts.values())} cells in their cones")
            status = 1
            continue
        if first is None:
            first = counts
        distance = sum(abs(counts[m] - first[m]) for m in set(counts) | set(first))
        print(f"{name:16} {registers:9d} {sum(counts.values()):11d} {distance:8d}  {path}")
    return status


if __name__ == "__main__":
    sys.exit(main())
