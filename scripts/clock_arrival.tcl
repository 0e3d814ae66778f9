# Macro clock arrival

set report "clock arrival"
set prefix CLOCK
source [file join [file dirname [info script]] routed_design.tcl]

# Report the early arrival at every macro clock pin
set macros [get_cells -filter "ref_name =~ fake*"]
if { [llength $macros] != 10 } {
  error "clock arrival: [llength $macros] macros, not 10"
}
set count 0
foreach macro [lsort [lmap cell $macros { get_full_name $cell }]] {
  foreach pin [get_pins -quiet $macro/*clk] {
    set arrival [get_property $pin arrival_min_rise]
    if { $arrival eq "" || [string is alpha $arrival] } {
      error "clock arrival: no arrival at [get_full_name $pin]"
    }
    say [format "%s macro %s %.1f ps" $corner [get_full_name $pin] $arrival]
    incr count
  }
}
if { $count != 12 } {
  error "clock arrival: $count macro clock pins, not 12"
}

# Report the early arrival at the core clock's registers
set sum 0
set registers 0
set earliest ""
set latest ""
foreach pin [all_registers -clock_pins -clock clk] {
  if { [string match fake* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set arrival [get_property $pin arrival_min_rise]
  if { $arrival eq "" || [string is alpha $arrival] } {
    continue
  }
  set sum [expr {$sum + $arrival}]
  incr registers
  if { $earliest eq "" || $arrival < $earliest } {
    set earliest $arrival
  }
  if { $latest eq "" || $arrival > $latest } {
    set latest $arrival
  }
}
if { $registers == 0 } {
  error "clock arrival: no clocked register"
}
say [format "%s registers of clk: %d, earliest %.1f ps, mean %.1f ps, latest %.1f ps" \
  $corner $registers $earliest [expr {$sum / $registers}] $latest]
