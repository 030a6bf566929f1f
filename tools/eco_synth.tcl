# Synthesis for the ECO: the release's script (synth.tcl) unchanged, with its
# synthesize step wrapped. Run on the release's RTL with SYNTH_CHOICES set, it
# also writes how each operator was built (report_choices); run on the
# patched RTL with SYNTH_LIKE naming that file, it builds the operators that
# it finds unchanged as the release's run did (synthesize -like), so that
# the patched netlist may keep the release's multipliers and adders.
# SYNTH_EXTRA adds further options to the synthesis step.
rename synthesize release_synthesize
proc synthesize {args} {
  if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend args -like $::env(SYNTH_LIKE)
  }
  if {[info exists ::env(SYNTH_EXTRA)] && $::env(SYNTH_EXTRA) ne ""} {
    lappend args {*}$::env(SYNTH_EXTRA)
  }
  release_synthesize {*}$args
  if {[info exists ::env(SYNTH_CHOICES)] && $::env(SYNTH_CHOICES) ne ""} {
    report_choices > $::env(SYNTH_CHOICES)
  }
}
source [file join [file dirname [info script]] synth.tcl]
