# Synthesis built like an earlier run

# Take the words of synth.tcl, and two of this script's own: choices FILE
# writes the run's choices for a later run, like FILE builds the operators as
# the run that wrote FILE did, so that a netlist after a small change of the
# RTL stays close enough to the earlier one for a proof between them.
set choices ""
set like ""
set words {}
set index 0
while {$index < [llength $argv]} {
  set word [lindex $argv $index]
  if {$word eq "--"} {
    lappend words {*}[lrange $argv $index end]
    break
  }
  set value [lindex $argv [expr {$index + 1}]]
  switch -- $word {
    choices { set choices $value }
    like { set like $value }
    default { lappend words $word $value }
  }
  incr index 2
}
set argv $words

# Build like the earlier run
if {$like ne ""} {
  rename synthesize synthesize_as_read
  proc synthesize {args} {
    synthesize_as_read {*}$args -like $::like
  }
}

source [file join [file dirname [info script]] synth.tcl]

# Write the choices
if {$choices ne ""} {
  report_choices > $choices
}
