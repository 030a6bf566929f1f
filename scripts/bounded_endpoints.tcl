source flow/load.tcl
# the constraints of the stage that wrote the database: the built clock trees
# from the clock tree stage on, ideal clocks before it
if {$::env(BUILT)} {
  read_built_constraints
} else {
  read_sdc constraints/flow.sdc
}
estimate_parasitics -placement

# ENDPOINTS THAT CHECK_SETUP LISTS
# check_setup lists an endpoint whose paths all start at an input with no
# input delay, such as a reset pin into a synchronizer, even where a
# max_delay bounds them. Each listed endpoint is timed again: one with a
# path of finite slack is bounded, any other is unconstrained.
set listing $::env(REPORT).check_setup
check_setup -unconstrained_endpoints -verbose > $listing
set names {}
set in_list 0
set file [open $listing]
foreach line [split [read $file] "\n"] {
  if {[regexp {unconstrained endpoints?\.} $line]} {
    set in_list 1
  } elseif {$in_list && [regexp {^  (\S+)$} $line -> name]} {
    lappend names $name
  } else {
    set in_list 0
  }
}
close $file

set report [open $::env(REPORT) w]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set paths [find_timing_paths -to $pin -path_delay max]
  set slack INF
  if {[llength $paths]} {
    set slack [get_property [lindex $paths 0] slack]
  }
  if {[string is double -strict $slack] && abs($slack) < 1e9} {
    puts $report [format "bounded %s %.3f" $name $slack]
  } else {
    puts $report "unconstrained $name"
  }
}
close $report
puts "[llength $names] endpoints listed by check_setup, judged in $::env(REPORT)"
