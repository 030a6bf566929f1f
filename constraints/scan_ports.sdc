# SCAN PORTS
# The tester times these pins against the rising edge of clk_scan at the pin:
# inputs change 8 to 12 ns after it, and outputs are strobed at 34 ns with
# 1 ns of setup and hold. The delays count from the mean arrival at the
# registers, which lies 0 to 3.0 ns after the pin's edge, so each window is
# widened by that spread: 5.0 to 12.0 ns in, 5.0 and 10.0 ns out.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_arrival -min 5.0 $scan_inputs
set_input_delay {*}$scan_arrival -max 12.0 $scan_inputs
set_output_delay {*}$scan_arrival -min 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_arrival -max 10.0 [get_ports {scan_out[*]}]
