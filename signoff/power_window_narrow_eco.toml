# Sign-off's power check in N from the switch to N onward: the N
# case (case=narrow, seed=2, with -D power_mode=narrow and -D power_workload)
# switches to N at 26810.3 ns and ends at 304921.8 ns (make core-clock-count).
# Run only with --only power.
include = "signoff/dunajec_bf_eco.toml"
name = "dunajec_bf_eco-window_narrow"

[power]
from_ns = 26810.3
to_ns = 304921.8
