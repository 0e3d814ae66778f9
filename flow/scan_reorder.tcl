# Terceira-ENC scan chain order along the clock tree

# The chains are stitched by location before the clock tree exists. A link
# between flops of two leaves carries the derated delay of the clock paths
# that the leaves do not share into the hold check at SI. Links within a leaf
# or between leaves of one parent buffer needed no hold buffer, links between
# farther leaves mostly did. Once the tree is built, each chain is reordered
# along the tree, so that the flops of one leaf follow each other, and the
# leaves of one parent and of one grandparent too.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc scan_flop_of { iterm } {
  set inst [$iterm getInst]
  if { [string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI" } {
    return $inst
  }
  return ""
}

# Find the next flop of a chain from a net
# Buffers and inverters that repair put on a QN net are followed to the SI
# they serve. The new stitch joins SI to QN straight, so each link inverts
# once, as the stitch made it.
proc next_scan_flop { net } {
  set nets [list $net]
  set seen {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend seen [$net getName]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set flop [scan_flop_of $iterm]
      if { $flop ne "" } {
        return $flop
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] || [string match INV* $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" && [lsearch -exact $seen [$output getName]] < 0 } {
          lappend nets $output
        }
      }
    }
  }
  return ""
}

proc clock_leaf { inst } {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Find the tree net above a clock net, through a buffer or a clock gate
proc tree_parent { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      return [[$inst findITerm A] getNet]
    }
    if { [string match ICG* $master] } {
      return [[$inst findITerm CLK] getNet]
    }
  }
  return ""
}

# Name the tree net a number of levels above a flop's clock pin
proc tree_key { inst levels } {
  set net [[$inst findITerm CLK] getNet]
  for { set level 0 } { $level < $levels } { incr level } {
    set parent [tree_parent $net]
    if { $parent eq "" } {
      break
    }
    set net $parent
  }
  return [$net getName]
}

# Order flops along the tree
# The flops are grouped under the tree net a number of levels above their
# clock pins, the groups ordered by their flops' mean position in the old
# chain, and each group ordered the same way one level lower. Flops of one
# leaf keep their old order.
proc tree_order { flops positions levels } {
  if { $levels < 0 } {
    return $flops
  }
  set members [dict create]
  foreach flop $flops {
    dict lappend members [tree_key $flop $levels] $flop
  }
  set keys {}
  dict for {key group} $members {
    set sum 0
    foreach flop $group {
      incr sum [dict get $positions [$flop getName]]
    }
    lappend keys [list [expr {double($sum) / [llength $group]}] $key]
  }
  set order {}
  foreach key [lsort -real -index 0 $keys] {
    lappend order {*}[tree_order [dict get $members [lindex $key 1]] $positions [expr {$levels - 1}]]
  }
  return $order
}

proc chain_wire { chain } {
  set wire 0
  for { set index 1 } { $index < [llength $chain] } { incr index } {
    lassign [[lindex $chain [expr {$index - 1}]] getLocation] x0 y0
    lassign [[lindex $chain $index] getLocation] x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $wire
}

proc leaf_steps { chain } {
  set steps 0
  for { set index 1 } { $index < [llength $chain] } { incr index } {
    if { [clock_leaf [lindex $chain [expr {$index - 1}]]] ne [clock_leaf [lindex $chain $index]] } {
      incr steps
    }
  }
  return $steps
}

# Reorder each chain
# The last flop stays last, since the stitch chose it to end the chain off a
# synchronizer's first stage.
set total_before 0
set total_after 0
set index 0
while { 1 } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if { $scan_in eq "NULL" } {
    break
  }
  set chain {}
  set flop [next_scan_flop [$scan_in getNet]]
  if { $flop eq "" } {
    utl::error FLW 941 "scan_in\[$index\] reaches no scan flop"
  }
  set head_net [[$flop findITerm SI] getNet]
  while { $flop ne "" } {
    if { [llength $chain] > 20000 } {
      utl::error FLW 942 "Chain $index does not end"
    }
    lappend chain $flop
    set flop [next_scan_flop [[$flop findITerm QN] getNet]]
  }
  set last [lindex $chain end]

  set positions [dict create]
  set position 0
  foreach flop $chain {
    dict set positions [$flop getName] $position
    incr position
  }
  set order [tree_order [lrange $chain 0 end-1] $positions 2]
  lappend order $last

  # Stitch the new order
  set previous $head_net
  foreach flop $order {
    set si [$flop findITerm SI]
    if { [$si getNet] ne $previous } {
      $si disconnect
      $si connect $previous
    }
    set previous [[$flop findITerm QN] getNet]
  }

  set steps_before [leaf_steps $chain]
  set steps_after [leaf_steps $order]
  incr total_before $steps_before
  incr total_after $steps_after
  utl::report [format "Chain %d: %d flops, steps between leaves %d -> %d, wire %.0f -> %.0f um" \
    $index [llength $order] $steps_before $steps_after \
    [expr {double([chain_wire $chain]) / $dbu}] [expr {double([chain_wire $order]) / $dbu}]]
  incr index
}
if { $index != 8 } {
  utl::error FLW 943 "Found $index scan chains, not 8"
}
utl::report "Scan chains reordered by clock leaf: $total_before steps between leaves before, $total_after after"

# Remove buffers and inverters that no longer drive anything
set removed 1
set count 0
while { $removed } {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match BUF* $master] && ![string match INV* $master] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 && [llength [$output getBTerms]] == 0 && [$output getSigType] ne "CLOCK" } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set removed 1
      incr count
    }
  }
}
utl::report "Removed $count buffers and inverters left without loads"
