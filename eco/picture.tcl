read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

# The register bank's corner of the die around the ECO's cells: the cells'
# outlines, with the new cells and the wires of the nets whose pins changed
# highlighted; other wires would hide them.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

set xs {}
set ys {}
set changes [open $::env(CHANGES)]
foreach line [split [read $changes] \n] {
  lassign $line kind name
  if {$kind eq "added"} {
    select -type Inst -name $name -highlight 1
    lassign [lrange $line 3 4] x y
    lappend xs $x
    lappend ys $y
  } elseif {$kind eq "touched"} {
    select -type Net -name $name -highlight 0
  }
}
close $changes
if {$xs eq ""} {
  error "eco picture: no added cell in $::env(CHANGES)"
}
set margin 60
set left [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}]
set bottom [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}]
set right [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
set top [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
save_image -area [list $left $bottom $right $top] -width 600 $::env(PICTURE)
exit
