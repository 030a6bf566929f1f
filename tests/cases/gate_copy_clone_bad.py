#!/usr/bin/env python3
"""Bad case for the merge of clock gate copies: the enable of the first gate
whose enable comes from a two-input AND or NOR is cloned as timing repair would
clone it, but as an OR (for an AND) or a NAND (for a NOR) of the same inputs,
and the gate's first copy takes its enable from that clone, so that the copy's
enable is another function.
usage: gate_copy_clone_bad.py NETLIST OUT [same]; with 'same' the clone keeps
the driver's cell, which the merge must accept."""
import re
import sys

source, target = sys.argv[1:3]
keep = sys.argv[3:] == ["same"]
text = open(source).read()
instance = re.compile(r"(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S)
pin = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^\s()]+)\s*\)")
# cell of the enable's driver, its output pin, and the cell of another function
OTHER = {"and2": ("X", "sg13g2_or2_2", "X"), "nor2": ("Y", "sg13g2_nand2_2", "Y")}
drivers = {}
for match in instance.finditer(text):
    pins = dict(pin.findall(match.group(3)))
    for output in ("X", "Y"):
        if output in pins:
            drivers[pins[output].strip()] = (match.group(1), pins)
for match in instance.finditer(text):
    if match.group(1) != "sg13g2_slgcp_1" or "_copy" in match.group(2):
        continue
    gate = match.group(2).strip()
    enable = dict(pin.findall(match.group(3)))["GATE"].strip()
    kind = re.match(r"sg13g2_(and2|nor2)_\d+$", drivers[enable][0]) if enable in drivers else None
    if kind:
        break
else:
    sys.exit("no clock gate whose enable is a two-input AND or NOR in " + source)
pins = drivers[enable][1]
copy = re.search(re.escape(gate) + r"_copy\d+ ?\s*\((.*?)\);", text, re.S)
if copy is None:
    sys.exit("no copy of " + gate)
copy_pins = dict(pin.findall(copy.group(1)))
body = copy.group(1).replace(f".GATE({copy_pins['GATE']})", ".GATE(clone_enable_bad)", 1)
output, other, other_output = OTHER[kind.group(1)]
cell, cell_output = (drivers[enable][0], output) if keep else (other, other_output)
clone = f" {cell} clone_bad (.A({pins['A']}),\n    .B({pins['B']}),\n    .{cell_output}(clone_enable_bad));\n"
text = text[:copy.start(1)] + body + text[copy.end(1):]
end = text.rindex("endmodule")
open(target, "w").write(text[:end] + " wire clone_enable_bad;\n" + clone + text[end:])
