#!/usr/bin/env python3
import fnmatch
import pathlib
import re
import sys
import tomllib

flow = pathlib.Path(sys.argv[1])
modes = sys.argv[2:]
config = pathlib.Path("signoff/dunajec_bf.toml")
if modes and modes[0].endswith(".toml"):
    config = pathlib.Path(modes.pop(0))
name = config.stem

# With --placed the placed database's endpoints alone are judged, from its
# own reports.
placed = "--placed" in modes
modes = [mode for mode in modes if mode != "--placed"]
stage = "placed" if placed else "final"


# A configuration with the files it includes
def config_tables(path):
    table = tomllib.loads(path.read_text())
    tables = [table]
    included = table.get("include", [])
    for child in [included] if isinstance(included, str) else included:
        tables += config_tables(pathlib.Path(child))
    return tables


# OPEN ITEMS
# Router markers, opens and negative slack fail unless signoff/pending lists
# the sign-off item that they stand for.
pending = []
pending_file = pathlib.Path("signoff/pending")
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.append(line.split()[0])


def listed(check, item):
    key = f"{name}:{check}:{item}"
    return any(fnmatch.fnmatchcase(key, row) or row == f"{name}:{check}" for row in pending)


failures = []

# ROUTER AND WIRING
checks = {"router_markers": 0, "wiring_faults": 0, "antenna_violations": 0} if placed else {}
for line in ([] if placed else (flow / "final_checks.txt").read_text().splitlines()):
    key, value = line.split()
    checks[key] = int(value)
if checks["router_markers"] and not listed("routing", "rules/*"):
    failures.append(f"{checks['router_markers']} router DRC markers")
if checks["wiring_faults"]:
    failures.append(f"{checks['wiring_faults']} wiring faults (opens or unrouted nets)")
if checks["antenna_violations"] and not listed("antenna", "*"):
    failures.append(f"{checks['antenna_violations']} antenna violations")

# SLACK BY MODE AND CORNER
for mode in modes:
    for line in (flow / f"routed_{mode}.txt").read_text().splitlines():
        kind, _, corner, worst, total = line.split()
        if float(worst) < 0 and not listed("slack", f"{kind}/{mode}/{corner}"):
            failures.append(f"{kind} slack {worst} ns in {mode} at {corner}, not pending")

# CONSTRAINTS
# The mode files stop some clocks on purpose, so the merged constraints of
# the flow judge what is left unconstrained. The timer's setup check lists an
# endpoint whose paths all start at an input with no input delay even where a
# max_delay bounds them, so scripts/bounded_endpoints.tcl times each listed
# endpoint again: a bounded one must meet its bound, and an unconstrained one
# fails unless it is an input that nothing reads, which the sign-off
# configuration allows and which is no endpoint of any path.
unread = []
for table in config_tables(config):
    for entry in table.get("allow", []):
        if entry["what"] == "unread_input":
            unread += entry["names"]


def allowed(pin):
    return re.sub(r"\[\d+\]$", "", pin) in unread or pin in unread


endpoints = (flow / f"{stage}_endpoints.txt").read_text().splitlines()
listing = (flow / f"{stage}_endpoints.txt.check_setup").read_text()
listed_count = sum(int(count) for count in re.findall(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", listing, re.M))
if listed_count != len(endpoints):
    failures.append(f"{stage}_endpoints.txt judges {len(endpoints)} endpoints, its setup check lists {listed_count}")
setup_check = (flow / f"{stage}_check_setup.rpt").read_text()
unbound = []
for line in endpoints:
    fields = line.split()
    if fields[0] == "bounded" and len(fields) == 3:
        if float(fields[2]) < 0 and not listed("slack", f"bound/{fields[1]}"):
            failures.append(f"{fields[1]} misses its bound by {fields[2]} ns")
    elif fields[0] == "unconstrained" and len(fields) == 2:
        if not allowed(fields[1]):
            unbound.append(fields[1])
    else:
        failures.append(f"unparsed line in {stage}_endpoints.txt: {line}")
if unbound:
    failures.append(f"{len(unbound)} unconstrained endpoints, first {unbound[0]}")
for warning in re.finditer(r"^Warning: There (?:is|are) (\d+) (unclocked registers?[^.]*)\.\n((?:  .*\n)*)", setup_check, re.M):
    failures.append(f"{warning.group(1)} {warning.group(2)}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"placed checks passed" if placed else f"routed checks passed in {', '.join(modes)}")
