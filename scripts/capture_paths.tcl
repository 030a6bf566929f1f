source flow/load.tcl
set ::clock_tree_built 1

# TREES
# Each register belongs to the tree that its functional clock reaches in W,
# and keeps it when clk_scan drives all three in capture. The macros are
# left to their own classes below. The first session writes the list, the
# second reads it.
if {[info exists ::env(TREES_OUT)]} {
  read_sdc constraints/wide.sdc
  set out [open $::env(TREES_OUT) w]
  foreach {clock tree} {core_w core sample sample fabric fabric} {
    set cells [all_registers -clock $clock -cells -edge_triggered]
    if {![llength $cells]} {
      puts "FAIL trees: no register on $clock"
      exit 1
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {![string match *.u_macro $name]} {
        puts $out "$tree $name"
      }
    }
  }
  close $out
  exit 0
}

read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# One SPEF a corner, as sign-off extracted them.
foreach corner {slow fast} {
  set spef $::env(SPEF_[string toupper $corner])
  if {![file readable $spef]} {
    puts "FAIL parasitics: no file $spef"
    exit 1
  }
  read_spef -corner $corner $spef
}

set trees {}
set file [open $::env(TREES_IN)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line tree name
  dict lappend trees $tree $name
}
close $file
foreach tree {core sample fabric} {
  if {![dict exists $trees $tree]} {
    puts "FAIL trees: $::env(TREES_IN) lists no $tree register"
    exit 1
  }
  puts "tree $tree: [llength [dict get $trees $tree]] registers"
}

# CLASSES
# A path between trees goes by the register that launches it, named as in
# the crossing list of the sign-off configuration, or as a shift path when
# it ends at a scan data pin or a lockup latch. The other classes go by
# their start or end.
proc tree_cells {tree} {
  get_cells [dict get $::trees $tree]
}

set crossing_classes {
  "FIFO pointers"        {u_sample_ingress.u_fifo.wr_gray* u_sample_ingress.u_fifo.rd_gray*}
  "FIFO words"           {u_sample_ingress.u_fifo.g_row*.data*}
  "register handshake"   {u_ahb_slave.hs_req* u_ahb_slave.hs_write* u_ahb_slave.hs_addr* u_ahb_slave.hs_wdata*
                          u_reg_bank.hs_ack* u_reg_bank.hs_idle* u_reg_bank.hs_alive*}
  "read data"            {u_reg_bank.read_data*}
  "status and interrupt" {u_sample_ingress.overflow_toggle* u_reg_bank.irq_level*}
}
foreach {label patterns} $crossing_classes {
  foreach pattern $patterns {
    if {![llength [get_cells -quiet $pattern]]} {
      puts "FAIL classes: no cell matches $pattern"
      exit 1
    }
  }
}

proc crossing_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  if {[string match */SCD $end] || [string match */SCE $end] || [string match scan_lockup_* $end]} {
    return "shift path"
  }
  foreach {label patterns} $::crossing_classes {
    foreach pattern $patterns {
      if {[string match $pattern/* $start]} {
        return $label
      }
    }
  }
  return "other crossing"
}

set macro_outputs [get_pins {*.u_macro/A_DOUT* *.u_macro/B_DOUT*}]
set macro_inputs [get_pins *.u_macro/* -filter "direction == input"]
set test_inputs [get_ports scan_en]
set functional_inputs [get_ports {smp_data[*] smp_epoch ahb_h*} -filter "direction == input"]
set functional_outputs [get_ports {ahb_h* irq} -filter "direction == output"]

# Each class keeps its endpoint count, the count below zero, and its worst
# slack and path. A path that a class took is left out of the rest.
set rows {}
set claimed {}
proc tally {label delay corner path} {
  set key "$label/$delay/$corner"
  set slack [get_property $path slack]
  set name "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  dict set ::claimed $delay/$corner/$name 1
  if {![dict exists $::rows $key]} {
    dict set ::rows $key [list $label $delay $corner 0 0 $slack $name]
  }
  lassign [dict get $::rows $key] - - - count misses worst worst_path
  incr count
  if {$slack < 0} {
    incr misses
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_path $name
  }
  dict set ::rows $key [list $label $delay $corner $count $misses $worst $worst_path]
}

proc paths {delay corner count args} {
  find_timing_paths -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$args
}

foreach corner {slow fast} {
  foreach delay {max min} {
    foreach {from to} {sample core core sample fabric core core fabric sample fabric fabric sample} {
      foreach path [paths $delay $corner 100000 -from [tree_cells $from] -to [tree_cells $to]] {
        tally "$from to $to: [crossing_class $path]" $delay $corner $path
      }
    }
    foreach path [paths $delay $corner 100000 -through $macro_outputs] {
      tally "SRAM reads" $delay $corner $path
    }
    foreach path [paths $delay $corner 100000 -to $macro_inputs] {
      tally "into the SRAMs" $delay $corner $path
    }
    foreach path [paths $delay $corner 100000 -from $test_inputs] {
      tally "scan_en to scan flops and clock gates" $delay $corner $path
    }
    foreach path [paths $delay $corner 100000 -from $functional_inputs] {
      tally "functional inputs" $delay $corner $path
    }
    foreach path [paths $delay $corner 100000 -to $functional_outputs] {
      tally "functional outputs" $delay $corner $path
    }

    # OTHER
    # The worst paths of the whole mode, less those that a class above took.
    set others 0
    foreach path [paths $delay $corner 20000] {
      set name "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
      if {![dict exists $::claimed $delay/$corner/$name]} {
        tally "other (of the worst 20000 endpoints)" $delay $corner $path
        incr others
      }
    }
    if {!$others} {
      puts "FAIL classes: every one of the worst 20000 $delay paths at $corner fell in a class"
      exit 1
    }
  }
}

# REPORT
set report [open $::env(REPORT) w]
puts $report [format "%-44s %-5s %-6s %9s %6s %9s  %s" class check corner endpoints misses worst "worst path"]
dict for {key row} $rows {
  lassign $row label delay corner count misses worst worst_path
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  puts $report [format "%-44s %-5s %-6s %9d %6d %9.3f  %s" $label $check $corner $count $misses $worst $worst_path]
}
close $report
puts [exec cat $::env(REPORT)]
