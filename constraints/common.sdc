# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# RESET PINS
# The resets are asynchronous at the pins. Each reaches only its own
# synchronizers, the divider and the clock mux enables, and in test the
# registers through the bypass, so the bound keeps that fan-out short.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_smp_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_fab_n}]
