# Terceira-ENC clock tree preparation

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is that of the thin lower layers, and clock
# nets are routed on M4 to M7.
set_wire_rc -clock -layer M5

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move every clock gate to its loads
# A gate that clocks a macro goes beside the macro's clock pin, any other
# to the middle of its registers. Placement puts a gate near its enable
# logic, and the gated clock net would otherwise cross that distance to the
# registers.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated eq "NULL" } {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  set macro_pin ""
  foreach iterm [$gated getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set macro_pin $iterm
    }
    lassign [pin_center $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if { $loads == 0 } {
    continue
  }
  if { $macro_pin ne "" } {
    lassign [pin_center $macro_pin] x y
  } else {
    set x [expr {$sum_x / $loads}]
    set y [expr {$sum_y / $loads}]
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  incr moved
}
utl::report "Moved $moved clock gates to their loads"

# Take the macro clocks off the clock nets
# The tree builder would balance them with the registers. They are clocked
# after the tree by a trunk of their own, planned from the floorplan, which
# takes every ungated macro clock pin and the clock pin of every gate that
# clocks a macro.
proc drives_macro { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}

set ::macro_clock_pins {}
foreach net [$block getNets] {
  set port_name ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] in {clk hclk} } {
      set port_name [$bterm getName]
    }
  }
  if { $port_name eq "" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set macro_pin 1
    } elseif { [string match ICG* [$master getName]] && [drives_macro [[$inst findITerm GCLK] getNet]] } {
      set macro_pin 1
    } else {
      set macro_pin 0
    }
    if { $macro_pin } {
      lappend ::macro_clock_pins [list $iterm $port_name]
    }
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry iterm port_name
  $iterm disconnect
  utl::report "Took [[$iterm getInst] getName]/[[$iterm getMTerm] getName] off $port_name for the macro trunk"
}

# Legalize the moved gates
detailed_placement
check_placement -verbose
