#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CLOCKS = {"wide": ["core_w", "sample", "fabric"], "narrow": ["core_n", "sample", "fabric"], "shift": ["scan"], "capture": ["scan"]}
PORT_CLOCKS = {"sample", "fabric"}

ROW = re.compile(r"^(\w+)\s+(\w+)\s+(\w+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+(\S+)\s+(pass|FAIL|info)$")
HEADER = re.compile(r"^mode\s+corner\s+clock\s+sinks\s+earliest\s+mean\s+insertion\s+skew\s+limit\s+result$")
DETAIL = re.compile(r"^\s+latest \S+, earliest \S+$")


def fail(message):
    print(f"FAIL clock table: {message}")
    sys.exit(1)


def read_report(path, mode, corner):
    if not path.is_file():
        fail(f"no report {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or not HEADER.match(lines[0]):
        fail(f"{path}: no header line")
    for line in lines[1:]:
        if DETAIL.match(line):
            continue
        found = ROW.match(line)
        if not found:
            fail(f"{path}: unread line: {line}")
        row_mode, row_corner, clock = found.group(1, 2, 3)
        if (row_mode, row_corner) != (mode, corner):
            fail(f"{path}: a row of {row_mode} at {row_corner}, where {mode} at {corner} was asked for")
        rows[clock] = {
            "sinks": int(found.group(4)),
            "earliest": float(found.group(5)),
            "mean": float(found.group(6)),
            "latest": float(found.group(7)),
            "skew": float(found.group(8)),
            "limit": found.group(9),
            "result": found.group(10),
        }
    for clock in CLOCKS[mode]:
        if clock not in rows:
            fail(f"{path}: no row for {clock}")
    return rows


def signoff_figures(path, database_def):
    report = json.loads(Path(path).read_text())
    digest = hashlib.sha256(Path(database_def).read_bytes()).hexdigest()
    judged = [name for name, value in report.get("inputs", {}).items() if name.endswith(".def")]
    if not judged:
        fail(f"{path} names no DEF among its inputs")
    if not any(report["inputs"][name] == digest for name in judged):
        fail(f"{path} judged a DEF of other content than {database_def} (sha256 {digest[:12]})")
    clocks = report.get("checks", {}).get("clocks")
    if not clocks or clocks.get("status") != "pass":
        fail(f"{path} holds no passed check 'clocks'")
    skews = {}
    for item in clocks["items"]:
        if item["name"].startswith("port_skew/"):
            found = re.match(r"^([\d.]+) ns", item["text"])
            if not found:
                fail(f"{path}: unread item {item['name']}: {item['text']}")
            skews[item["name"]] = float(found.group(1))
    return report["figures"], skews, report.get("verdict")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="one subfolder a corner, each with clock_insertion_MODE.txt")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--database", required=True)
    parser.add_argument("--signoff", help="report.json of a sign-off run on the same DEF")
    parser.add_argument("--def", dest="database_def")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spefs = dict(entry.split("=", 1) for entry in args.spef)
    figures, skews = {}, {}
    if args.signoff:
        if not args.database_def:
            fail("--signoff needs --def, the DEF of the database")
        figures, skews, verdict = signoff_figures(args.signoff, args.database_def)

    lines = [f"clock insertion from the clock pins, {args.database}, late arrivals with the 5% derate (ns)"]
    for corner in CORNERS:
        lines.append(f"parasitics at {corner}: {spefs.get(corner, 'extracted in the session')}")
    if args.signoff:
        lines.append(f"sign-off: {args.signoff} (verdict {verdict}), mean arrival at the registers and port skew")
    lines.append("")
    columns = "%-8s %-7s %-6s %6s %8s %8s %8s %7s %8s %6s %13s %13s"
    lines.append(columns % ("clock", "mode", "corner", "sinks", "earliest", "mean", "latest", "skew", "limit",
                            "result", "sign-off mean", "port skew"))

    failed = False
    for mode, clocks in CLOCKS.items():
        for corner, full_corner in CORNERS.items():
            rows = read_report(Path(args.folder) / corner / f"clock_insertion_{mode}.txt", mode, corner)
            for clock in clocks:
                row = rows[clock]
                signoff_mean, signoff_skew = "-", "-"
                if args.signoff:
                    key = f"clock_arrival_{clock}_{mode}_{full_corner}_ns"
                    if key not in figures:
                        fail(f"{args.signoff} has no figure {key}")
                    signoff_mean = f"{figures[key]:.3f}"
                    if clock in PORT_CLOCKS:
                        item = f"port_skew/{mode}/{full_corner}/{clock}"
                        if item not in skews:
                            fail(f"{args.signoff} has no item {item}")
                        signoff_skew = f"{skews[item]:.3f}"
                failed |= row["result"] == "FAIL"
                lines.append(columns % (clock, mode, corner, row["sinks"], f"{row['earliest']:.3f}",
                                        f"{row['mean']:.3f}", f"{row['latest']:.3f}", f"{row['skew']:.3f}",
                                        row["limit"], row["result"], signoff_mean, signoff_skew))

    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        print("clock table: a limit is missed at the slow corner")
        sys.exit(1)


if __name__ == "__main__":
    main()
