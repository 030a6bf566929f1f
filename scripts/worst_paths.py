#!/usr/bin/env python3
"""Print the worst setup and hold paths of a sign-off run's timing reports."""
import argparse
import pathlib
import re
import sys

PATH_START = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?")
END = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?")
CHECK = re.compile(r"\((\S+) check against (rising|falling)-edge clock (\S+?)\)")
GROUP = re.compile(r"^Path Group: (.+)$")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)")


def describe(lines, number, kind):
    """The clock or kind of a start or end point, on its line or the next."""
    if kind:
        return kind
    following = lines[number + 1].strip() if number + 1 < len(lines) else ""
    if not following.startswith("("):
        return "unclocked"
    clock = re.search(r"clocked by (\S+?)\)", following)
    return clock.group(1) if clock else following.strip("()")


def read_paths(report):
    paths = []
    path = None
    lines = report.read_text().splitlines()
    for number, line in enumerate(lines):
        found = PATH_START.match(line)
        if found:
            path = {"start": found.group(1), "launch": "", "end": "", "capture": "", "check": "", "group": ""}
            path["launch"] = describe(lines, number, found.group(2))
            continue
        if path is None:
            continue
        found = END.match(line)
        if found:
            path["end"] = found.group(1)
            following = lines[number + 1].strip() if number + 1 < len(lines) else ""
            check = CHECK.search(following)
            if check:
                path["check"] = check.group(1)
                path["capture"] = check.group(3)
            else:
                path["capture"] = describe(lines, number, found.group(2))
            continue
        found = GROUP.match(line)
        if found:
            path["group"] = found.group(1)
            continue
        found = SLACK.match(line)
        if found:
            path["slack"] = float(found.group(1))
            paths.append(path)
            path = None
    if path is not None:
        raise ValueError(f"{report}: a path without a slack line")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="a sign-off output folder")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--hold-corner", default="fast_1p32V_m40C")
    parser.add_argument("--modes", default="wide,narrow,shift")
    arguments = parser.parse_args()

    failed = False
    for side, corner in (("setup", arguments.setup_corner), ("hold", arguments.hold_corner)):
        for mode in arguments.modes.split(","):
            report = arguments.run / "timing" / mode / corner / f"{side}.rpt"
            if not report.is_file():
                print(f"missing report {report}", file=sys.stderr)
                failed = True
                continue
            paths = read_paths(report)
            if not paths:
                print(f"no path in {report}", file=sys.stderr)
                failed = True
                continue
            paths.sort(key=lambda path: path["slack"])
            print(f"{side} {mode} {corner}")
            for path in paths[: arguments.count]:
                check = f" ({path['check']})" if path["check"] else ""
                if path["group"] == "path delay":
                    check = " (max delay)"
                print(f"  {path['slack']:+.3f}  {path['start']} ({path['launch']}) -> {path['end']} ({path['capture']}){check}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
