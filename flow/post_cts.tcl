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

# Find the tree net a number of buffers below the clock port
# A net that lies higher already is returned as it is.
proc tree_net_at_depth { net depth } {
  set chain [list $net]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend chain $net
  }
  set index [expr {max(0, [llength $chain] - 1 - $depth)}]
  return [lindex $chain $index]
}

# Branch a clock pin off a tree net through a buffer of its own
# The buffer sits beside the net's load nearest to the pin, so the tree net
# gains only a short stub and keeps its delay to the registers.
proc branch_off { iterm feed master name } {
  set block [ord::get_db_block]
  lassign [pin_center $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach load [$feed getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    lassign [pin_center $load] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $load
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  if { [$iterm getNet] ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  lassign [pin_center $best] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report [format "Clocked %s/%s from %s through %s, %.1f um from the pin" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$feed getName] [$buffer getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Clock the macros ahead of the registers
# Every macro input holds for 50 ps after its clock, and the registers that
# feed it launch from the leaves of the tree, those behind clock gates
# later still. Each macro clock branches off the tree a few buffers below
# the port, through a buffer of its own, so it arrives ahead of the
# registers. Its inputs then need fewer hold buffers and its read data
# leaves earlier. The macro inputs have ample setup slack, and read data
# takes 218 ps to leave a macro, so the early clock costs no hold at the
# registers that it feeds.
set macro_depth $::env(MACRO_CLOCK_DEPTH)

# Hang the ungated macro clock pins on the register tree
# The nearest leaf buffer gives the branch its tree.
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
  set leaf_net [[$best findITerm Y] getNet]
  branch_off $iterm [tree_net_at_depth $leaf_net $macro_depth] [$best getMaster] "macro_clock_$index"
  incr index
}

# Tell a clock net that reaches a macro, through the tree's buffers
proc clocks_macro { net } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] } {
        return 1
      }
      if { [string match BUF* [$master getName]] } {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# Branch the clock gates of the macros off the tree
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![clocks_macro [[$inst findITerm GCLK] getNet]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set leaf_net [$clock_pin getNet]
  set feed [tree_net_at_depth $leaf_net $macro_depth]
  branch_off $clock_pin $feed [[[net_driver $leaf_net] getInst] getMaster] "macro_clock_$index"
  incr index
  incr moved
}
utl::report "Branched $moved macro clock gates off the tree"

global_connect
detailed_placement

# Order the scan chains by clock leaf
source $::env(SCAN_REORDER_TCL)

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
