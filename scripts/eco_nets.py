#!/usr/bin/env python3
"""Lists the nets whose routing differs between two DEFs of one design."""
import argparse
import re
import sys


def read_nets(path):
    nets = {}
    with open(path) as handle:
        inside = False
        name = None
        lines = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                lines = []
            lines.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(lines)
                pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                routing = text.split("+ ROUTED", 1)[1] if "+ ROUTED" in text else ""
                nets[name] = (tuple(sorted(pins)), routing)
    if not nets:
        sys.exit(f"FAIL eco nets: no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--changes", help="the ECO's list of touched nets")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    touched = set()
    if args.changes:
        with open(args.changes) as handle:
            touched = {line.split()[1] for line in handle if line.startswith("touched ")}
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rerouted = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    repinned = {name for name in rerouted if start[name][0] != final[name][0]}
    print(f"nets {len(start)} before, {len(final)} after; {len(added)} added, {len(removed)} removed")
    print(f"rerouted {len(rerouted)} of the nets that were there, {len(repinned)} of them with other pins")
    for name in rerouted:
        kind = "pins changed" if name in repinned else ("touched" if name in touched else "untouched")
        print(f"rerouted {name} {kind}")
    for name in added:
        print(f"added {name}")
    for name in removed:
        print(f"removed {name}")


if __name__ == "__main__":
    main()
