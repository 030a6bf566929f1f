# CORE CLOCKS
create_clock -name core_w -period 6.109 [get_ports clk_core]
set_clock_uncertainty -setup 0.1832 [get_clocks core_w]
set_clock_uncertainty -hold 0.05 [get_clocks core_w]

# W/2 from the divider, defined on the buffer behind its register
create_generated_clock -name core_n -source [get_ports clk_core] -divide_by 2 [get_pins u_clock_reset.u_divider_buffer.u_cell/X]
set_clock_uncertainty -setup 0.3665 [get_clocks core_n]
set_clock_uncertainty -hold 0.05 [get_clocks core_n]
set core_clock {core_w core_n}

# The rate mux passes one of the two at a time, so paths between them exist
# only in its own synchronizers, which the sign-off modes time.
set_clock_groups -logically_exclusive -group core_w -group core_n

# SAMPLE CLOCK
# the shorter W period
create_clock -name sample -period 24.437 [get_ports clk_smp]
set_clock_uncertainty -setup 0.7331 [get_clocks sample]
set_clock_uncertainty -hold 0.05 [get_clocks sample]

# FABRIC CLOCK
create_clock -name fabric -period 10.0 [get_ports clk_fab]
set_clock_uncertainty -setup 0.3 [get_clocks fabric]
set_clock_uncertainty -hold 0.05 [get_clocks fabric]

# SCAN CLOCK
create_clock -name scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks scan]
set_clock_uncertainty -hold 0.05 [get_clocks scan]

# In test the scan clock replaces every functional clock behind the test
# muxes. scan_en stays free here, so that shift and capture paths get hold
# repair, the paths between trees included: the crossing exceptions in
# functional.sdc name the functional clocks alone.
set_clock_groups -logically_exclusive -group scan -group {core_w core_n sample fabric}

# scan_mode is static for a whole test and only selects clocks and resets.
set_false_path -from [get_ports scan_mode]

source constraints/common.sdc

# SAMPLE INTERFACE
# The front end changes the data 2 to 11 ns after the forwarded edge at the
# pin (W), so the budget counts from the pin and not from the registers.
set_input_delay -clock sample -max 11.0 [get_ports {smp_data[*] smp_epoch}]
set_input_delay -clock sample -min 2.0 [get_ports {smp_data[*] smp_epoch}]

source constraints/functional.sdc

source constraints/scan_ports.sdc
