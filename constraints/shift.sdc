# SCAN CLOCK
create_clock -name scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks scan]
set_clock_uncertainty -hold 0.05 [get_clocks scan]

# TEST CONTROLS
# Shift: all three trees run on clk_scan through the test muxes, and the
# functional side of the core mux is held off with clk_core stopped.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_core]
set_case_analysis 0 [get_pins u_clock_reset.u_divider_buffer.u_cell/X]
set_case_analysis 0 [get_pins {u_clock_reset.u_scan_mux.enable_a$*/Q}]
set_case_analysis 1 [get_pins {u_clock_reset.u_scan_mux.enable_b$*/Q}]

# The tester holds the functional inputs while it shifts.
set_case_analysis 0 [get_ports {smp_data[*] smp_epoch}]
set_case_analysis 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]}]
set_case_analysis 0 [get_ports {ahb_hprot[*] ahb_hwdata[*] ahb_hready}]

source constraints/common.sdc

source constraints/scan_ports.sdc

# FUNCTIONAL OUTPUTS
# The tester strobes them with scan_out.
set_output_delay {*}$scan_arrival -min 5.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$scan_arrival -max 10.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
