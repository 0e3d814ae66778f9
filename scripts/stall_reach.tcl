# Stall reach from the ready register

proc say { text } {
  puts "stall reach: $text"
  flush stdout
}

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default eq "" } {
    error "stall reach: $name is not set"
  }
  return $default
}

proc ps { seconds } {
  format "%+.1f ps" [expr {$seconds * 1e12}]
}

set started [clock seconds]
set netlist [setting STALL_NETLIST]
set spef [setting STALL_SPEF]
set sdc [setting STALL_SDC]
set libraries [setting STALL_LIBS]
set top [setting STALL_TOP terceira_enc]
set ready_name [setting STALL_READY u_out_port.ready_q]
set units [setting STALL_UNITS "u_act_store u_psum"]
set minimum_registers [setting STALL_MIN_REGISTERS 1]
set ::env(SIGNOFF_MODE) [setting STALL_MODE func]
set misses {}

# Check the inputs
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if { ![file readable $file] } {
    error "stall reach: missing input $file"
  }
}

# Read the libraries and the netlist
say "reading [llength $libraries] Liberty files"
foreach library $libraries {
  read_liberty $library
}
say "reading $netlist"
read_verilog $netlist
link_design $top
set unlinked [get_cells -quiet * -filter "is_hierarchical == 0"]
set unlinked [lmap cell $unlinked { expr {[get_property $cell liberty_cell] eq "" ? $cell : [continue]} }]
if { [llength $unlinked] } {
  error "stall reach: [llength $unlinked] instances without a Liberty cell, such as [get_full_name [lindex $unlinked 0]]"
}

# Find the ready register
# Synthesis appends a suffix to a register's name, so the name is matched up to a dollar sign.
set registers [all_registers -cells]
set register_names [dict create]
foreach cell $registers {
  if { ![get_property $cell is_memory] } {
    dict set register_names [get_full_name $cell] 1
  }
}
set pattern "^[string map {. \\. \[ \\\[ \] \\\]} $ready_name](\\$.*)?$"
set ready {}
foreach cell [get_cells -quiet ${ready_name}*] {
  if { [regexp $pattern [get_full_name $cell]] && [dict exists $register_names [get_full_name $cell]] } {
    lappend ready $cell
  }
}
if { [llength $ready] != 1 } {
  error "stall reach: [llength $ready] registers match $ready_name, exactly one must"
}
set ready [lindex $ready 0]
set ready_outputs [get_pins -of_objects $ready -filter "direction == output"]
say "ready register [get_full_name $ready] ([get_property $ready ref_name]), [dict size $register_names] registers in the design"

# Find the clock gates of the stalled macros
# The stall closes the gates of the activation banks and the partial-sum
# regfiles, so every clock pin of a memory macro in the activation store and
# the partial-sum unit must hang on a clock gate that the stall reaches. The
# walk goes up from each pin through clock buffers and inverters, and the
# first other cell must be a clock gate. The parameter SRAM is never stalled,
# and its gate has no stall term, so its unit is not listed.
proc net_driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return ""
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc clock_gate_of { pin } {
  while { 1 } {
    set driver [net_driver $pin]
    if { [llength $driver] != 1 } {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if { [get_property $cell is_clock_gate] } {
      return $cell
    }
    if { ![get_property $cell is_buffer] && ![get_property $cell is_inverter] } {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set required_gates [dict create]
foreach unit $units {
  set macros [get_cells -quiet $unit.* -filter "is_memory == 1"]
  if { ![llength $macros] } {
    error "stall reach: no memory macro in $unit"
  }
  foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      set gate [clock_gate_of $pin]
      if { $gate eq "" } {
        lappend misses "[get_full_name $pin] has no clock gate"
        continue
      }
      dict lappend required_gates [get_full_name $gate] [get_full_name $pin]
    }
  }
}
say "[dict size $required_gates] clock gates feed the macro clock pins of $units"

# Read the parasitics and the constraints
say "reading $spef"
read_spef $spef
set ::clock_tree_built 1
say "reading $sdc in mode $::env(SIGNOFF_MODE)"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Check that the stall cone has parasitics
# The report lists the unannotated drivers, then the partially annotated
# ones. Only drivers in the cone count, and of those only the ones with a
# load: an unused output, such as a full adder's spare carry, has no wire.
proc has_load { name } {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if { $net eq "" } {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] eq "input" } {
      return 1
    }
  }
  return [llength [get_ports -quiet -of_objects $net]]
}
set cone [dict create]
foreach pin [get_fanout -from $ready_outputs -flat] {
  dict set cone [get_full_name $pin] 1
}
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set pattern {^Found (\d+) unannotated drivers\.\n(.*)^Found (\d+) partially unannotated drivers\.\n(.*)$}
if { ![regexp -lineanchor -- $pattern $annotation -> unannotated_count unannotated_text partial_count partial_text] } {
  error "stall reach: the parasitics report has no driver counts"
}
set cone_drivers 0
foreach {count text kind} [list $unannotated_count $unannotated_text unannotated $partial_count $partial_text "partially annotated"] {
  set names [lmap {line name} [regexp -all -inline -line {^ (\S+)$} $text] { set name }]
  if { [llength $names] != $count } {
    error "stall reach: the parasitics report lists [llength $names] of $count $kind drivers"
  }
  set in_cone [lmap name $names { expr {[dict exists $cone $name] && [has_load $name] ? $name : [continue]} }]
  if { [llength $in_cone] } {
    lappend misses "[llength $in_cone] $kind drivers in the stall cone, such as [lindex $in_cone 0]"
  }
  incr cone_drivers [llength $in_cone]
}
say "[dict size $cone] pins in the stall cone, $unannotated_count unannotated and $partial_count partially annotated\
  drivers in the design, $cone_drivers of them in the cone"

# Find every endpoint of the stall
# A timing path ends at the first register or clock gate, so an endpoint of a
# path from the ready register is reached within one cycle.
set ready_clocks [lsort -unique [lmap clock [get_property [get_pins -of_objects $ready -filter "is_clock == 1"] clocks] { get_full_name $clock }]]
if { [llength $ready_clocks] != 1 } {
  error "stall reach: the ready register has the clocks {$ready_clocks}, exactly one expected"
}
say "timing the paths from [get_full_name $ready] on clock $ready_clocks"
set limit 1000000
set paths [find_timing_paths -from $ready -path_delay max -group_path_count $limit -endpoint_path_count 1]
if { [llength $paths] >= $limit } {
  error "stall reach: $limit paths or more, raise the limit"
}
set endpoints [get_fanout -from $ready_outputs -flat -endpoints_only]
if { ![llength $paths] || ![llength $endpoints] } {
  error "stall reach: the ready register reaches no endpoint"
}

# Sort the endpoints
# The ready register's own output also feeds the next flop of its scan chain.
# Pins SI and SE, the kit's scan inputs, are counted apart and left out of
# the slack and the frozen registers.
set timed [dict create]
set counts [dict create data 0 gate 0 macro 0 scan 0 other 0]
set reached_gates [dict create]
set reached_data [dict create]
set worst ""
set lines {}
foreach path $paths {
  set pin [$path pin]
  set name [get_full_name $pin]
  set slack [$path slack]
  dict set timed $name $slack
  if { ![$path is_check] || [$path is_path_delay] } {
    lappend misses "$name is timed by an exception, not by the cycle"
  } elseif { [get_full_name [$path target_clk]] ne $ready_clocks } {
    lappend misses "$name is captured by another clock"
  }
  if { [catch { get_cells -of_objects $pin } cell] || $cell eq "" } {
    set kind other
  } elseif { [get_property $pin lib_pin_name] in {SI SE} } {
    set kind scan
  } elseif { [get_property $cell is_clock_gate] } {
    set kind gate
    dict set reached_gates [get_full_name $cell] $slack
  } elseif { [get_property $cell is_memory] } {
    set kind macro
  } elseif { [dict exists $register_names [get_full_name $cell]] } {
    set kind data
    dict set reached_data [get_full_name $cell] 1
  } else {
    set kind other
  }
  dict incr counts $kind
  lappend lines [list [expr {$slack * 1e12}] $kind $name]
  if { $kind ne "scan" && ($worst eq "" || $slack < [lindex $worst 1]) } {
    set worst [list $name $slack]
  }
}
foreach pin $endpoints {
  if { ![dict exists $timed [get_full_name $pin]] } {
    lappend misses "[get_full_name $pin] is reached but not timed"
  }
}
say "[dict size $timed] timed endpoints, [llength $endpoints] reached:\
  [dict get $counts data] register data, [dict get $counts gate] clock gate enables,\
  [dict get $counts macro] macro pins, [dict get $counts scan] scan inputs, [dict get $counts other] others"
if { [dict get $counts data] + [dict get $counts gate] == 0 } {
  error "stall reach: the stall reaches no register or clock gate"
}

# Write the endpoints by slack
if { [info exists ::env(STALL_ENDPOINTS)] && $::env(STALL_ENDPOINTS) ne "" } {
  set file [open $::env(STALL_ENDPOINTS) w]
  puts $file "# slack_ps kind endpoint"
  foreach line [lsort -real -index 0 $lines] {
    puts $file [format "%9.1f %-5s %s" {*}$line]
  }
  close $file
  say "endpoints written to $::env(STALL_ENDPOINTS)"
}

# Check the clock gates of the stalled macros
set gate_worst ""
set gates_reached 0
dict for {gate pins} $required_gates {
  if { ![dict exists $reached_gates $gate] } {
    lappend misses "clock gate $gate of [join $pins {, }] is not reached within the cycle"
    continue
  }
  incr gates_reached
  set slack [dict get $reached_gates $gate]
  if { $gate_worst eq "" || $slack < [lindex $gate_worst 1] } {
    set gate_worst [list $gate $slack]
  }
}
say "$gates_reached of [dict size $required_gates] macro clock gates reached"
if { $gate_worst ne "" } {
  say "worst macro clock gate slack [ps [lindex $gate_worst 1]] at [lindex $gate_worst 0]"
}

# Count the frozen registers
# A register is frozen when the stall reaches its data pin or the enable of a
# clock gate above it. The walk goes down from each reached gate through
# clock buffers, inverters and further gates.
set frozen $reached_data
set nets {}
foreach gate [dict keys $reached_gates] {
  lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects [get_cells $gate] -filter "direction == output"]]
}
set seen [dict create]
while { [llength $nets] } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if { [dict exists $seen [get_full_name $net]] } {
    continue
  }
  dict set seen [get_full_name $net] 1
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set clock_pin [get_property $load is_clock]
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter]
         || ([get_property $cell is_clock_gate] && $clock_pin) } {
      lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif { $clock_pin && [dict exists $register_names [get_full_name $cell]] } {
      dict set frozen [get_full_name $cell] 1
    }
  }
}
say "[dict size $frozen] registers frozen, [dict size $reached_data] by their data pin, the rest by a clock gate; at least $minimum_registers expected"
if { [dict size $frozen] < $minimum_registers } {
  lappend misses "[dict size $frozen] registers frozen, fewer than $minimum_registers"
}

# Check the slack
if { [lindex $worst 1] < 0 } {
  lappend misses "negative slack [ps [lindex $worst 1]] at [lindex $worst 0]"
}
say "worst setup slack [ps [lindex $worst 1]] at [lindex $worst 0]"

# Report
foreach miss $misses {
  say "MISS $miss"
}
set summary "[dict get $counts data] register data pins, [dict get $counts gate] clock gate enables\
  ($gates_reached of [dict size $required_gates] macro gates), [dict size $frozen] registers frozen,\
  worst slack [ps [lindex $worst 1]] at [lindex $worst 0], [expr {[clock seconds] - $started}] s"
if { [llength $misses] } {
  say "FAIL [llength $misses] misses: $summary"
  exit 1
}
say "PASS $summary"
