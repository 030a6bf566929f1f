# LIBRARIES
# Each corner named in CORNERS gets its own Liberty list (LIBS_slow and so
# on) and its own SPEF, so that no view mixes the corners' delays.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set corners $::env(CORNERS)
set views_dir $::env(VIEWS_DIR)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $::env(INPUT)
set block [ord::get_db_block]

# PARASITICS
proc read_corner_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::views_dir/dunajec_bf_$corner.spef
  }
}

# FIRST LINE
# A view's first line says what wrote it. A comment that the writer put
# there itself is replaced, so that the line names this project's script.
proc mark_generated {path line} {
  set source [open $path]
  set first [gets $source]
  set marked [open $path.marked w]
  puts $marked $line
  if {![regexp {^(#|/\*|//)} $first]} {
    puts $marked $first
  }
  chan copy $source $marked
  close $source
  close $marked
  file rename -force $path.marked $path
}
