# Core clock tree by level, in a database timed in the mode named by MODE
# with the SPEF named by SPEF (late, at the corner of the Liberty files
# loaded). Writes $FLOW_DIR/clock_levels.txt:
# - the clock path to the latest register or macro clock pin of the core
#   tree, stage by stage, with each net's routed length and fanout;
# - the tree builder's part, from the tap nets (core_clock_tap*) down: for
#   each sink the number of cells between its tap net and the sink (buffers,
#   and the clock gate or its copy for a gated register), by tap and by kind
#   of sink (register behind a clock gate, register on the ungated tree,
#   macro clock pin), with the latest arrival of each, so that the kind and
#   the depth that set the tree's balance can be read off.
# Fails on a missing SPEF, a database without a tap net, a sink without an
# arrival or a path that cannot be traced.
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
if {![file readable $::env(SPEF)]} {
  puts "FAIL clock_levels: no SPEF $::env(SPEF)"
  exit 1
}
read_spef $::env(SPEF)

proc escaped {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return 0.0
  }
  expr {[$wire getLength] / double($::dbu)}
}

proc arrival {name} {
  set value [get_property [get_pins [escaped $name]] arrival_max_rise]
  if {$value eq "" || $value > 1e10} {
    puts "FAIL clock_levels: no arrival at $name"
    exit 1
  }
  return $value
}

# sinks below a net: {pin cells gated} with the cells counted from the net
proc sinks_below {net cells gated} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend found {*}[sinks_below [output_net $inst] [expr {$cells + 1}] $gated]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found {*}[sinks_below [output_net $inst] [expr {$cells + 1}] 1]
      }
    } else {
      lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $cells \
        [expr {[$inst isBlock] ? "macro" : ($gated ? "gated" : "ungated")}]]
    }
  }
  return $found
}

set taps {}
foreach net [$block getNets] {
  if {[string match core_clock_tap* [$net getName]]} {
    lappend taps $net
  }
}
if {![llength $taps]} {
  puts "FAIL clock_levels: no tap net core_clock_tap*"
  exit 1
}
set report [open $::env(FLOW_DIR)/clock_levels.txt w]

# BY TAP AND KIND
set by_kind [dict create]
set latest 0.0
set latest_pin ""
puts $report [format "%-24s %7s %6s %9s %9s %9s %9s" tap sinks cells latest gated ungated macro]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps] {
  set sinks [sinks_below $net 0 0]
  if {![llength $sinks]} {
    puts "FAIL clock_levels: tap net [$net getName] reaches no sink"
    exit 1
  }
  set kind_latest [dict create gated 0.0 ungated 0.0 macro 0.0]
  set depths {}
  set tap_latest 0.0
  foreach sink $sinks {
    lassign $sink pin cells kind
    set value [arrival $pin]
    lappend depths $cells
    dict set kind_latest $kind [expr {max([dict get $kind_latest $kind], $value)}]
    set tap_latest [expr {max($tap_latest, $value)}]
    set key "$kind $cells"
    if {![dict exists $by_kind $key]} {
      dict set by_kind $key [list 0 0.0]
    }
    lassign [dict get $by_kind $key] count worst
    dict set by_kind $key [list [expr {$count + 1}] [expr {max($worst, $value)}]]
    if {$value > $latest} {
      set latest $value
      set latest_pin $pin
    }
  }
  puts $report [format "%-24s %7d %6s %9.3f %9.3f %9.3f %9.3f" [$net getName] [llength $sinks] \
    "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]" $tap_latest \
    [dict get $kind_latest gated] [dict get $kind_latest ungated] [dict get $kind_latest macro]]
}
puts $report ""
puts $report [format "%-8s %6s %7s %9s" kind cells sinks latest]
foreach key [lsort -dictionary [dict keys $by_kind]] {
  lassign [dict get $by_kind $key] count worst
  puts $report [format "%-8s %6d %7d %9.3f" {*}$key $count $worst]
}

# LATEST SINK'S PATH
# Back from the latest sink to the clock port, through each cell's input
# that carries a clock; the mux gates' NAND2 cells invert the edge.
set stages {}
set pin [get_pins [escaped $latest_pin]]
set edge rise
while {1} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    break
  }
  set db_net [$block findNet [get_full_name $net]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set port [get_ports -quiet -of_objects $net]
    lappend stages [list [get_full_name $port] port [get_property $port arrival_max_$edge] \
      [get_property $pin arrival_max_$edge] [get_property $pin arrival_max_$edge] 0 [wire_um $db_net]]
    break
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set input ""
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $candidate clocks]] && [get_property $candidate arrival_max_rise] ne ""} {
      set input $candidate
    }
  }
  if {$input eq ""} {
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $candidate lib_pin_name] in {A CLK} && [get_property $candidate arrival_max_rise] ne ""} {
        set input $candidate
      }
    }
  }
  if {$input eq ""} {
    puts "FAIL clock_levels: [get_full_name $cell] has no clocked input"
    exit 1
  }
  if {[string match *df* $master]} {
    set input_edge rise
  } elseif {[regexp {_(nand|nor|inv)} $master]} {
    set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  } elseif {[regexp {_(buf|slgcp|lgcp)} $master]} {
    set input_edge $edge
  } else {
    puts "FAIL clock_levels: no sense known for $master"
    exit 1
  }
  lappend stages [list [get_full_name $cell] $master [get_property $input arrival_max_$input_edge] \
    [get_property $driver arrival_max_$edge] [get_property $pin arrival_max_$edge] \
    [llength [get_pins -of_objects $net -filter "direction == input"]] [wire_um $db_net]]
  set pin $input
  set edge $input_edge
}
puts $report ""
puts $report "clock path to [get_full_name [get_pins [escaped $latest_pin]]], [format %.3f $latest] ns"
puts $report [format "  %-16s %7s %7s %7s %7s %6s %8s  %s" cell "in ns" "out ns" "cell" wire fanout "wire um" stage]
foreach stage $stages {
  lassign $stage name master input output next fanout length
  puts $report [format "  %-16s %7.3f %7.3f %7.3f %7.3f %6d %8.0f  %s" $master $input $output \
    [expr {$output - $input}] [expr {$next - $output}] $fanout $length $name]
}
close $report
puts [exec cat $::env(FLOW_DIR)/clock_levels.txt]
