# Terceira-ENC scan chain order by clock leaf

# The chains are stitched by location before the clock tree exists. A link
# between flops of two leaves carries the skew between the leaves into the
# hold check at SI, and nearly every such link needed hold buffers. Once the
# tree is built, each chain is reordered so that the flops of one leaf follow
# each other, and only the steps between leaves cross a skew.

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
# Leaves keep the order of their flops' mean position in the old chain, and
# each leaf keeps its flops' old order. The last flop stays last, since the
# stitch chose it to end the chain off a synchronizer's first stage.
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
  foreach flop [lrange $chain 0 end-1] {
    dict lappend positions [clock_leaf $flop] $position
    incr position
  }
  set keys {}
  foreach leaf [dict keys $positions] {
    set sum 0
    foreach value [dict get $positions $leaf] {
      incr sum $value
    }
    lappend keys [list [expr {double($sum) / [llength [dict get $positions $leaf]]}] $leaf]
  }
  set members [dict create]
  foreach flop [lrange $chain 0 end-1] {
    dict lappend members [clock_leaf $flop] $flop
  }
  set order {}
  foreach key [lsort -real -index 0 $keys] {
    lappend order {*}[dict get $members [lindex $key 1]]
  }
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
