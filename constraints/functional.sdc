# Needs core_clock, the clock of the core tree in this mode.

# AHB-LITE AND INTERRUPT
source /opt/signoff/sdc.tcl
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                           ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp irq}]
set fabric_arrival [at_mean_arrival fabric]
set_input_delay {*}$fabric_arrival -max 4.5 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 4.0 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0.0 $ahb_outputs

# CLOCK DOMAIN CROSSINGS
# Sample to core carries the FIFO's Gray pointers and the words behind them,
# core to fabric and back the register handshakes and the status flags.
# Each path passes a synchronizer or is held by one, so it is bounded
# rather than timed against the other clock, and hold is not checked.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks sample] -to [get_clocks $core_clock]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks sample]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks fabric] -to [get_clocks $core_clock]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks fabric]
set_false_path -hold -from [get_clocks sample] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks sample]
set_false_path -hold -from [get_clocks fabric] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks fabric]

# RATE MUX ENABLES
# The rate select and each side's enable reach the other side's first
# synchronizer stage at any phase, as the host switches at any time.
set rate_mux_inputs [get_pins u_clock_reset.u_rate_mux.enable_*_meta*/D]
set_max_delay 6.0 -ignore_clock_latency -to $rate_mux_inputs
set_false_path -hold -to $rate_mux_inputs

# SRAM READS
# The core-clocked macros read in two cycles: the wrappers raise A_MEN and
# A_REN for the first cycle only and load rdata_q exactly two cycles after
# the read, which an assertion in each wrapper checks in every bench run.
# The macro's outputs reach only rdata_q. A capture pulse after a shift
# follows no such sequence, so the exceptions are bound to the core clocks
# and the scan clock times these reads in one cycle.
foreach ram {u_map_unit.u_dump_ram_0 u_map_unit.u_dump_ram_1 u_map_unit.u_dump_ram_2 u_map_unit.u_dump_ram_3
             u_map_unit.u_acc_ram_0 u_map_unit.u_acc_ram_1 u_map_unit.u_acc_ram_2 u_map_unit.u_acc_ram_3
             u_weight_gen.u_model_ram} {
  # two-cycle read from the macro to its capture register
  set_multicycle_path 2 -setup -from [get_pins $ram.u_macro/A_CLK] -to [get_clocks $core_clock]
  set_multicycle_path 1 -hold -from [get_pins $ram.u_macro/A_CLK] -to [get_clocks $core_clock]
}
