# Clock gates in a routed database: for each gate of the RTL with its
# copies, the registers below it, their span, the latest and mean arrival of
# the clock at them and at the gates' clock pins, in the mode named by MODE
# with the SPEF named by SPEF, late, at the corner of the Liberty files
# loaded. Writes $FLOW_DIR/gate_table.tsv, and $FLOW_DIR/latest_path.tsv:
# the clock path to the latest register of the core tree, stage by stage.
source flow/load.tcl
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
if {![file readable $::env(SPEF)]} {
  puts "FAIL gate_table: no SPEF $::env(SPEF)"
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

# the register and macro clock pins at or below a gate's output, through buffers
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found {*}[sinks_below [output_net $inst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc arrival {name} {
  set value [get_property [get_pins [escaped $name]] arrival_max_rise]
  if {$value eq "" || $value > 1e10} {
    puts "FAIL gate_table: no arrival at $name"
    exit 1
  }
  return $value
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  regsub {_copy[0-9]+$} [$inst getName] {} base
  dict lappend groups $base $inst
}
if {![dict size $groups]} {
  puts "FAIL gate_table: no clock gate"
  exit 1
}
set table [open $::env(FLOW_DIR)/gate_table.tsv w]
puts $table "gate\tcopies\tregisters\tspan_x_um\tspan_y_um\tgate_clk_latest_ns\tmean_ns\tlatest_ns\tlatest_register"
set rows 0
dict for {base gates} $groups {
  set xs {}
  set ys {}
  set arrivals {}
  set latest 0.0
  set latest_name ""
  set gate_latest 0.0
  foreach gate $gates {
    set gate_latest [expr {max($gate_latest, [arrival "[$gate getName]/CLK"])}]
    foreach iterm [sinks_below [output_net $gate]] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set value [arrival $name]
      lappend arrivals $value
      if {$value > $latest} {
        set latest $value
        set latest_name $name
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  if {![llength $arrivals]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $table [format "%s\t%d\t%d\t%.1f\t%.1f\t%.4f\t%.4f\t%.4f\t%s" $base [expr {[llength $gates] - 1}] [llength $arrivals] \
    [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}] $gate_latest $mean $latest $latest_name]
  incr rows
}
close $table
puts "gate_table: $rows gates written"

# LATEST REGISTER'S CLOCK PATH
# From the latest clock pin of a register or macro behind the core tree's
# tap back to the clock port, through each cell's input that carries a clock.
set latest 0.0
set latest_pin ""
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_clock_reset.* $name]} {
    continue
  }
  set value [get_property $pin arrival_max_rise]
  if {$value ne "" && $value < 1e10 && $value > $latest} {
    set latest $value
    set latest_pin $pin
  }
}
if {$latest_pin eq ""} {
  puts "FAIL gate_table: no register clock pin with an arrival"
  exit 1
}
set stages {}
set pin $latest_pin
# the edge at the pin: the path passes the mux gates' NAND2 cells inverted
set edge rise
while {1} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    break
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set port [get_ports -quiet -of_objects $net]
    lappend stages [list [get_full_name $port] port [get_property $port arrival_max_$edge] [get_property $pin arrival_max_$edge]]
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
  # a generated clock's source path: the divider's output and its buffer
  if {$input eq ""} {
    foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $candidate lib_pin_name] in {A CLK} && [get_property $candidate arrival_max_rise] ne ""} {
        set input $candidate
      }
    }
  }
  if {$input eq ""} {
    puts "FAIL gate_table: [get_full_name $cell] has no clocked input"
    exit 1
  }
  if {[string match *df* $master]} {
    set input_edge rise
  } elseif {[regexp {_(nand|nor|inv)} $master]} {
    set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  } elseif {[regexp {_(buf|slgcp|lgcp)} $master]} {
    set input_edge $edge
  } else {
    puts "FAIL gate_table: no sense known for $master"
    exit 1
  }
  lappend stages [list [get_full_name $cell] $master [get_property $input arrival_max_$input_edge] \
    [get_property $driver arrival_max_$edge] [get_property $pin arrival_max_$edge] [llength [get_pins -of_objects $net -filter "direction == input"]]]
  set pin $input
  set edge $input_edge
}
set path [open $::env(FLOW_DIR)/latest_path.tsv w]
puts $path "stage\tcell\tinput_ns\toutput_ns\tcell_ns\twire_ns\tfanout"
puts $path [format "%s\tsink\t%.4f\t\t\t\t" [get_full_name $latest_pin] $latest]
foreach stage $stages {
  lassign $stage name master input output next fanout
  if {$master eq "port"} {
    puts $path [format "%s\tport\t\t%.4f\t\t%.4f\t" $name $input [expr {$output - $input}]]
  } else {
    puts $path [format "%s\t%s\t%.4f\t%.4f\t%.4f\t%.4f\t%d" $name $master $input $output [expr {$output - $input}] [expr {$next - $output}] $fanout]
  }
}
close $path
puts "gate_table: latest register [get_full_name $latest_pin] at [format %.4f $latest] ns, [llength $stages] stages"
