# Terceira-ENC setup repair after detailed placement

set_dont_use $::env(DONT_USE_CELLS)

# Repair setup with ideal clocks
# Hold waits for the clock tree. Placement can pull a gate away from the weak
# adder output that drives it, and repair of slew and load alone leaves such
# a wire in place.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# Stand the input buffers of some ports at their pins
# The hand-off model lumps a port's first net into a pin capacitance, where
# flat timing reads its RC. The wr_ready buffer stood 27 um from its pin,
# among its loads, and the model's hold at wr_ready came out 3.9 ps tighter
# than flat timing. Its loads, the ready copies and the FIFO's select, stand
# by the pin anyway.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach port_name $::env(PIN_BUFFER_PORTS) {
  set bterm [$block findBTerm $port_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend buffers $inst
    }
  }
  if { [llength $buffers] != 1 } {
    utl::error FLW 942 "$port_name drives [llength $buffers] buffers, expected its one input buffer"
  }
  set buffer [lindex $buffers 0]
  set x [expr {[$pin_box xMin] - int(2 * $dbu) - [[$buffer getMaster] getWidth]}]
  $buffer setLocation $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "place repair: [$buffer getName] of $port_name moved beside its pin"
}

# Legalize what repair moved or added
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
