# Further synthesis constraints of trial 9a (run record route_9), kept for the
# clock tree's robustness builds: capture's port windows, added against the
# scan clock to what the flow's constraints set. Synthesis reads this file
# after constraints/flow.sdc, and only in a build that names it
# (SYNTH_SDC_EXTRA); the layout flow never reads it.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan]
set functional_inputs [get_ports {smp_data[*] smp_epoch ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                                  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$scan_arrival -min 5.0 -add_delay $functional_inputs
set_input_delay {*}$scan_arrival -max 12.0 -add_delay $functional_inputs
set_output_delay {*}$scan_arrival -min 5.0 -add_delay [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set_output_delay {*}$scan_arrival -max 10.0 -add_delay [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
