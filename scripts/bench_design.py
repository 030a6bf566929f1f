#!/usr/bin/env python3
"""Writes the design description that names the patched bench copy."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--sources", required=True, help="folder of the patched copies")
    parser.add_argument("--patched", nargs="*", default=[], help="files that the patches change")
    parser.add_argument("--runs", help="file of added bench runs, one set of plusargs a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    sources = Path(args.sources)

    def moved(path):
        copy = sources / path
        if not copy.is_file():
            sys.exit(f"FAIL bench design: no copy of {path} in {sources}")
        return str(copy)

    patched = set(args.patched)
    design["files"] = [moved(name) if name in patched else name for name in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(name) if name in patched else name for name in bench["files"]]
    if design.get("model") in patched:
        design["model"] = moved(design["model"])
    if args.runs:
        for line in Path(args.runs).read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                bench["plusargs"].append(line)
    used = set(design["files"] + bench["files"] + [design.get("model")])
    unused = sorted(name for name in patched if str(sources / name) not in used)
    if unused:
        sys.exit(f"FAIL bench design: patched files not in the design: {unused}")
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
