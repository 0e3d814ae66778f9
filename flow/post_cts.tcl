# Terceira-ENC timing repair after the clock tree

set block [ord::get_db_block]

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Find the leaf buffers of a clock tree
# A leaf buffer drives register clock pins. The walk goes down from the
# clock port through buffers and inverters and stops at clock gates.
proc leaf_buffers { port_name } {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        continue
      }
      if { [$iterm isClocked] } {
        set driver [net_driver $net]
        if { $driver ne "" && [lsearch -exact $leaves [$driver getInst]] < 0 } {
          lappend leaves [$driver getInst]
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $leaves
}

# Hang the ungated macro clock pins on the register tree
# Each pin gets a buffer of its own beside it, fed from the net that feeds
# the nearest leaf buffer, so the macro is clocked at the depth of the
# registers around it.
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm port_name
  lassign [pin_center $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $port_name] {
    if { [[$leaf getMaster] getType] ne "CORE" } {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 931 "No leaf buffer on the $port_name tree"
  }
  set feed ""
  foreach leaf_pin [$best getITerms] {
    if { [$leaf_pin isInputSignal] && [$leaf_pin getNet] ne "NULL" } {
      set feed [$leaf_pin getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  foreach buffer_pin [$buffer getITerms] {
    if { [$buffer_pin isInputSignal] } {
      $buffer_pin connect $feed
    } elseif { [$buffer_pin isOutputSignal] } {
      $buffer_pin connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report [format "Clocked %s/%s from %s, beside leaf %s %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}
global_connect
detailed_placement

# Read the constraints again with the tree built
# Port budgets and clock latencies then count from the real tree.
set ::clock_tree_built 1
read_sdc $::env(TERCEIRA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
