# Terceira-ENC timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# Name the flow's constraints as mode layout
# The first mode named takes the place of the session's default mode and
# drops its constraints, so they are read again.
set_mode layout
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]
set scenes {slow fast}

# Extract the routed wires for every scene
proc extract_wires { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

proc worst_path { paths } {
  set worst ""
  foreach path $paths {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

proc report_scenes { label scenes } {
  foreach scene $scenes {
    foreach check {max min} {
      set path [worst_path [find_timing_paths -path_delay $check -scenes $scene]]
      puts [format "eco %s: %s %s worst slack %.1f ps at %s" $label $scene $check \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    set path [worst_path [find_timing_paths -from [all_inputs] -path_delay min -scenes $scene]]
    puts [format "eco %s: %s input hold worst slack %.1f ps from %s at %s" $label $scene \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  report_tns -min
}

extract_wires $eco_dir/before.spef
report_scenes before $scenes

# Remember every cell as it is
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup, then hold at both corners
# Filler cells make way for the new and larger cells. Hold repair keeps
# setup at the setup margin: without it, at 769 ps a hold buffer on the
# attention's layer-2 sum took its setup slack from 26 to 6 ps.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Add the sign-off modes with the ports driven ideally
# The hand-off models are written without driving cells, and an integrator
# times them with drivers of its own. The SDC's driving cell delays input
# data by about 12 ps at FF, and hold repaired under it alone left hresetn
# 0.3 ps short in shift with an ideal driver. Each sign-off mode is read
# without its driving cells, as the models' constraints are, and timed at
# both corners.
set ::clock_tree_built 1
set sdc_file [open $::env(TERCEIRA_SDC)]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set ideal_lines [lsearch -all -inline -not -regexp $sdc_lines {^\s*set_driving_cell}]
if { [llength $ideal_lines] == [llength $sdc_lines] } {
  utl::error FLW 941 "No set_driving_cell to leave out of $::env(TERCEIRA_SDC)"
}
set ideal_scenes {}
foreach signoff_mode {func shift} {
  set ideal_sdc $eco_dir/${signoff_mode}_ideal.sdc
  set sdc_file [open $ideal_sdc w]
  puts $sdc_file "set ::SIGNOFF_MODE $signoff_mode"
  puts $sdc_file [join $ideal_lines \n]
  close $sdc_file
  set_mode $signoff_mode
  foreach corner {slow fast} {
    define_scene ${signoff_mode}_$corner -mode $signoff_mode -liberty $::env([string toupper $corner]_LIB_FILES)
    read_spef -corner ${signoff_mode}_$corner $eco_dir/before.spef
    lappend ideal_scenes ${signoff_mode}_$corner
  }
  read_sdc $ideal_sdc
  set_propagated_clock [all_clocks]
}
set_mode layout
set scenes [concat $scenes $ideal_scenes]
report_scenes ideal $ideal_scenes

# Repair hold misses with the ports driven ideally
# The layout repair above has met the margin in its own scenes, so only the
# ports that miss it with an ideal driver gain cells.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

# Place only the new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] ne "FIRM" } {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
utl::report "eco: [llength $changed] new or resized cells"

# Route the nets of the changed cells again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "eco: [llength $nets] nets to route again"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1

# Fill again and time the result
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract_wires $eco_dir/after.spef
report_scenes after $scenes
orfs_write_db $eco_dir/eco.odb
orfs_write_sdc $eco_dir/eco.sdc
