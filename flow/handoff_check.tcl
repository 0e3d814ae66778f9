# Terceira-ENC hand-off timing models

# Read the expected signal pins
set expected {}
set pin_file [open $::env(HANDOFF_PINS)]
while {[gets $pin_file line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line name direction layer edge
  if {$edge ne "area"} {
    dict set expected $name [string tolower $direction]
  }
}
close $pin_file

# Hold each model to them
set failures 0
foreach library_file $::env(HANDOFF_LIBS) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $library_file
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} {
      set cell [get_lib_cells [get_name $library]/$::env(DESIGN_NAME)]
    }
  }
  set found {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      dict set found [get_name $pin] [get_property $pin direction]
    }
  }
  set missing [lmap name [dict keys $expected] {
    expr {[dict exists $found $name] ? [continue] : $name}
  }]
  set wrong [lmap name [dict keys $found] {
    expr {[dict exists $expected $name] && [dict get $expected $name] eq [dict get $found $name] ? [continue] : $name}
  }]
  puts "handoff check: [file tail $library_file] cell [get_name $cell], [dict size $found] pins,\
    [llength $missing] missing, [llength $wrong] extra or of another direction"
  if {[llength $missing] || [llength $wrong]} {
    puts "handoff check: FAIL [file tail $library_file]: [lrange [concat $missing $wrong] 0 9]"
    incr failures
  }
}
if {$failures} {
  error "handoff check: $failures of [llength $::env(HANDOFF_LIBS)] models FAIL"
}
puts "handoff check: PASS"
