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
