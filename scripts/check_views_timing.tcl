# ROUTED NETLIST
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design dunajec_bf

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set failures {}

# STANDALONE SDC
# Any name that matches nothing fails the make target through its log.
read_sdc $::env(VIEW_SDC)
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  lappend failures "$::env(VIEW_SDC) defines no clock"
}
puts "constraints: clocks $clocks"

# TIMING MODELS
# Each model is one cell, dunajec_bf, with a pin for every port of the
# netlist in the same direction and no other pin.
foreach model $::env(VIEW_MODELS) {
  read_liberty $model
  set file [open $model]
  set found [regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} [read $file 4096] -> library_name]
  close $file
  if {!$found} {
    lappend failures "$model names no library"
    continue
  }
  set cell [get_lib_cells -quiet $library_name/dunajec_bf]
  if {![llength $cell]} {
    lappend failures "$model has no cell dunajec_bf"
    continue
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend failures "$model: port $name has no pin"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend failures "$model: pin $name is [dict get $pins $name], the port $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend failures "$model: pin $name is no port of the netlist"
    }
  }
  puts "model $library_name: [dict size $pins] pins"
}

foreach failure $failures {
  puts "FAIL views: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS views: $::env(VIEW_SDC) and [llength $::env(VIEW_MODELS)] models read on [dict size $ports] ports"
