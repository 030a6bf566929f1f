source flow/load.tcl
read_sdc constraints/flow.sdc

# AREA
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] eq "sg13g2_dfrbpq_1" && ![string match u_clock_reset.* [$inst getName]]} {
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - $area}]
  }
}
puts [format "cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_growth $macro_area]

# OUTLINE
# Fixed at RTL freeze, where the core held the cells with every flop already
# a scan flop, and the macros, at 62% and 1.2:1, wider east-west. Later
# netlists keep that outline, so the abstract and the pins stay where chip
# integration placed them. The die adds eight rows (30.24 um) a side.
set core_width 2540.16
set core_height 2116.80
set margin 30.24
set site_width 0.48
set row_height 3.78
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, which routes faster than the
# platform's tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Found by master and instance name, placed relative to the core's corners.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no $master instance matches $pattern"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macros sit on the site and row grid, which is also on the manufacturing grid.
proc snap {value origin pitch} {
  expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}
}

proc place_macro_at {inst x y orient} {
  set x [snap $x $::core_x0 $::site_width]
  set y [snap $y $::core_y0 $::row_height]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
  return $x
}

# A pair stands on its side with the pins of both macros facing a shared
# channel of at least 100 um, which opens toward the map unit. Pairs are laid
# from the east edge westward; the result is where the next pair ends. Pairs
# stand 10 um apart, back to back: the kit's NW.b1 wants 1.8 um between the
# N-wells of two macros, and the gap stays inside their keep-outs.
set channel 100.0
set corridor 40.0
set pair_gap 10.0

proc place_pair {left right east y} {
  set width [expr {[[$left getMaster] getHeight] / double($::dbu)}]
  set x [place_macro_at $right [expr {$east - $width}] $y R270]
  return [expr {[place_macro_at $left [expr {$x - $::channel - $width}] $y R90] - $::pair_gap}]
}

# dump store and map accumulation: four pairs along the south edge, from the
# south-east corner westward, channels open to the north
set dump [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist u_map_unit.u_dump_ram_*.u_macro]
set accumulation [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist u_map_unit.u_acc_ram_*.u_macro]
set east $core_x1
foreach left [lreverse $dump] right [lreverse $accumulation] {
  set east [place_pair $left $right $east $core_y0]
}

# map readout: two pairs in the north-east corner below the corridor that
# takes port B to the AHB slave, channels open to the south
set readout [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist u_map_unit.u_readout_ram_*.u_macro]
set readout_height [expr {[[[lindex $readout 0] getMaster] getWidth] / double($dbu)}]
set y [expr {$core_y1 - $corridor - $readout_height}]
set east $core_x1
foreach {left right} [lreverse $readout] {
  set east [place_pair $right $left $east $y]
}

# beam models: north-west corner, pins facing south to the weight generator
set model [find_macros RM_IHPSG13_1P_64x64_c2_bm_bist u_weight_gen.u_model_ram.u_macro]
set model_height [expr {[[[lindex $model 0] getMaster] getHeight] / double($dbu)}]
place_macro_at [lindex $model 0] $core_x0 [expr {$core_y1 - $model_height}] R0

# KEEP-OUTS
# No cells within 5 um of a macro, and no rows under one.
set halo 5.0
foreach inst [concat $dump $accumulation $readout $model] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
    [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# CLOCK CORNER
# The divider and both glitch-free muxes stand in a fence at the south-west
# corner, next to the clock pins.
set corner_size 50.0
set corner_region [odb::dbRegion_create $block clock_corner]
$corner_region setRegionType EXCLUSIVE
odb::dbBox_create $corner_region [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round(($core_x0 + $corner_size) * $dbu)}] [expr {round(($core_y0 + $corner_size) * $dbu)}]
set corner_group [odb::dbGroup_create $corner_region clock_corner]
set corner_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clock_reset.u_rate_mux.* $name] || [string match u_clock_reset.u_scan_mux.* $name]
      || [string match u_clock_reset.u_divider* $name] || [string match u_clock_reset.divider* $name]} {
    $corner_group addInst $inst
    incr corner_cells
  }
}
if {$corner_cells < 12} {
  error "clock corner: found only $corner_cells divider and mux cells"
}

# PINS
# Sample bus at the centre of the west edge, AHB-Lite and the interrupt in
# the window between the beam model and the readout macros, scan ports in
# the west half of the south edge, and the core clock, its reset and the
# scan clock within 100 um of the south-west corner. Each pin keeps the
# place that the hand-off's pin order gives it (views/pin_order.csv, written
# from the signed-off layout), so that a new netlist leaves the abstract's
# pins where chip integration has them. Pins are 0.2 um wide and reach
# 0.72 um into the die.
set pin_width 0.2
set pin_depth 0.72
set pin_file [open views/pin_order.csv]
set pins_placed 0
foreach line [split [read $pin_file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match side,* $line]} {
    continue
  }
  lassign [split $line ,] side order name direction layer position
  switch $side {
    north {
      set location [list $position [expr {$die_height - $pin_depth / 2}]]
      set size [list $pin_width $pin_depth]
    }
    south {
      set location [list $position [expr {$pin_depth / 2}]]
      set size [list $pin_width $pin_depth]
    }
    west {
      set location [list [expr {$pin_depth / 2}] $position]
      set size [list $pin_depth $pin_width]
    }
    default {
      error "pin order: $name on side $side"
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  incr pins_placed
}
close $pin_file
if {$pins_placed != [llength [$block getBTerms]]} {
  error "pin order: $pins_placed pins placed of [llength [$block getBTerms]] ports"
}

write_checkpoint_files
