# Terceira-ENC placed-design audit

# Load the placed database with the project's constraints in one mode
set mode $::env(SIGNOFF_MODE)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set failures {}

# Read the constraints, keeping every message
set sdc_log [sta::with_output_to_variable sdc_text {
  read_sdc $::env(TERCEIRA_SDC)
}]
foreach line [split $sdc_text "\n"] {
  if {[regexp -nocase {not found|matched nothing|no objects matched|^\[ERROR} $line]} {
    lappend failures "$mode sdc: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Check for unconstrained endpoints, unclocked registers and loops
set setup_log [sta::with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks
}]
# An asynchronous input's first flop has only its set_max_delay bound and
# no hold check, so an endpoint counts as unconstrained only without a setup path
# Spare flops have their clock tied low, which this timer counts as
# unclocked. Their clock pins are counted apart, and any other unclocked pin
# fails.
set spare_pattern "$::env(SPARE_PREFIX)*"
set listing ""
set unclocked_declared 0
set unclocked_listed 0
set spare_clocks 0
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning: There (is|are) ([0-9]+) (.*)\.$} $line match verb count what]} {
    set listing $what
    if {$what eq "unclocked register/latch pins"} {
      set unclocked_declared $count
    } elseif {$what ne "unconstrained endpoints"} {
      lappend failures "$mode check_setup: $line"
    }
  } elseif {$listing eq "unconstrained endpoints" && [regexp {^\s+(\S+)$} $line match pin]} {
    if {[llength [find_timing_paths -to [get_pins $pin] -path_delay max]] == 0} {
      lappend failures "$mode unconstrained endpoint: $pin"
    }
  } elseif {$listing eq "unclocked register/latch pins" && [regexp {^\s+(\S+)$} $line match pin]} {
    incr unclocked_listed
    if {[string match $spare_pattern $pin]} {
      incr spare_clocks
    } else {
      lappend failures "$mode unclocked register pin: $pin"
    }
  } elseif {[string trim $line] ne ""} {
    set listing ""
  }
}
if {$unclocked_listed != $unclocked_declared} {
  lappend failures "$mode check_setup: $unclocked_declared unclocked register pins declared, $unclocked_listed listed"
}
puts "$mode: check_setup\n$setup_text"
puts "$mode: $spare_clocks unclocked register pins of spare flops, [expr {$unclocked_listed - $spare_clocks}] others"

# Check the placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "$mode placement: $message"
}

# Check the macros: placed, fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "$mode: [llength $macros] macros checked"

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins are not connected"
}

# Report and fail on any finding
foreach failure $failures {
  puts "AUDIT FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "place audit $mode: FAIL ([llength $failures] findings)"
  exit 1
}
puts "place audit $mode: PASS"
