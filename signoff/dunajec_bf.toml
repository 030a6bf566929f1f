include = ["signoff/dunajec_bf.limits.toml", "signoff/dunajec_bf.common.toml"]
design = "build/bench/design.json"

[vars]
flow = "build/flow"
power_mode = "wide"
power_workload = "case=workload,seed=1"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# HAND-OFF VIEWS
# The committed abstract and pin order must be the ones that make views
# writes from the final database.
[[rebuilt]]
committed = "views/dunajec_bf.lef"
built = "build/views/dunajec_bf.lef"

[[rebuilt]]
committed = "views/pin_order.csv"
built = "build/views/pin_order.csv"
