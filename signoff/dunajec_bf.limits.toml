# Dunajec-BF beamformer and correlator, one flat level on IHP SG13G2.
# Figures are the specification's; periods and budgets are bound to their modes.

kind = "block"
kit = "ihp-sg13g2"

# planned size about 110,000 cells; this is a ceiling at twice that
cells = 220000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and asynchronous inputs: at most one W-rate core period
max_delay_ns = 6.0

# CORE CLOCK
# core_w is the 163.68 MHz pad clock; core_n is core_w divided by two
[[timing.clock]]
name = "core_w"
modes = ["wide", "narrow"]
period_ns = 6.109
uncertainty_ns = [0.05, 0.1832]

[[timing.clock]]
name = "core_n"
modes = ["narrow"]
period_ns = 12.218
uncertainty_ns = [0.05, 0.3665]

# SAMPLE CLOCK
# forwarded by the front end: 40.92 MHz in W, 20.46 MHz in N
[[timing.clock]]
name = "sample"
modes = ["wide"]
period_ns = 24.437
uncertainty_ns = [0.05, 0.7331]

[[timing.clock]]
name = "sample"
modes = ["narrow"]
period_ns = 48.875
uncertainty_ns = [0.05, 1.4662]

# FABRIC CLOCK
[[timing.clock]]
name = "fabric"
modes = ["wide", "narrow"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# SCAN CLOCK
# shift and the capture cycle between shifts
[[timing.clock]]
name = "scan"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# SAMPLE INTERFACE
# data changes 2 to 11 ns (W) or 2 to 22 ns (N) after the forwarded edge at the pin
[[timing.port]]
name = "smp_*"
modes = ["wide"]
input_ns = [2.0, 11.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["narrow"]
input_ns = [2.0, 22.0]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-LITE AND INTERRUPT
[[timing.port]]
name = "ahb_*"
modes = ["wide", "narrow"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["wide", "narrow"]
output_ns = [0.0, 4.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10

# EVERY PORT
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
# the workload prints FIGURE cycles_per_word and FIGURE lag_updates_per_word
[[goal]]
figure = "bench_cycles_per_word"
max = 4.0

[[goal]]
figure = "bench_lag_updates_per_word"
min = 256

# OUTLINE
# set at RTL freeze: the 2600.64 x 2177.28 um die that 62% starting
# utilization gives at 1.2:1 (core 2540.16 x 2116.80 um plus the ring margin)
[[goal]]
figure = "die_area_um2"
max = 5663000
