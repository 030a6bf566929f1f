#!/usr/bin/env python3
"""Bad case for the merge of clock gate copies: the first copy in a routed
netlist gets its test enable on its enable pin, so that its inputs are no
longer the gate's. usage: gate_copy_bad.py NETLIST OUT"""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
copy = re.search(r"sg13g2_slgcp_1\s+\S+_copy\d+ ?\s*\((.*?)\);", text, re.S)
if copy is None:
    sys.exit("no clock gate copy in " + source)
pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^\s()]+)\s*\)", copy.group(1)))
body = copy.group(1).replace(f".GATE({pins['GATE']})", f".GATE({pins['SCE']})", 1)
open(target, "w").write(text[:copy.start(1)] + body + text[copy.end(1):])
