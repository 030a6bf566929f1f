# SCAN PORTS
# The tester times these pins against the rising edge of clk_scan at the pin,
# so the delays take no reference pin: inputs change 8 to 12 ns after it, and
# outputs are strobed at 34 ns with 1 ns of setup and hold.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -clock scan -min 8.0 $scan_inputs
set_input_delay -clock scan -max 12.0 $scan_inputs
set_output_delay -clock scan -min 5.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan -max 7.0 [get_ports {scan_out[*]}]
