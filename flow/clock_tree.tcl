source flow/load.tcl
read_sdc constraints/flow.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dllrq_1 sg13g2_dfrbp_* sg13g2_sdfbbp_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ROOTS
set core_root [output_net [$block findInst u_clock_reset.u_scan_mux.u_gate_out]]
set sample_root [output_net [$block findInst u_clock_reset.u_smp_mux.u_cell]]
set fabric_root [output_net [$block findInst u_clock_reset.u_fab_mux.u_cell]]
foreach root [list $core_root $sample_root $fabric_root] {
  if {$root eq "NULL"} {
    error "a clock root in the clock and reset unit has no net"
  }
}

# MACRO CLOCK PINS
# Off the nets while the trees are built, so that the builder does not give
# the macros a tree of their own; each is hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $macro_clocks] macro clock pins taken off"

# CLOCK GATE COPIES
# The kit's only clock gate with a test enable has drive 1. A gate of 12 to
# 545 registers drove a tree of its own of one to three levels, and the
# latest core_n registers sat behind such gates: in run route_6 the gate and
# the buffer below it took 0.44 ns of the 3.004 ns. Each gate of the core
# tree now serves at most six registers within 50 um: its registers are
# split by place into such groups, and each group beyond the first gets a
# copy of the gate at its centre, on the gate's clock, enable and test
# enable nets. A gate then drives one buffer of the tree, which drives its
# registers. Groups of four within 30 um, 5,182 copies with those of the
# sample tree, gave 27 ps less insertion for 16 mW more clock power in W,
# groups of eight within 60 um 44 ps more (run route_8's record). The sample
# tree's gates get no copies: its insertion is 1.5 ns against its limit of
# 2.7 ns. Synthesis gives one gate to each enable, so the copies are the
# only gates that share one.
set gate_registers 6
set gate_span [expr {50 * $dbu}]

# split_by_place: a list of {iterm x y} into groups of at most
# $gate_registers with a span of at most $gate_span, cut across the longer
# side of each group's box so that the groups stay full
proc split_by_place {items} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $::gate_registers && max($span_x, $span_y) <= $::gate_span} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
  set groups [expr {max(2, ($count + $::gate_registers - 1) / $::gate_registers)}]
  set cut [expr {min($count - 1, max(1, round(double($count) * ($groups / 2) / $groups)))}]
  concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]]] [split_by_place [lrange $sorted $cut end]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $gate_master} {
    lappend gates $inst
  }
}
set gate_copies 0
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] ne $core_root} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    error "clock gate [$gate getName] drives nothing"
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[location_of $iterm]]
    }
  }
  set copy 0
  foreach group [split_by_place $loads] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    if {$copy == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block $gate_master "[$gate getName]_copy$copy"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      incr gate_copies
    }
    $cell setLocation [expr {round($sum_x / [llength $group]) - [$gate_master getWidth] / 2}] \
                      [expr {round($sum_y / [llength $group]) - [$gate_master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    incr copy
  }
}
puts "clock tree: [llength $gates] clock gates, $gate_copies copies, at most $gate_registers registers a gate"
global_connect
detailed_placement

# CORE CLOCK DISTRIBUTION
# Everything above the taps is placed here, and the tree builder works only
# below them, so that a change of the netlist moves the taps a little but
# changes neither the number of stages above them nor their wires. Up to
# release 1.3 the builder built the whole core tree from one tap at the end
# of the trunk, and its depth moved with its input: 8 cells below the tap for
# every sink in run route_8, 9 to 11 with levels of fan-out 1 and 2 for trial
# 9a's netlist, 112 ps later (runs/route_10.rst).
#
# Taps: the core area is cut into a grid of $tap_columns x $tap_rows cells;
# the core clock sinks of each cell (registers, and clock gates with their
# copies) get a tap at their centroid, and those of a cell with fewer than
# $tap_least sinks join the nearest tap. Distribution, an H-tree of drive 16
# buffers: a trunk of two buffers from the scan mux at the south-west corner
# to the hub, the centroid of the taps (two steps of about 1100 um: four
# were slower in run route_3, and one was later in run route_6); at the
# hub one buffer for each quadrant, which drives the wire to the quadrant's
# node, the centroid of its taps; at each node one buffer for each tap,
# which drives the wire to the tap, where the builder's tree begins. A
# buffer at each tap cost one stage more, 42 ps on the latest path (trials
# 10b and 10c). The distribution's nets have triple width and double
# spacing on Metal4 and Metal5: at double width the wires from the trunk's
# end and from the hub took 0.09 and 0.13 ns, at triple width 0.09 each
# (trials 10c and 10d).
set tap_columns 4
set tap_rows 4
set tap_least 200
set distribution_master [[ord::get_db] findMaster sg13g2_buf_16]
create_ndr -name clock_trunk -width {Metal4:Metal5 *3} -spacing {Metal4:Metal5 *2}

set core_box [$block getCoreArea]
set sinks {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set source $iterm
    continue
  }
  lappend sinks [list $iterm {*}[location_of $iterm]]
}

# the sinks of each grid cell
set cell_sinks [dict create]
set cell_w [expr {double([$core_box xMax] - [$core_box xMin]) / $tap_columns}]
set cell_h [expr {double([$core_box yMax] - [$core_box yMin]) / $tap_rows}]
foreach item $sinks {
  lassign $item iterm x y
  set column [expr {min($tap_columns - 1, max(0, int(($x - [$core_box xMin]) / $cell_w)))}]
  set row [expr {min($tap_rows - 1, max(0, int(($y - [$core_box yMin]) / $cell_h)))}]
  dict lappend cell_sinks "$column $row" $item
}
proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}
# taps: cell, place and sinks; small cells join the nearest tap
set taps [dict create]
set small {}
dict for {cell items} $cell_sinks {
  if {[llength $items] >= $tap_least} {
    dict set taps $cell [list {*}[centroid $items] $items]
  } else {
    lappend small $cell
  }
}
foreach cell $small {
  foreach item [dict get $cell_sinks $cell] {
    set best ""
    set best_distance 1e18
    dict for {tap value} $taps {
      lassign $value x y
      set distance [expr {abs($x - [lindex $item 1]) + abs($y - [lindex $item 2])}]
      if {$distance < $best_distance} {
        set best $tap
        set best_distance $distance
      }
    }
    lassign [dict get $taps $best] x y items
    dict set taps $best [list $x $y [concat $items [list $item]]]
  }
}
# quadrants around the centroid of the taps
set tap_places [lmap {cell value} $taps {list $cell {*}[lrange $value 0 1]}]
lassign [centroid $tap_places] hub_x hub_y
set quadrants [dict create]
dict for {cell value} $taps {
  lassign $value x y
  set quadrant [expr {($x >= $hub_x ? 1 : 0) + ($y >= $hub_y ? 2 : 0)}]
  dict lappend quadrants $quadrant $cell
}

proc place_buffer {name x y input output} {
  set buffer [odb::dbInst_create $::block $::distribution_master $name]
  $buffer setLocation [expr {round($x) - [$::distribution_master getWidth] / 2}] \
                      [expr {round($y) - [$::distribution_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return $buffer
}
proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# sinks onto their taps' nets
set distribution_nets {}
set tap_nets {}
dict for {cell value} $taps {
  lassign $value x y items
  set net [clock_net "core_clock_tap_[join $cell _]"]
  foreach item $items {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
  }
  lappend tap_nets $net
}

# trunk from the mux to the hub
lassign [location_of $source] start_x start_y
set length [expr {(abs($hub_x - $start_x) + abs($hub_y - $start_y)) / $dbu}]
set trunk_buffers 2
set hub_net [clock_net core_clock_hub]
set from $core_root
lappend distribution_nets $core_root
for {set step 1} {$step <= $trunk_buffers} {incr step} {
  set share [expr {double($step - 1) / $trunk_buffers}]
  set to [expr {$step == $trunk_buffers ? $hub_net : [clock_net core_clock_trunk_net_$step]}]
  place_buffer core_clock_trunk_$step [expr {$start_x + $share * ($hub_x - $start_x)}] \
    [expr {$start_y + $share * ($hub_y - $start_y)}] $from $to
  lappend distribution_nets $to
  set from $to
}
# hub, quadrant nodes and taps
set tap_index 0
dict for {quadrant cells} $quadrants {
  set node_net [clock_net core_clock_node_$quadrant]
  lassign [centroid [lmap cell $cells {list $cell {*}[lrange [dict get $taps $cell] 0 1]}]] node_x node_y
  place_buffer core_clock_hub_$quadrant $hub_x $hub_y $hub_net $node_net
  lappend distribution_nets $node_net
  foreach cell $cells {
    lassign [dict get $taps $cell] x y items
    set name [join $cell _]
    place_buffer core_clock_node_$name $node_x $node_y $node_net [$block findNet core_clock_tap_$name]
    puts [format "clock tree: tap %s at (%.0f, %.0f) um, %d sinks, quadrant %d, node (%.0f, %.0f) um" \
      $name [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $items] $quadrant [expr {$node_x / $dbu}] [expr {$node_y / $dbu}]]
  }
}
puts [format "clock tree: trunk of %d buffers over %.0f um to the hub (%.0f, %.0f) um, %d taps in %d quadrants" \
  $trunk_buffers $length [expr {$hub_x / $dbu}] [expr {$hub_y / $dbu}] [llength $tap_nets] [dict size $quadrants]]
global_connect
detailed_placement
foreach net $distribution_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
set_dont_touch [get_cells {core_clock_trunk_* core_clock_hub_* core_clock_node_*}]

# TREES
# The builder starts from the clock sources and balances the gated branches
# against the rest. It leaves alone the distribution, whose nets it would
# else buffer again (two more buffers between the hub and a node in trial
# 10a), and the short nets of the
# divider and the muxes in the corner fence: else it pads the core clock pin
# to balance the divider and the mux enable flops against the registers,
# which adds that padding to every core_n path.
set corner_nets [list [[[$block findBTerm clk_core] getNet] getName]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clock_reset.u_rate_mux.* $name] || [string match u_clock_reset.u_scan_mux.* $name]
      || [string match u_clock_reset.u_divider* $name] || [string match u_clock_reset.divider* $name]} {
    set net [output_net $inst]
    if {$net ne "NULL"} {
      lappend corner_nets [$net getName]
    }
  }
}
# The distribution above the taps is built: the builder leaves its nets alone
# too, and builds only below the taps.
set_cts_config -skip_nets [concat $corner_nets [lmap net $distribution_nets {$net getName}]]

# DIVIDER PATH
# core_n passes the clock pin's register buffer, the divider and its buffer
# ahead of the rate mux, 0.61 ns more than core_w. Drive 2 on the divider and
# drive 8 on both buffers took 0.07 ns off at this stage; the cells' own
# delays are the rest.
replace_cell [get_cells {u_clock_reset.divider_q$_DFF_PN0_}] sg13g2_dfrbpq_2
unset_dont_touch [get_cells u_clock_reset.u_divider_buffer.u_cell]
replace_cell [get_cells u_clock_reset.u_divider_buffer.u_cell] sg13g2_buf_8

# The mux gates are NAND2 cells of drive 2 by design, and the divider's
# buffer carries the generated clock, so no step may size them.
set_dont_touch [get_cells {u_clock_reset.u_rate_mux.u_gate_* u_clock_reset.u_scan_mux.u_gate_* u_clock_reset.u_divider_buffer.u_cell}]

# Buffers of drive 2 and 4 took 0.21 ns a stage on the latest core_n path,
# against 0.12 to 0.14 ns for drive 8 and 16, and the gated branches set how
# deep the others are built. The builder builds with drive 8 and 16, and the
# buffers that drive the registers are of drive 8: below a gate copy one
# drives at most six registers, and its input is half the load of a drive 16
# buffer on the gate. The power recovery below then takes the ungated
# buffers down where their sinks arrive early.
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8 \
  {*}$::env(PNR_CTS_ARGS)

# CLOCK PIN REGISTERS
# The divider and the rate mux enable flop hang on the clock pin's own net,
# which the builder leaves alone. They get a buffer of their own, since every
# register needs a tree between it and its clock pin; the mux gate stays on
# the pin, so that the W path gains no stage.
set register_pins {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend register_pins [get_pins -of_objects [get_cells [list [$inst getName]]] -filter "name == CLK"]
  }
}
lassign [[$block findInst u_clock_reset.u_divider_buffer.u_cell] getLocation] x y
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $register_pins -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
  -buffer_name clk_core_register_buffer -net_name clk_core_registers
set_dont_touch [get_cells {u_clock_reset.divider_q$_DFF_PN0_}]
foreach inst [$block getInsts] {
  if {[string match clk_core_register_buffer* [$inst getName]]} {
    [$block findGroup clock_corner] addInst $inst
  }
}

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a buffer of its own beside it, fed from the same
# net as the nearest leaf buffer of the ungated tree, so that the macro sees
# the edge with the registers.
proc ungated_leaves {roots} {
  set leaves {}
  set nets $roots
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
        continue
      }
      set out [output_net $inst]
      if {$out eq "NULL"} {
        continue
      }
      set registers 0
      foreach load [$out getITerms] {
        if {[[$load getInst] isBlock] || [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $inst
      }
      lappend nets $out
    }
  }
  return $leaves
}

# The new buffer is one more load on its net, which must stay within the
# kit's fan-out limit of 8.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set max_fanout 8
set leaves [dict create core [ungated_leaves $tap_nets] fabric [ungated_leaves [list $fabric_root]]]
foreach pair $macro_clocks {
  lassign $pair iterm old_net
  set tree [expr {$old_net eq $fabric_root ? "fabric" : "core"}]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf [dict get $leaves $tree] {
    if {[loads_of [input_net $leaf]] >= $max_fanout} {
      continue
    }
    lassign [location_of [lindex [$leaf getITerms] 0]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of the $tree tree for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]_buffer"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isInputSignal]} {
      [$buffer findITerm [[$leaf_iterm getMTerm] getName]] connect [$leaf_iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach leaf_iterm [$best getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      [$buffer findITerm [[$leaf_iterm getMTerm] getName]] connect $net
    }
  }
  $iterm connect $net
  puts [format "clock tree: %s on the %s tree beside %s (%.0f um away)" \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $tree [$best getName] [expr {$best_distance / $dbu}]]
}
global_connect
detailed_placement

# CONSTRAINTS AFTER THE TREE
read_built_constraints
estimate_parasitics -placement

# CLOCK POWER RECOVERY
# The builder sizes every buffer for the deepest branch, but it balances the
# rest against that branch, so most buffers of the ungated core tree are
# stronger than their sinks' arrival needs. A buffer of drive 8 takes twice
# the internal power of one of drive 4 and four times that of drive 2, and
# its input twice and three times the load. Each buffer of the ungated core
# tree, leaves first and the earliest first within a level, takes the
# smallest drive whose sinks still arrive no later than the tree's latest
# sink did before the step, with a slew at its sinks of at most
# $recovery_slew at the slow corner (the sign-off bound is 0.15 ns at the
# typical corner, about two thirds of the slow corner's slew here). The
# latest arrival is that of the core clock in N, which passes the divider.
# A smaller buffer is a smaller load on its driver, so no other sink arrives
# later. Buffers below the clock gates switch only when enabled and stay.
set recovery_slew 0.18
set recovery_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

proc escaped {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} $name
}

# ungated_buffers: every buffer between the tap and the registers, macro
# clock pins and clock gates, with the level counted from the sinks and the
# clock pins below it
proc ungated_buffers {roots} {
  set order {}
  set below [dict create]
  set nets $roots
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $::recovery_sizes [[$inst getMaster] getName]] < 0 || [$inst isDoNotTouch]} {
        continue
      }
      lappend order $inst
      lappend nets [output_net $inst]
    }
  }
  # the sinks of each buffer, from the bottom up
  set level [dict create]
  foreach inst [lreverse $order] {
    set pins {}
    set depth 0
    foreach iterm [[output_net $inst] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $below [$load getName]]} {
        lappend pins {*}[dict get $below [$load getName]]
        set depth [expr {max($depth, [dict get $level [$load getName]] + 1)}]
      } elseif {[[$load getMaster] getName] eq "sg13g2_slgcp_1"} {
        set gated [[$load findITerm GCLK] getNet]
        foreach gated_iterm [$gated getITerms] {
          if {[$gated_iterm isInputSignal]} {
            lappend pins {*}[gated_sinks [$gated_iterm getInst] [$gated_iterm getMTerm]]
          }
        }
      } else {
        lappend pins [get_pins [escaped "[$load getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    dict set below [$inst getName] $pins
    dict set level [$inst getName] $depth
  }
  set result {}
  foreach inst $order {
    lappend result [list $inst [dict get $level [$inst getName]] [dict get $below [$inst getName]]]
  }
  return $result
}

# gated_sinks: the clock pins at or below one load of a gated net
proc gated_sinks {inst mterm} {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set pins {}
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins {*}[gated_sinks [$iterm getInst] [$iterm getMTerm]]
      }
    }
    return $pins
  }
  list [get_pins [escaped "[$inst getName]/[$mterm getName]"]]
}

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e10 && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

set buffers [ungated_buffers $tap_nets]
set recovery_bound [latest_arrival [concat {*}[lmap row $buffers {lindex $row 2}]]]
set masters_before [dict create]
set rows {}
foreach row $buffers {
  lassign $row inst depth pins
  dict incr masters_before [[$inst getMaster] getName]
  lappend rows [list $depth [latest_arrival $pins] $inst $pins]
}
# lsort is stable: by level, and by arrival within a level
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
set resized 0
foreach row $rows {
  lassign $row depth arrival inst pins
  set name [escaped [$inst getName]]
  set master [[$inst getMaster] getName]
  set first $master
  foreach smaller [lrange $recovery_sizes [expr {[lsearch -exact $recovery_sizes $master] + 1}] end] {
    replace_cell [get_cells $name] $smaller
    if {[latest_arrival $pins] > $recovery_bound || [worst_slew $pins] > $recovery_slew} {
      replace_cell [get_cells $name] $master
      break
    }
    set master $smaller
  }
  if {$master ne $first} {
    incr resized
  }
}
set masters_after [dict create]
foreach row $buffers {
  dict incr masters_after [[[lindex $row 0] getMaster] getName]
}
puts [format "clock tree: power recovery resized %d of %d ungated core buffers, latest sink %.3f ns before and %.3f after" \
  $resized [llength $buffers] $recovery_bound [latest_arrival [concat {*}[lmap row $buffers {lindex $row 2}]]]]
puts "clock tree: ungated core buffers before $masters_before, after $masters_after"

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin 0.0 -max_passes 5
repair_timing -hold -hold_margin 0.03
keep_input_port_buffers
detailed_placement
check_placement -verbose

write_checkpoint_files

# REPORTS
estimate_parasitics -placement
report_clock_latency > $flow_dir/clock_tree_latency.rpt
report_clock_skew > $flow_dir/clock_tree_skew.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $flow_dir/clock_tree_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $flow_dir/clock_tree_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/clock_tree_electrical.rpt
report_design_area > $flow_dir/clock_tree_area.rpt
