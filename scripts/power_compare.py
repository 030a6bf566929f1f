#!/usr/bin/env python3
import json
import sys

FIGURES = [
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
]


def fail(message):
    print(f"FAIL power_compare: {message}")
    sys.exit(1)


# A report counts only with a passed power check in the mode of its label
# that carries every figure.
def read_power(label, path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        fail(f"{path} has no power check")
    if check.get("status") != "pass":
        fail(f"{path}: the power check ended as {check.get('status')}")
    figures = check.get("figures", {})
    values = {}
    for _, key in FIGURES + [("workload", "workload_ns")]:
        value = (figures.get(key) or {}).get("value")
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {key}")
        values[key] = float(value)
    run = [item["text"] for item in check.get("items", []) if item.get("name") == "total"]
    if not run:
        fail(f"{path} does not name the power run")
    if f"mode {label}," not in run[0]:
        fail(f"{path} is not a power run in mode {label}: {run[0]}")
    return values, run[0]


def main():
    if len(sys.argv) < 3 or any("=" not in argument for argument in sys.argv[1:]):
        fail("usage: power_compare.py MODE=REPORT MODE=REPORT ...")
    labels = []
    columns = []
    for argument in sys.argv[1:]:
        label, path = argument.split("=", 1)
        values, run = read_power(label, path)
        labels.append(label)
        columns.append(values)
        print(f"{label}: {run}")
    print()

    header = f"{'mW':<14}" + "".join(f"{label:>12}" for label in labels) + f"{'ratio':>10}"
    print(header)
    for name, key in FIGURES:
        row = f"{name:<14}" + "".join(f"{values[key]:>12.3f}" for values in columns)
        first = columns[0][key]
        row += f"{columns[-1][key] / first:>10.3f}" if first else f"{'':>10}"
        print(row)
    print(f"{'workload us':<14}" + "".join(f"{values['workload_ns'] / 1000:>12.1f}" for values in columns))
    print(f"\nratio: {labels[-1]} over {labels[0]}")


if __name__ == "__main__":
    main()
