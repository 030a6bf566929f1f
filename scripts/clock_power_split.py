#!/usr/bin/env python3
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_picture import read_def, read_lef  # noqa: E402

# CLOCK TREES
# Each tree is traced from its start net through every cell that is not a
# register or a macro. The core tree starts below the core test mux, which
# follows the rate mux, and is traced first, so the trace from clk_core keeps
# only the divider, the rate and test muxes and their buffers.
TREES = [
    ("core tree below the rate mux", "core"),
    ("clk_core to the rate mux, divider", "clk_core"),
    ("sample tree", "clk_smp"),
    ("fabric tree", "clk_fab"),
    ("scan tree", "clk_scan"),
]
CORE_ROOT = "u_clock_reset.u_scan_mux.u_gate_out"
DIVIDER = re.compile(r"u_clock_reset\.divider_q")
REGISTER = re.compile(r"sg13g2_(s?df|dl|sighold)")

# MACRO GROUPS
MACROS = [
    ("dump store macros", r"u_map_unit\.u_dump_ram"),
    ("map accumulation macros", r"u_map_unit\.u_acc_ram"),
    ("readout macros", r"u_map_unit\.u_readout_ram"),
    ("beam model macro", r"u_weight_gen\.u_model_ram"),
]


def fail(message):
    print(f"FAIL clock_power_split: {message}")
    sys.exit(1)


def trace_trees(instances, nets, outputs):
    loads = defaultdict(list)
    driven = defaultdict(list)
    for index, pins in enumerate(nets):
        for instance, pin in pins:
            if instance not in instances:
                continue
            if pin in outputs[instances[instance][0]]:
                driven[instance].append(index)
            else:
                loads[index].append(instance)
    port_nets = {}
    for index, pins in enumerate(nets):
        for instance, pin in pins:
            if instance == "PORT":
                port_nets[pin] = index

    if CORE_ROOT not in driven:
        fail(f"no {CORE_ROOT} in the DEF")
    starts = {"core": driven[CORE_ROOT]}
    for _, start in TREES[1:]:
        if start not in port_nets:
            fail(f"no port {start} in the DEF")
        starts[start] = [port_nets[start]]

    tree_of = {}
    for tree, (_, start) in enumerate(TREES):
        queue = list(starts[start])
        seen = set(queue)
        while queue:
            net = queue.pop()
            for instance in loads[net]:
                cell = instances[instance][0]
                if instance in tree_of or cell.startswith("RM_"):
                    continue
                if REGISTER.match(cell) and not DIVIDER.match(instance):
                    continue
                tree_of[instance] = tree
                for following in driven[instance]:
                    if following not in seen:
                        seen.add(following)
                        queue.append(following)
    return tree_of


# POWER BY INSTANCE
def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    power = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                fail(f"{path}: unexpected header {header}")
            column = header.index("total_w")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                power[fields[0]] = float(fields[column])
    except OSError as error:
        fail(str(error))
    if not power:
        fail(f"{path} is empty")
    return power


def read_clock_figure(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            figure = json.load(handle)["checks"]["power"]["figures"]["clock_power_mw"]["value"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no clock power figure ({error})")
    return float(figure)


def main():
    if len(sys.argv) < 3 or any("=" not in argument for argument in sys.argv[2:]):
        fail("usage: clock_power_split.py ROUTED.def MODE=SIGNOFF_FOLDER ...")
    lefs = [os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    _, outputs = read_lef(lefs)
    _, instances, nets = read_def(sys.argv[1], ports=True)
    tree_of = trace_trees(instances, nets, outputs)

    labels = []
    columns = []
    for argument in sys.argv[2:]:
        label, folder = argument.split("=", 1)
        power = read_instances(folder)
        missing = [name for name in tree_of if name not in power]
        if missing:
            fail(f"{folder}: {len(missing)} clock cells have no power, {missing[0]} first")
        rows = [0.0] * (len(TREES) + len(MACROS))
        for name, tree in tree_of.items():
            rows[tree] += power[name] * 1000.0
        for index, (_, pattern) in enumerate(MACROS):
            matched = [value for name, value in power.items() if re.match(pattern, name)
                       and instances.get(name, ("",))[0].startswith("RM_")]
            if not matched:
                fail(f"{folder}: no macro matches {pattern}")
            rows[len(TREES) + index] = sum(matched) * 1000.0
        labels.append(label)
        columns.append(rows + [read_clock_figure(folder)])

    counts = [sum(1 for tree in tree_of.values() if tree == index) for index in range(len(TREES))]
    names = [f"{name} ({count} cells)" for (name, _), count in zip(TREES, counts)] + [name for name, _ in MACROS]
    width = max(len(name) for name in names) + 2
    print(f"{'mW':<{width}}" + "".join(f"{label:>10}" for label in labels))
    for index, name in enumerate(names):
        if index == len(TREES):
            print(f"{'clock trees':<{width}}" + "".join(f"{sum(rows[:len(TREES)]):>10.3f}" for rows in columns))
        print(f"{name:<{width}}" + "".join(f"{rows[index]:>10.3f}" for rows in columns))
    print(f"{'sign-off clock figure':<{width}}" + "".join(f"{rows[-1]:>10.3f}" for rows in columns))


if __name__ == "__main__":
    main()
