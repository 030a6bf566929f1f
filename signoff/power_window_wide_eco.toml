# Sign-off's power check in W over the workload's run state alone: the W
# workload (case=workload, seed=1) enters the run state at 27354.0 ns and
# leaves it at 222530.5 ns (make core-clock-count). Run only with --only power.
include = "signoff/dunajec_bf_eco.toml"
name = "dunajec_bf_eco-window_wide"

[power]
from_ns = 27354.0
to_ns = 222530.5
