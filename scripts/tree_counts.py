#!/usr/bin/env python3
"""Clock buffers by drive, clock gate copies and hold buffers in routed DEFs.

    tree_counts.py NAME=DEF [NAME=DEF ...]

Clock buffers are the tree builder's (clkbuf_*), the distribution's
(core_clock_*), the macro clock pins' and the clock pin register's buffers.
Fails on a DEF without a component section or without clock buffers.
"""
import re
import sys
from collections import Counter

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CLOCK_BUFFER = re.compile(r"^(clkbuf_|core_clock_|clk_core_register_buffer)|_CLK_buffer$")
GATE_COPY = re.compile(r"_copy\d+$")
HOLD = re.compile(r"^hold\d+$")


def count(path):
    counts = Counter()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        found = COMPONENT.match(line)
        if not found:
            continue
        name, master = found.groups()
        name = name.replace("\\", "")
        if CLOCK_BUFFER.search(name):
            counts["clock " + master] += 1
        elif GATE_COPY.search(name) and master.startswith("sg13g2_slgcp"):
            counts["gate copies"] += 1
        elif HOLD.match(name):
            counts["hold buffers"] += 1
    if not inside or not any(key.startswith("clock ") for key in counts):
        sys.exit(f"FAIL tree_counts: {path} has no component section or no clock buffer")
    return counts


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        sys.exit(__doc__)
    runs = [argument.split("=", 1) for argument in sys.argv[1:]]
    tables = {name: count(path) for name, path in runs}
    keys = sorted(set().union(*tables.values()))
    print(f"{'':<28}" + "".join(f"{name:>14}" for name, _ in runs))
    for key in keys:
        print(f"{key:<28}" + "".join(f"{tables[name][key]:>14,}" for name, _ in runs))
    print(f"{'clock buffers':<28}" + "".join(
        f"{sum(v for k, v in tables[name].items() if k.startswith('clock ')):>14,}" for name, _ in runs))


if __name__ == "__main__":
    main()
