source flow/load.tcl
read_built_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set db [ord::get_db]

# The router keeps the touched nets from here on, so the session opens
# before the netlist changes.
global_route -start_incremental

# NETLIST QUERIES
proc register_of {name} {
  set net [$::block findNet "u_reg_bank.$name"]
  if {$net eq "NULL"} {
    error "eco: no register u_reg_bank.$name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net u_reg_bank.$name has no driver"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A register output, through the buffers that repair put behind it
proc source_register {net} {
  while 1 {
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [pin_net $inst A]
  }
}

# NEW CELLS
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

set added {}
proc add_cell {master name connections} {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name ($master)"
  }
  foreach {pin net} $connections {
    [$cell findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

# The register's D pin moves to a new net; the old one feeds the patch.
proc take_input {register name} {
  set iterm [$register findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  set new [add_net $name]
  $iterm connect $new
  return [list $old $new]
}

# REGISTERS OF THE CHANGE
set state0 [pin_net [register_of {state[0]}] Q]
set state1 [pin_net [register_of {state[1]}] Q]
set write [pin_net [register_of access_write] Q]
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [pin_net [register_of "access_addr\[$bit\]"] Q]
}
for {set bit 0} {$bit < 5} {incr bit} {
  set sticky($bit) [pin_net [register_of "sticky\[$bit\]"] Q]
}
set wdata6 [pin_net [register_of {access_wdata[6]}] Q]
set irq_en [register_of irq_en]
set irq_level [register_of irq_level]

# CTRL WRITE SELECT
# IRQ_EN loads through a multiplexer made of an AND-OR pair and an
# inverter; its select is the one that pairs with the write data, and
# FAULT_IRQ_EN takes the same one.
set mux [[driver_of [pin_net $irq_en D]] getInst]
if {[[$mux getMaster] getName] eq "sg13g2_inv_1"} {
  set mux [[driver_of [pin_net $mux A]] getInst]
}
if {![string match sg13g2_a22oi* [[$mux getMaster] getName]]} {
  error "eco: IRQ_EN loads through [[$mux getMaster] getName], not an AND-OR pair"
}
set irq_en_q [pin_net $irq_en Q]
set wdata3_register [register_of {access_wdata[3]}]
set ctrl_write ""
foreach {data select} {A1 A2 A2 A1 B1 B2 B2 B1} {
  set data_net [pin_net $mux $data]
  if {$data_net ne $irq_en_q && [source_register $data_net] eq $wdata3_register} {
    set ctrl_write [pin_net $mux $select]
  }
}
if {$ctrl_write eq ""} {
  error "eco: no CTRL write select found at [$mux getName]"
}
touch $ctrl_write
puts "eco: CTRL write select [$ctrl_write getName]"

# FAULT_IRQ_EN
# A scan flop on IRQ_EN's clock leaf. Its reset and scan enable come from
# the register bank's flop nearest to IRQ_EN whose net has room under the
# cells' fanout limit of 8.
set fanout_limit 8
proc loads_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_with_room {pin} {
  lassign [$::irq_en getLocation] x0 y0
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match u_reg_bank.* [$inst getName]] || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      continue
    }
    set net [pin_net $inst $pin]
    if {[loads_of $net] >= $::fanout_limit} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net of the register bank has room"
  }
  return [lindex $best 1]
}

set leaf [pin_net $irq_en CLK]
if {[loads_of $leaf] >= $fanout_limit} {
  error "eco: IRQ_EN's clock leaf [$leaf getName] is full"
}
set reset [net_with_room RESET_B]
set scan_enable [net_with_room SCE]
puts "eco: clock leaf [$leaf getName], reset [$reset getName], scan enable [$scan_enable getName]"
set fault_irq_en [add_net "u_reg_bank.fault_irq_en"]
set fault_irq_en_d [add_net eco_fault_irq_en_d]
add_cell sg13g2_mux2_1 eco_cell_fault_irq_en_mux [list A0 $fault_irq_en A1 $wdata6 S $ctrl_write X $fault_irq_en_d]
set flop [add_cell sg13g2_sdfrbpq_1 "u_reg_bank.fault_irq_en\$_DFFE_PN0P_" [list \
  CLK $leaf RESET_B $reset SCE $scan_enable D $fault_irq_en_d Q $fault_irq_en]]

# REGISTER READS
# read_data loads ID or CTRL in the ACCESS state of a register read
# (address[7] low, no write) at index 0 or 1.
set index_high_zero [add_net eco_index_high_zero]
add_cell sg13g2_nor4_1 eco_cell_index_high_zero [list A $address(2) B $address(3) C $address(4) D $address(5) Y $index_high_zero]
set read_low [add_net eco_read_low]
add_cell sg13g2_nor4_1 eco_cell_read_low [list A $address(7) B $write C $state1 D $address(1) Y $read_low]
set read_first [add_net eco_read_first]
add_cell sg13g2_and3_1 eco_cell_read_first [list A $index_high_zero B $read_low C $state0 X $read_first]
set read_id [add_net eco_read_id]
add_cell sg13g2_nor2b_1 eco_cell_read_id [list A $address(0) B_N $read_first Y $read_id]
set read_ctrl [add_net eco_read_ctrl]
add_cell sg13g2_and2_1 eco_cell_read_ctrl [list A $read_first B $address(0) X $read_ctrl]

# ID[7:0] is 0x02: bit 0 clears and bit 1 sets on an ID read.
lassign [take_input [register_of {read_data[0]}] eco_read_data0_d] old new
add_cell sg13g2_nor2b_1 eco_cell_version_bit0 [list A $read_id B_N $old Y $new]
lassign [take_input [register_of {read_data[1]}] eco_read_data1_d] old new
add_cell sg13g2_or2_1 eco_cell_version_bit1 [list A $old B $read_id X $new]

# CTRL[6] reads FAULT_IRQ_EN.
lassign [take_input [register_of {read_data[6]}] eco_read_data6_d] old new
add_cell sg13g2_a21o_1 eco_cell_ctrl_bit6 [list A1 $read_ctrl A2 $fault_irq_en B1 $old X $new]

# INTERRUPT LEVEL
set sticky_low [add_net eco_sticky_low]
add_cell sg13g2_or4_1 eco_cell_sticky_low [list A $sticky(0) B $sticky(1) C $sticky(2) D $sticky(3) X $sticky_low]
set sticky_any [add_net eco_sticky_any]
add_cell sg13g2_or2_1 eco_cell_sticky_any [list A $sticky_low B $sticky(4) X $sticky_any]
lassign [take_input $irq_level eco_irq_level_d] old new
add_cell sg13g2_a21o_1 eco_cell_fault_irq [list A1 $fault_irq_en A2 $sticky_any B1 $old X $new]

# SCAN
# Each chain traced back from its output: flops and lockup latches in
# chain order. The new flop goes between two core flops of a shortest
# chain, next to the pair nearest to it.
proc scan_source {net} {
  while 1 {
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq* $master] || [string match sg13g2_dllrq* $master]} {
      return $inst
    }
    if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      error "eco: scan path passes [$inst getName] ($master)"
    }
    set net [pin_net $inst A]
  }
}

proc chain_members {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  set members {}
  while 1 {
    set inst [scan_source $net]
    if {$inst eq ""} {
      break
    }
    set members [linsert $members 0 $inst]
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      set net [pin_net $inst D]
    } else {
      set net [pin_net $inst SCD]
    }
  }
  return $members
}

proc core_flop {inst} {
  return [expr {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] \
    && [string match *core_clock* [[pin_net $inst CLK] getName]]}]
}

lassign [$irq_en getLocation] target_x target_y
set shortest ""
for {set chain 0} {$chain < 8} {incr chain} {
  set members($chain) [chain_members $chain]
  set flops($chain) [llength [lsearch -all -glob [lmap inst $members($chain) {[$inst getMaster] getName}] sg13g2_sdfrbpq*]]
  if {$shortest eq "" || $flops($chain) < $shortest} {
    set shortest $flops($chain)
  }
}
set best ""
for {set chain 0} {$chain < 8} {incr chain} {
  if {$flops($chain) != $shortest} {
    continue
  }
  set previous ""
  foreach inst $members($chain) {
    if {$previous ne "" && [core_flop $previous] && [core_flop $inst]} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set distance [expr {abs($x0 - $target_x) + abs($y0 - $target_y) + abs($x1 - $target_x) + abs($y1 - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $previous $inst]
      }
    }
    set previous $inst
  }
}
if {$best eq ""} {
  error "eco: no pair of core flops in a shortest chain"
}
lassign $best distance scan_chain scan_previous scan_next
set scan_iterm [$scan_next findITerm SCD]
set scan_from [$scan_iterm getNet]
$scan_iterm disconnect
[$flop findITerm SCD] connect $scan_from
touch $scan_from
$scan_iterm connect $fault_irq_en
puts "eco: scan chain $scan_chain, [$flop getName] between [$scan_previous getName] and [$scan_next getName]"

# PLACEMENT
# Free sites are the fillers' runs in each row. A new cell takes the free
# site nearest to the register that it feeds, or to the middle of its
# inputs, and only the fillers under it go; no other cell moves.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    lappend fillers([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
}
set row_ys [lsort -integer [array names fillers]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
  set row_x0([lindex [$row getOrigin] 1]) [lindex [$row getOrigin] 0]
}

# A cell that feeds a register's D pin goes next to that register, any
# other next to the middle of its inputs' drivers.
proc target_of {cell} {
  if {$cell eq $::flop} {
    return [$::irq_en getLocation]
  }
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] eq "D" && [string match sg13g2_sdfrbpq* [[[$other getInst] getMaster] getName]]} {
          return [[$other getInst] getLocation]
        }
      }
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![[$driver getInst] isPlaced]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {$xs eq ""} {
    error "eco: no placed input driver for [$cell getName]"
  }
  return [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
}

set removed_fillers {}
proc place_cell {cell} {
  lassign [target_of $cell] x y
  set width [[$cell getMaster] getWidth]
  set best ""
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    # runs of abutting fillers
    set runs {}
    foreach filler [lsort -integer -index 0 $::fillers($row_y)] {
      lassign $filler x0 x1
      if {$runs ne "" && [lindex $runs end 1] == $x0} {
        lset runs end 1 $x1
      } else {
        lappend runs [list $x0 $x1]
      }
    }
    foreach run $runs {
      lassign $run x0 x1
      if {$x1 - $x0 < $width} {
        continue
      }
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {$::row_x0($row_y) + (($left - $::row_x0($row_y)) / $::site_width) * $::site_width}]
      if {$left < $x0} {
        incr left $::site_width
      }
      if {$left + $width > $x1} {
        continue
      }
      set cost [expr {$dy + abs($left + $width / 2 - $x)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $left]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free site for [$cell getName]"
  }
  lassign $best cost row_y left
  set right [expr {$left + $width}]
  set kept {}
  foreach filler $::fillers($row_y) {
    lassign $filler x0 x1 inst
    if {$x1 <= $left || $x0 >= $right} {
      lappend kept $filler
      continue
    }
    if {$inst ne ""} {
      lappend ::removed_fillers [$inst getName]
      odb::dbInst_destroy $inst
    }
    # the rest of a filler cut by the cell stays free for later cells
    if {$x0 < $left} {
      lappend kept [list $x0 $left ""]
    }
    if {$x1 > $right} {
      lappend kept [list $right $x1 ""]
    }
  }
  set ::fillers($row_y) $kept
  $cell setOrient $::row_orient($row_y)
  $cell setLocation $left $row_y
  $cell setPlacementStatus PLACED
  puts [format "eco: %-44s %-16s at %.2f %.2f, %.1f um from its target" [$cell getName] \
    [[$cell getMaster] getName] [expr {$left / double($::dbu)}] [expr {$row_y / double($::dbu)}] [expr {$cost / double($::dbu)}]]
}

place_cell $flop
foreach cell $added {
  if {$cell ne $flop} {
    place_cell $cell
  }
}
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_placement -verbose

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again.
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5

# CHECKS
source $::env(PNR_ROUTE_CHECKS)
set antennas [check_antennas -report_file $flow_dir/final_antenna.rpt]
check_placement -verbose
estimate_parasitics -placement
check_setup -verbose > $flow_dir/final_check_setup.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set report [open $flow_dir/final_checks.txt w]
puts $report "router_markers $markers"
puts $report "wiring_faults $faults"
puts $report "wiring_rings $rings"
puts $report "antenna_violations $antennas"
close $report

# CHANGES
set report [open $flow_dir/eco_changes.txt w]
foreach cell $added {
  lassign [$cell getLocation] x y
  puts $report [format "added %s %s %.2f %.2f" [$cell getName] [[$cell getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach name $removed_fillers {
  puts $report "removed $name"
}
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    puts $report "filler [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach net $touched {
  puts $report "touched [$net getName]"
}
puts $report "scan chain $scan_chain flop [$flop getName] after [$scan_previous getName] before [$scan_next getName]"
close $report

# Chain report of the ECO: the release's, with the new flop counted
set base [open [file dirname $::env(INPUT)]/scan_chains.txt]
set report [open $flow_dir/scan_chains.txt w]
foreach line [split [string trimright [read $base] \n] \n] {
  if {[regexp "^chain $scan_chain length (\\d+) (.*)$" $line -> length rest]} {
    set line "chain $scan_chain length [expr {$length + 1}] $rest"
  }
  puts $report $line
}
close $report
close $base

# FINAL FILES
write_checkpoint_files
write_verilog -remove_cells $fill_masters $flow_dir/final.v
