# Terceira-ENC timing repair after the clock tree

set block [ord::get_db_block]

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find a free place for a new cell near a point
# Rows are searched outwards from the point for a stretch of sites clear of
# fixed cells and placement blockages. Placed cells there are moved by the
# legalization that follows.
proc free_place { master x y } {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  set best_distance 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if { abs($row_y - $y) > 20000 } {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set height [expr {[$box yMax] - $row_y}]
    set site_x [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16 24 -24} {
      set left [expr {$site_x + $step * $site_width}]
      set right [expr {$left + $width}]
      if { $left < [$box xMin] || $right > [$box xMax] } {
        continue
      }
      set clear 1
      foreach other $fixed {
        lassign $other x0 y0 x1 y1
        if { $left < $x1 && $right > $x0 && $row_y < $y1 && $row_y + $height > $y0 } {
          set clear 0
          break
        }
      }
      if { !$clear } {
        continue
      }
      set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
      if { $best eq "" || $distance < $best_distance } {
        set best [list $left $row_y [$row getOrient]]
        set best_distance $distance
      }
      break
    }
  }
  if { $best eq "" } {
    utl::error FLW 932 "No free place for [$master getName] near ($x, $y)"
  }
  return $best
}

# Add a fixed trunk buffer and its output net
proc trunk_buffer { name master_name x y input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [free_place $master $x $y] left bottom orient
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setOrient $orient
  $buffer setLocation $left $bottom
  $buffer setPlacementStatus FIRM
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  set units [$block getDbUnitsPerMicron]
  utl::report [format "Macro trunk %s (%s) at (%.2f, %.2f) um, fed by %s" $name $master_name \
    [expr {double($left) / $units}] [expr {double($bottom) / $units}] [$input_net getName]]
  return $net
}

# Clock the macros from a trunk planned on the floorplan
# Every macro input holds for 50 ps after its clock, and the registers that
# feed it launch from the leaves of the tree, those behind clock gates
# later still. The macros are clocked ahead of the registers by a trunk of
# fixed buffers that starts beside the clock port, so their inputs need few
# hold buffers and the clock arrives at the same time whatever the placement
# of the logic. The macro inputs have ample setup slack, and read data
# takes 218 ps to leave a macro, so the early clock costs no hold at the
# registers that it feeds.
#
# The macros and the clock port are fixed by the floorplan. The trunk runs
# from the port to a hub on the core's centre line halfway between the
# partial-sum regfiles and the parameter memory. The hub feeds a buffer at
# the centroid of the east macros' clock pins on each side of the centre
# line, and a buffer on the centre line below the banks, which clocks the
# banks' seven gates. Every macro is then three trunk buffers and at most
# one gate from the port.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set sinks {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm port_name
  if { $port_name ne "clk" } {
    utl::error FLW 933 "Macro clock pin [[$iterm getInst] getName] on $port_name has no trunk"
  }
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set macro $inst
  } else {
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if { [$load isInputSignal] && [[[$load getInst] getMaster] isBlock] } {
        set macro [$load getInst]
      }
    }
  }
  lassign [pin_center $iterm] x y
  if { [string match fakeram_256x64 [[$macro getMaster] getName]] } {
    dict lappend sinks banks $iterm
  } else {
    dict lappend sinks [expr {$y > $centre_y ? "east_north" : "east_south"}] $iterm
  }
}

proc centroid { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set port_net [[$block findBTerm clk] getNet]
set root_net [trunk_buffer macro_clock_root BUFx24_ASAP7_75t_L $port_x $port_y $port_net]

set east_x [expr {1 << 62}]
set west_x 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $name eq "fakeregfile_128x64" } {
    set west_x [expr {max($west_x, [$box xMax])}]
  } elseif { $name eq "fakeram_256x128" } {
    set east_x [expr {min($east_x, [$box xMin])}]
  }
}
set hub_net [trunk_buffer macro_clock_hub BUFx24_ASAP7_75t_L [expr {($west_x + $east_x) / 2}] $centre_y $root_net]

foreach group {banks east_north east_south} {
  if { ![dict exists $sinks $group] } {
    utl::error FLW 934 "No macro clock pin in group $group"
  }
  set pins [dict get $sinks $group]
  lassign [centroid $pins] x y
  if { $group eq "banks" } {
    set y $centre_y
    set master BUFx24_ASAP7_75t_L
  } else {
    set master BUFx16f_ASAP7_75t_L
  }
  set group_net [trunk_buffer macro_clock_$group $master $x $y $hub_net]
  foreach iterm $pins {
    $iterm connect $group_net
    utl::report "Clocked [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $group"
  }
}

# Give the macro gates a strong drive
# Each gate drives a macro clock pin of 25 fF beside it, where the gate of
# the netlist gives a slew of 87 ps at FF.
foreach entry $::macro_clock_pins {
  set inst [[lindex $entry 0] getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Keep the trunk out of repair
foreach inst [$block getInsts] {
  if { [string match macro_clock_* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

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
