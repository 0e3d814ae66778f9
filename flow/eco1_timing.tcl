# Terceira-ENC change 1 path timing

set corner $::env(ECO1_CORNER)
set mode $::env(SIGNOFF_MODE)
set stage $::env(ECO1_STAGE)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ECO1_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO1_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Take wires from the extraction, or estimate them from the placement
if { $::env(ECO1_SPEF) ne "" } {
  read_spef $::env(ECO1_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Read the change's choices
set choices [dict create]
set file [open $::env(ECO1_DIR)/edit_choices.txt]
foreach line [split [read $file] "\n"] {
  if { [llength $line] == 2 } {
    dict set choices {*}$line
  }
}
close $file

proc pin { role pin } {
  set name [string map {\\ ""} [dict get $::choices $role]]
  return [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
}

proc report_path { name check from to } {
  set paths [find_timing_paths -path_delay $check -from $from -to $to]
  if { [llength $paths] == 0 } {
    utl::error FLW 965 "eco timing: no $check path for $name"
  }
  set path [lindex $paths 0]
  puts [format "eco timing: %s %s %s %s %s slack %.1f ps from %s" $::stage $::mode $::corner $name \
    [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}

# Report the new paths
set flag_data [pin flag_register D]
set flag_scan [pin flag_register SI]
set flag_clock [pin flag_register CLK]
set read_data [pin read_register D]
if { $mode eq "func" } {
  set check [expr {$corner eq "slow" ? "max" : "min"}]
  report_path set $check [all_registers -clock_pins] $flag_data
  report_path clear $check [pin clear_register CLK] $flag_data
  report_path read $check $flag_clock $read_data
} else {
  foreach check {max min} {
    report_path scan_in $check [pin chain_before CLK] $flag_scan
    report_path scan_out $check $flag_clock [pin chain_after SI]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
