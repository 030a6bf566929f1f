# CORNER
# The Liberty list arrives for the slow corner. Another corner takes the same
# cells and macros from its own files, which lie beside the slow ones.
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "slow"}]
set corner_files {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
  puts "FAIL corner $corner: not one of [dict keys $corner_files]"
  exit 1
}
lassign [dict get $corner_files $corner] cell_suffix macro_suffix
set corner_libs {}
foreach lib $::env(LIBS) {
  set suffix [expr {[string match */sg13g2_sram/* $lib] ? $macro_suffix : $cell_suffix}]
  if {![regsub {slow_1p08V_125C\.lib$} $lib $suffix.lib lib] || ![file readable $lib]} {
    puts "FAIL corner $corner: no Liberty file $lib"
    exit 1
  }
  lappend corner_libs $lib
}
set ::env(LIBS) $corner_libs

source flow/load.tcl
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A SPEF named in the environment is read as it is, whatever the corner. It
# must annotate every driver that has a load, since a net that it lacks
# would be timed with no wire at all. The readout macros' port A outputs
# drive nothing.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    puts "FAIL parasitics: no file $::env(SPEF)"
    exit 1
  }
  read_spef $::env(SPEF)
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set headings 0
  set bare {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line]} {
      incr headings
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      puts "FAIL parasitics: unannotated driver $name is no pin or port"
      exit 1
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net ne "" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                       [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
      lappend bare $name
    }
  }
  if {$headings != 2} {
    puts "FAIL parasitics: the annotation report could not be read"
    exit 1
  }
  if {[llength $bare]} {
    puts "FAIL parasitics: $::env(SPEF) leaves [llength $bare] loaded drivers without parasitics, [lindex $bare 0] first"
    exit 1
  }
  puts "parasitics: every loaded driver annotated from $::env(SPEF)"
} elseif {[string match *route* $::env(INPUT)] || [string match *final* $::env(INPUT)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $flow_dir/$mode.spef
  read_spef $flow_dir/$mode.spef
} else {
  estimate_parasitics -placement
}

# LIMITS
# Insertion from the clock pin at the slow corner, and the spread of the
# latest arrivals over the tree's sinks, in ns. The scan clock has none, and
# the other corners are for information.
set limits {
  wide   {core_w {3.0 0.6} sample {2.7 0.5} fabric {2.7 0.5}}
  narrow {core_n {3.0 0.6} sample {2.7 0.5} fabric {2.7 0.5}}
  shift  {scan {}}
  capture {scan {}}
}
if {[info exists ::env(LIMITS)]} {
  set limits $::env(LIMITS)
}

# The divider and the clock mux enables sit ahead of the trees.
proc ahead_of_tree {name} {
  expr {[string match u_clock_reset.u_rate_mux.* $name] || [string match u_clock_reset.u_scan_mux.* $name]
        || [string match u_clock_reset.divider* $name]}
}

set macro_pins [get_pins {*.u_macro/A_CLK *.u_macro/B_CLK}]
set failed 0
set report [open $flow_dir/clock_insertion_$mode.txt w]
puts $report [format "%-8s %-6s %-8s %7s %9s %9s %9s %7s %7s  %s" \
  mode corner clock sinks earliest mean insertion skew limit result]
dict for {clock limit} [dict get $limits $mode] {
  set arrivals {}
  set latest_pin ""
  foreach pin [concat [all_registers -clock $clock -clock_pins] $macro_pins] {
    set name [get_full_name $pin]
    if {[ahead_of_tree $name] || [dict exists $arrivals $name]} {
      continue
    }
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clock ni $clocks} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} {
      continue
    }
    dict set arrivals $name $arrival
  }
  if {![dict size $arrivals]} {
    puts $report "$mode $corner $clock: no sink found"
    set failed 1
    continue
  }
  set values [dict values $arrivals]
  set latest [tcl::mathfunc::max {*}$values]
  set earliest [tcl::mathfunc::min {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {$latest - $earliest}]
  if {$corner ne "slow" || ![llength $limit]} {
    set shown_limit "-"
    set result info
  } else {
    lassign $limit most_insertion most_skew
    set shown_limit "$most_insertion/$most_skew"
    set result [expr {$latest <= $most_insertion && $skew <= $most_skew ? "pass" : "FAIL"}]
  }
  if {$result eq "FAIL"} {
    set failed 1
  }
  foreach {name value} $arrivals {
    if {$value == $latest} {
      set latest_pin $name
    }
    if {$value == $earliest} {
      set earliest_pin $name
    }
  }
  puts $report [format "%-8s %-6s %-8s %7d %9.3f %9.3f %9.3f %7.3f %7s  %s" $mode $corner $clock [dict size $arrivals] \
    $earliest $mean $latest $skew $shown_limit $result]
  puts $report "         latest $latest_pin, earliest $earliest_pin"
}
close $report
puts [exec cat $flow_dir/clock_insertion_$mode.txt]
if {$failed} {
  puts "clock insertion: a limit is missed in $mode"
  exit 1
}
