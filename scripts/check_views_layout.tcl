# LIBRARIES, ABSTRACT AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(VIEW_LEF)
read_verilog $::env(VIEW_NETLIST)
link_design dunajec_bf

set block [ord::get_db_block]
set master [[ord::get_db] findMaster dunajec_bf]
set failures {}
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  puts "FAIL abstract: no block dunajec_bf in $::env(VIEW_LEF)"
  exit 1
}

# PINS AGAINST PORTS
# Every port of the netlist is a pin of the abstract with the same
# direction, and the abstract has no signal pin more.
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set pins [$mterm getName] $mterm
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    lappend failures "port $name has no pin in the abstract"
    continue
  }
  set mterm [dict get $pins $name]
  dict unset pins $name
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend failures "pin $name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the netlist"
  }

  # antenna areas: a gate behind each input that drives anything, a
  # diffusion behind each output
  set loads [llength [[$bterm getNet] getITerms]]
  set gate 0.0
  if {[$mterm hasDefaultAntennaModel]} {
    foreach area [[$mterm getDefaultAntennaModel] getGateArea] {
      set gate [expr {$gate + [lindex $area 0]}]
    }
  }
  set diffusion 0.0
  foreach area [$mterm getDiffArea] {
    set diffusion [expr {$diffusion + [lindex $area 0]}]
  }
  if {[$bterm getIoType] eq "INPUT" && $loads && $gate <= 0} {
    lappend failures "input $name drives $loads pins but has no antenna gate area"
  }
  if {[$bterm getIoType] eq "OUTPUT" && $diffusion <= 0} {
    lappend failures "output $name has no antenna diffusion area"
  }
}
dict for {name mterm} $pins {
  lappend failures "pin $name of the abstract is no port of the netlist"
}

# SUPPLY PINS
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    lappend failures "no $type pin $name"
    continue
  }
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers [[$box getTechLayer] getName]
    }
  }
  if {[dict keys $layers] ne "TopMetal1"} {
    lappend failures "supply pin $name lies on [dict keys $layers], not on TopMetal1 alone"
  }
}

# OBSTRUCTIONS
# Each layer that the routed block uses is blocked over the whole outline.
set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  if {$layer ni $blocked} {
    lappend failures "no obstruction over the whole block on $layer"
  }
}

foreach failure $failures {
  puts "FAIL abstract: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS abstract: [llength [$block getBTerms]] pins match the netlist's ports, supplies on TopMetal1, [llength $blocked] layers blocked"
