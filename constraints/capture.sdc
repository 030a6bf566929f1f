# SCAN CLOCK
create_clock -name scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks scan]
set_clock_uncertainty -hold 0.05 [get_clocks scan]

# TEST CONTROLS
# Capture: all three trees run on clk_scan through the test muxes, as in
# shift, and scan_en is left free so that its fall before the capture edge
# and its rise after it are timed at every scan flop and clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports clk_core]
set_case_analysis 0 [get_pins u_clock_reset.u_divider_buffer.u_cell/X]
set_case_analysis 0 [get_pins {u_clock_reset.u_scan_mux.enable_a$*/Q}]
set_case_analysis 1 [get_pins {u_clock_reset.u_scan_mux.enable_b$*/Q}]

# RESET PINS
# The tester holds the three resets high through shift and capture, so the
# patterns neither assert nor release them.
set_case_analysis 1 [get_ports {rst_core_n rst_smp_n rst_fab_n}]

source constraints/common.sdc

source constraints/scan_ports.sdc

# FUNCTIONAL INPUTS
# The tester applies them in the window of scan_in, so in capture every
# path from them to a register in any tree is timed against clk_scan.
set functional_inputs [get_ports {smp_data[*] smp_epoch ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                                  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$scan_arrival -min 5.0 $functional_inputs
set_input_delay {*}$scan_arrival -max 12.0 $functional_inputs

# FUNCTIONAL OUTPUTS
# The tester strobes them with scan_out.
set_output_delay {*}$scan_arrival -min 5.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$scan_arrival -max 10.0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
