# Terceira-ENC placed timing at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Summary
report_worst_slack -max
report_tns -max
report_clock_min_period

# Report the worst path of a group
proc report_group { title args } {
  puts "\n== $title"
  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} {*}$args
}

report_group "worst setup path"
set stall_registers [get_cells {u_out_port.ready_copy* u_out_port.almost_full_copy* u_out_port.level*}]
set clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend clock_gates [$inst getName]
  }
}
report_group "stall, from the ready and almost-full copies" -from $stall_registers
report_group "stall, into the clock gate enables" -from $stall_registers -to [get_cells $clock_gates]
report_group "bank multiplexer, from the activation banks" \
  -from [get_cells u_act_store.u_bank*.u_ram]
report_group "multipliers, into the lanes of the array" \
  -to [get_cells u_mac_array.g_lane*]
report_group "requantization, into its lanes" \
  -to [get_cells u_requant.g_lane*]

# Sum the wire of the worst path from the banks, pin to pin
# Each step between two pins counts as Manhattan distance, so the figure is
# the placed route's length without detours.
proc pin_location { pin } {
  set object [sta::sta_to_db_pin $pin]
  if { $object eq "NULL" } {
    set object [sta::sta_to_db_port [$pin port]]
    set box [[lindex [[lindex [$object getBPins] 0] getBoxes] 0] getBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if { !$found } {
    set box [[$object getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

set bank_path [lindex [find_timing_paths -path_delay max -from [get_cells u_act_store.u_bank*.u_ram]] 0]
set wire 0
set previous {}
foreach point [get_property $bank_path points] {
  set location [pin_location [get_property $point pin]]
  if { $previous ne "" } {
    set wire [expr {$wire + abs([lindex $location 0] - [lindex $previous 0]) + abs([lindex $location 1] - [lindex $previous 1])}]
  }
  set previous $location
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts [format "bank multiplexer wire: %.1f um from %s to %s, slack %.1f ps" [expr {double($wire) / $dbu}] \
  [get_full_name [get_property [lindex [get_property $bank_path points] 0] pin]] \
  [get_full_name [get_property $bank_path endpoint]] [expr {[get_property $bank_path slack]}]]
