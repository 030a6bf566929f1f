#!/usr/bin/env python3
"""Holds a failed proof's differing points to the expected ones."""
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="the proof's work folder")
    parser.add_argument("--output", required=True, help="the output at which the proof must first differ")
    parser.add_argument("--points", nargs="*", default=[], help="registers of the netlist whose next state must differ")
    parser.add_argument("--unmatched", nargs="*", default=[], help="registers of the netlist that the RTL lacks")
    parser.add_argument("--ignore", nargs="*", default=[], help="patterns of registers that no RTL has, such as lockup latches")
    args = parser.parse_args()

    report_path = Path(args.work) / "report.json"
    if not report_path.is_file():
        sys.exit(f"FAIL equiv points: no report in {args.work}")
    report = json.loads(report_path.read_text())
    verdict = report.get("verdict")
    if verdict != "NOT-EQUIVALENT":
        sys.exit(f"FAIL equiv points: verdict {verdict}, not NOT-EQUIVALENT")
    why = report.get("why", "")
    match = re.match(r"the designs differ at (\S+) ", why)
    if not match:
        sys.exit(f"FAIL equiv points: no differing output in '{why}'")
    output = match.group(1)
    diagnosis = report.get("diagnosis")
    if not isinstance(diagnosis, dict) or "failing" not in diagnosis or "unmatched" not in diagnosis:
        sys.exit("FAIL equiv points: the report has no diagnosis of points")
    points = sorted({re.sub(r":data$", "", entry["candidate"]) for entry in diagnosis["failing"]})
    unmatched = sorted(entry["register"] for entry in diagnosis["unmatched"]
                       if entry["design"] == "candidate" and entry["cause"] == "no partner"
                       and not any(fnmatch.fnmatchcase(entry["register"], pattern) for pattern in args.ignore))
    expected = sorted(args.points)
    print(f"differs first at {output}; points {' '.join(points) or 'none'}; "
          f"registers without partner {' '.join(unmatched) or 'none'}")
    status = 0
    if output != args.output:
        print(f"FAIL equiv points: first difference at {output}, expected {args.output}")
        status = 1
    if points != expected:
        print(f"FAIL equiv points: points {points}, expected {expected}")
        status = 1
    if unmatched != sorted(args.unmatched):
        print(f"FAIL equiv points: registers without partner {unmatched}, expected {sorted(args.unmatched)}")
        status = 1
    if status == 0:
        print(f"PASS equiv points: {output} at {' '.join(points + unmatched)}")
    sys.exit(status)


if __name__ == "__main__":
    main()
