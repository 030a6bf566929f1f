#!/usr/bin/env python3
"""Clock gates by register count, from the tables of scripts/gate_table.tcl.

Usage: gate_table.py LABEL=FOLDER [LABEL=FOLDER ...]

For each run, from FOLDER/gate_table.tsv, the gates grouped by their
register count: how many gates, registers and copies, the span of their
registers, the latest arrival at the gates' clock pins and at their
registers; and how many gates have registers within 50 ps of the run's
latest gated register. Then, from FOLDER/latest_path.tsv, the clock path to
the run's latest register stage by stage. Fails on a missing file, a missing
column or an unparsed line.
"""
import csv
import os
import sys
from collections import defaultdict

COLUMNS = ["gate", "copies", "registers", "span_x_um", "span_y_um", "gate_clk_latest_ns", "mean_ns", "latest_ns"]
NEAR_NS = 0.050


def fail(message):
    print(f"FAIL gate_table: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                fail(f"{path} has no column {missing[0]}")
            rows = []
            for number, row in enumerate(reader, 2):
                try:
                    rows.append({
                        "gate": row["gate"].replace("\\", ""),
                        "copies": int(row["copies"]),
                        "registers": int(row["registers"]),
                        "span": max(float(row["span_x_um"]), float(row["span_y_um"])),
                        "gate_clk": float(row["gate_clk_latest_ns"]),
                        "mean": float(row["mean_ns"]),
                        "latest": float(row["latest_ns"]),
                    })
                except (TypeError, ValueError):
                    fail(f"{path}:{number}: cannot read {row}")
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path} lists no gate")
    return rows


PATH_COLUMNS = ["stage", "cell", "input_ns", "output_ns", "cell_ns", "wire_ns", "fanout"]


def print_path(path):
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != PATH_COLUMNS:
                fail(f"{path}: unexpected columns {reader.fieldnames}")
            rows = list(reader)
    except OSError as error:
        fail(str(error))
    if len(rows) < 3 or rows[0]["cell"] != "sink" or rows[-1]["cell"] != "port":
        fail(f"{path} does not run from a sink to the clock port")
    print(f"  clock path to {rows[0]['stage']}, {rows[0]['input_ns']} ns (from the sink back to the port)")
    print(f"  {'cell':<16} {'in ns':>7} {'out ns':>7} {'cell ns':>8} {'wire ns':>8} {'fanout':>6}  stage")
    for row in rows[1:]:
        print(f"  {row['cell']:<16} {row['input_ns']:>7} {row['output_ns']:>7} {row['cell_ns']:>8} "
              f"{row['wire_ns']:>8} {row['fanout']:>6}  {row['stage'].replace(chr(92), '')}")


def classes(rows):
    found = defaultdict(list)
    for row in rows:
        found[row["registers"]].append(row)
    return found


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        fail("usage: gate_table.py LABEL=FOLDER ...")
    for argument in sys.argv[1:]:
        label, folder = argument.split("=", 1)
        rows = read(os.path.join(folder, "gate_table.tsv"))
        latest = max(row["latest"] for row in rows)
        print(f"{label}: {len(rows)} gates, {sum(row['copies'] for row in rows)} copies, "
              f"latest gated register {latest:.3f} ns")
        print(f"  {'registers':>9} {'gates':>6} {'copies':>7} {'span um':>11} {'gate CLK ns':>13} "
              f"{'latest ns':>13} {'within 50 ps':>13}")
        for count, group in sorted(classes(rows).items()):
            spans = [row["span"] for row in group]
            clks = [row["gate_clk"] for row in group]
            lates = [row["latest"] for row in group]
            near = sum(1 for row in group if row["latest"] >= latest - NEAR_NS)
            print(f"  {count:>9} {len(group):>6} {sum(row['copies'] for row in group):>7} "
                  f"{min(spans):>5.0f}-{max(spans):<5.0f} {min(clks):>6.3f}-{max(clks):<6.3f} "
                  f"{min(lates):>6.3f}-{max(lates):<6.3f} {near:>13}")
        print_path(os.path.join(folder, "latest_path.tsv"))


if __name__ == "__main__":
    main()
