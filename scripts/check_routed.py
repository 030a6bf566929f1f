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
checks = {}
for line in (flow / "final_checks.txt").read_text().splitlines():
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
# the flow judge what is left unconstrained. Inputs that nothing reads, which
# the sign-off configuration allows, are no endpoint of any path.
unread = []
for table in config_tables(config):
    for entry in table.get("allow", []):
        if entry["what"] == "unread_input":
            unread += entry["names"]
setup_check = (flow / "final_check_setup.rpt").read_text()
for warning in re.finditer(r"^Warning: There (?:is|are) (\d+) (unconstrained endpoints?|unclocked register[^.]*)\.\n((?:  .*\n)*)",
                           setup_check, re.M):
    pins = [pin.strip() for pin in warning.group(3).splitlines()]
    left = [pin for pin in pins if re.sub(r"\[\d+\]$", "", pin) not in unread and pin not in unread]
    if left:
        failures.append(f"{len(left)} {warning.group(2)}, first {left[0]}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"routed checks passed in {', '.join(modes)}")
