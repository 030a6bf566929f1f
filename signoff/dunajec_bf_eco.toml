include = ["signoff/dunajec_bf.limits.toml", "signoff/dunajec_bf.common.toml"]
design = "build/eco/design.json"

[vars]
flow = "build/eco"
release = "build/flow"
power_mode = "wide"
power_workload = "case=workload,seed=1"

# The ECO's database, and the patched RTL synthesized as the release's
[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# FROZEN LAYOUT
# Release 1.4's routed database as make builds it. The FAULT_IRQ_EN flop
# is the one new sink of the core clock tree: it joins the leaf of IRQ_EN,
# whose enable it shares. The patch removes no cell that this check counts,
# since the fillers under the new cells are left out of the netlist.
[frozen]
start = "$release/final.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_reg_bank.fault_irq_en$_DFFE_PN0P_"]
reason = "u_reg_bank.fault_irq_en$_DFFE_PN0P_ is the register that revision 0x02 adds (CTRL.FAULT_IRQ_EN), placed in free sites beside IRQ_EN and clocked from IRQ_EN's leaf"

# ECO TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

# 1% of release 1.4's 123,216 nets
[[goal]]
figure = "nets_rerouted"
max = 1232

# W workload over the whole run
[[goal]]
figure = "power_mw"
max = 240.0

[[goal]]
figure = "clock_power_mw"
max = 66.0

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/dunajec_bf.lef"
built = "build/views/dunajec_bf.lef"

[[rebuilt]]
committed = "views/pin_order.csv"
built = "build/views/pin_order.csv"
