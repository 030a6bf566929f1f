read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

# Clock wires only, over the macros; the distribution above the taps is
# highlighted.
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Net -name core_clock_trunk_* -highlight 0
select -type Net -name core_clock_hub -highlight 0
select -type Net -name core_clock_node_* -highlight 0
select -type Net -name u_clock_reset.u_scan_mux.* -highlight 0
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 800 $::env(PICTURE)
exit
