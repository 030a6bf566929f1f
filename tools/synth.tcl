set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their names and stay even where constant or equal from
# reset on, so that the RTL check pairs them and the scan swap finds them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SOURCES
set options {}
foreach define $::env(SYNTH_DEFINES) {
  lappend options -define $define
}
foreach parameter $::env(SYNTH_PARAMS) {
  lappend options -parameter $parameter
}
read_rtl -top $::env(SYNTH_TOP) {*}$options {*}$::env(SYNTH_FILES)

# A count by unit keeps the units' borders; the flow's netlist is flat.
set units [expr {[info exists ::env(SYNTH_UNITS)] ? $::env(SYNTH_UNITS) : ""}]
if {$units ne ""} {
  set_keep_hierarchy $units
}
link_design

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# a robustness build's further constraints for synthesis alone
if {[info exists ::env(SYNTH_SDC_EXTRA)] && $::env(SYNTH_SDC_EXTRA) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC_EXTRA)
}

synthesize -effort high -stages $out/synth_stages

if {$units ne ""} {
  report_cell_usage > $out/synth_units.txt
  report_results > $out/synth_units_results.txt
} else {
  write_netlist $out/synth.v
  report_results > $out/synth_results.txt
  report_cell_usage > $out/synth_cells.txt
  report_checks -path_count 20 -group_path_count 5 > $out/synth_paths.txt
  report_estimate -path_count 10 > $out/synth_estimate.txt
}
