# Stall reach from the stall registers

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

proc fail_now { text } {
  say "MISS $text"
  say "FAIL 1 misses: $text"
  exit 1
}

set started [clock seconds]
set netlist [setting STALL_NETLIST]
set spef [setting STALL_SPEF]
set sdc [setting STALL_SDC]
set libraries [setting STALL_LIBS]
set top [setting STALL_TOP terceira_enc]
set ready_name [setting STALL_READY u_out_port.ready_copy]
set full_name [setting STALL_FULL u_out_port.almost_full_copy]
set copies_expected [setting STALL_COPIES 9]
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

# Find the copies of the stall registers
# Each region has an almost-full copy and a ready copy, and its stall is formed
# from the two in one gate. Copies are told apart by an index in brackets, and
# synthesis appends a suffix to a register's name, so a name is matched up to
# the index and a dollar sign. A single pair without an index is one region.
set registers [all_registers -cells]
set register_names [dict create]
foreach cell $registers {
  if { ![get_property $cell is_memory] } {
    dict set register_names [get_full_name $cell] 1
  }
}

proc find_copies { name } {
  set pattern "^[string map {. \\. \[ \\\[ \] \\\]} $name](\\\[(\[0-9\]+)\\\])?(\\$.*)?$"
  set copies [dict create]
  foreach cell [get_cells -quiet ${name}*] {
    set full [get_full_name $cell]
    if { ![regexp $pattern $full -> - index] || ![dict exists $::register_names $full] } {
      continue
    }
    if { [dict exists $copies $index] } {
      fail_now "two registers match $name with index '$index': [get_full_name [dict get $copies $index]] and $full"
    }
    dict set copies $index $cell
  }
  return $copies
}

set ready_copies [find_copies $ready_name]
set full_copies [find_copies $full_name]
foreach {term name copies} [list ready $ready_name $ready_copies almost-full $full_name $full_copies] {
  if { ![dict size $copies] } {
    fail_now "no register matches $name, the $term copies"
  }
  if { [dict size $copies] != $copies_expected } {
    lappend misses "[dict size $copies] $term copies match $name, $copies_expected expected"
  }
}
set regions [lsort -dictionary -unique [concat [dict keys $ready_copies] [dict keys $full_copies]]]
foreach region $regions {
  foreach {term copies} [list ready $ready_copies almost-full $full_copies] {
    if { ![dict exists $copies $region] } {
      lappend misses "region '$region' has no $term copy"
    }
  }
}
say "[dict size $ready_copies] ready copies ($ready_name) and [dict size $full_copies] almost-full copies ($full_name)\
  in [llength $regions] regions, [dict size $register_names] registers in the design"

# List every copy with its region
set copies {}
foreach region $regions {
  foreach copies_of_term [list $ready_copies $full_copies] {
    if { [dict exists $copies_of_term $region] } {
      lappend copies [list $region [dict get $copies_of_term $region]]
    }
  }
}
set copy_outputs {}
foreach copy $copies {
  lappend copy_outputs {*}[get_pins -of_objects [lindex $copy 1] -filter "direction == output"]
}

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
foreach pin [get_fanout -from $copy_outputs -flat] {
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

# Time every copy
# A timing path ends at the first register or clock gate, so an endpoint of a
# path from a copy is reached within one cycle. Each copy is timed on its own,
# and an endpoint keeps its worst slack over the copies.
# The copies' own outputs also feed the next flops of their scan chains. Pins
# SI and SE, the kit's scan inputs, are counted apart and left out of the
# slack, the regions and the frozen registers.
proc endpoint_kind { pin } {
  if { [catch { get_cells -of_objects $pin } cell] || $cell eq "" } {
    return other
  }
  if { [get_property $pin lib_pin_name] in {SI SE} } {
    return scan
  }
  if { [get_property $cell is_clock_gate] } {
    return gate
  }
  if { [get_property $cell is_memory] } {
    return macro
  }
  if { [dict exists $::register_names [get_full_name $cell]] } {
    return data
  }
  return other
}

set limit 1000000
set copy_clock ""
set timed [dict create]
set kinds [dict create]
set region_of [dict create]
set reached_by [dict create]
foreach copy $copies {
  lassign $copy region cell
  set copy_name [get_full_name $cell]
  set clocks [lsort -unique [lmap clock [get_property [get_pins -of_objects $cell -filter "is_clock == 1"] clocks] { get_full_name $clock }]]
  if { [llength $clocks] != 1 } {
    lappend misses "$copy_name has the clocks {$clocks}, exactly one expected"
    continue
  }
  if { $copy_clock eq "" } {
    set copy_clock $clocks
  } elseif { $clocks ne $copy_clock } {
    lappend misses "$copy_name is on clock $clocks, the other copies on $copy_clock"
  }

  set paths [find_timing_paths -from $cell -path_delay max -group_path_count $limit -endpoint_path_count 1]
  if { [llength $paths] >= $limit } {
    error "stall reach: $limit paths or more from $copy_name, raise the limit"
  }
  set endpoints [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -endpoints_only]
  set copy_timed [dict create]
  set copy_worst ""
  foreach path $paths {
    set pin [$path pin]
    set name [get_full_name $pin]
    set slack [$path slack]
    dict set copy_timed $name 1
    if { ![$path is_check] || [$path is_path_delay] } {
      lappend misses "$name is timed from $copy_name by an exception, not by the cycle"
    } elseif { [get_full_name [$path target_clk]] ne $clocks } {
      lappend misses "$name is captured by another clock than $copy_name"
    }
    if { ![dict exists $kinds $name] } {
      dict set kinds $name [endpoint_kind $pin]
    }
    if { [dict get $kinds $name] eq "scan" } {
      continue
    }
    dict set reached_by $copy_name $name 1
    dict lappend region_of $name $region
    if { ![dict exists $timed $name] || $slack < [lindex [dict get $timed $name] 0] } {
      dict set timed $name [list $slack $copy_name]
    }
    if { $copy_worst eq "" || $slack < [lindex $copy_worst 1] } {
      set copy_worst [list $name $slack]
    }
  }
  foreach pin $endpoints {
    if { ![dict exists $copy_timed [get_full_name $pin]] } {
      lappend misses "[get_full_name $pin] is reached from $copy_name but not timed"
    }
  }
  if { $copy_worst eq "" } {
    lappend misses "$copy_name reaches no endpoint"
    say "copy $copy_name, region '$region': no endpoint"
    continue
  }
  say "copy $copy_name, region '$region': [dict size [dict get $reached_by $copy_name]] endpoints,\
    worst [ps [lindex $copy_worst 1]] at [lindex $copy_worst 0]"
}

# Check the regions
# Both copies of a region meet in the gate that forms its stall, so they
# reach the same endpoints, and no endpoint hears two regions.
foreach region $regions {
  if { ![dict exists $ready_copies $region] || ![dict exists $full_copies $region] } {
    continue
  }
  set ready_reach [get_full_name [dict get $ready_copies $region]]
  set full_reach [get_full_name [dict get $full_copies $region]]
  foreach {one other} [list $ready_reach $full_reach $full_reach $ready_reach] {
    if { ![dict exists $reached_by $one] } {
      continue
    }
    set apart {}
    foreach name [dict keys [dict get $reached_by $one]] {
      if { ![dict exists $reached_by $other] || ![dict exists [dict get $reached_by $other] $name] } {
        lappend apart $name
      }
    }
    if { [llength $apart] } {
      lappend misses "$one reaches [llength $apart] endpoints that $other does not, such as [lindex $apart 0]"
    }
  }
}
set shared {}
dict for {name endpoint_regions} $region_of {
  set endpoint_regions [lsort -unique $endpoint_regions]
  if { [llength $endpoint_regions] > 1 } {
    lappend shared [list $name $endpoint_regions]
  }
}
if { [llength $shared] } {
  lappend misses "[llength $shared] endpoints are reached from more than one region, such as\
    [lindex $shared 0 0] from regions [join [lindex $shared 0 1] {, }]"
}

# Sort the endpoints
set counts [dict create data 0 gate 0 macro 0 scan 0 other 0]
set reached_gates [dict create]
set reached_data [dict create]
set worst ""
set lines {}
dict for {name kind} $kinds {
  dict incr counts $kind
  if { $kind eq "scan" } {
    continue
  }
  lassign [dict get $timed $name] slack copy_name
  set cell [get_full_name [get_cells -of_objects [get_pins $name]]]
  if { $kind eq "gate" } {
    dict set reached_gates $cell $slack
  } elseif { $kind eq "data" } {
    dict set reached_data $cell 1
  }
  lappend lines [list [expr {$slack * 1e12}] $kind $name $copy_name]
  if { $worst eq "" || $slack < [lindex $worst 1] } {
    set worst [list $name $slack $copy_name]
  }
}
say "[dict size $kinds] endpoints timed and reached:\
  [dict get $counts data] register data, [dict get $counts gate] clock gate enables,\
  [dict get $counts macro] macro pins, [dict get $counts scan] scan inputs, [dict get $counts other] others"
if { [dict get $counts data] + [dict get $counts gate] == 0 } {
  fail_now "the stall reaches no register or clock gate"
}

# Write the endpoints by slack
if { [info exists ::env(STALL_ENDPOINTS)] && $::env(STALL_ENDPOINTS) ne "" } {
  set file [open $::env(STALL_ENDPOINTS) w]
  puts $file "# slack_ps kind endpoint copy"
  foreach line [lsort -real -index 0 $lines] {
    puts $file [format "%9.1f %-5s %s %s" {*}$line]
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
say "worst setup slack [ps [lindex $worst 1]] at [lindex $worst 0] from [lindex $worst 2]"

# Report
foreach miss $misses {
  say "MISS $miss"
}
set summary "[llength $regions] regions ([dict size $ready_copies] ready and [dict size $full_copies] almost-full copies),\
  [dict get $counts data] register data pins, [dict get $counts gate] clock gate enables\
  ($gates_reached of [dict size $required_gates] macro gates), [dict size $frozen] registers frozen,\
  worst slack [ps [lindex $worst 1]] at [lindex $worst 0] from [lindex $worst 2], [expr {[clock seconds] - $started}] s"
if { [llength $misses] } {
  say "FAIL [llength $misses] misses: $summary"
  exit 1
}
say "PASS $summary"
