# Terceira-ENC timing of a stage behind the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Time each gate input alone, as sign-off does
# The router by default times the inputs of a gate that carry one signal as
# switching together, which sign-off's timer does not. The settings file in
# INPUTS_ONE_BY_ONE_TCL turns that off.
if { [info exists ::env(INPUTS_ONE_BY_ONE_TCL)] && $::env(INPUTS_ONE_BY_ONE_TCL) ne "" } {
  source $::env(INPUTS_ONE_BY_ONE_TCL)
}

if { [string match 6_* $stage] } {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} elseif { [string match 5_* $stage] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Summary by corner
foreach corner {slow fast} {
  foreach check {max min} {
    puts "== $corner $check"
    report_checks -path_delay $check -scenes $corner -format slack_only
  }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew
report_clock_min_period

puts "\n== worst setup path"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew}
foreach corner {slow fast} {
  puts "\n== worst hold path, $corner corner"
  report_checks -path_delay min -scenes $corner -format full_clock_expanded -fields {fanout capacitance slew}
}
puts "\n== worst setup endpoints"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
puts "\n== worst hold endpoints"
report_checks -path_delay min -group_path_count 20 -format end
