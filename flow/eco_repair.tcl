# Terceira-ENC timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

# Extract the routed wires for both corners
proc extract_wires { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_corners { label } {
  foreach corner {slow fast} {
    foreach check {max min} {
      set slack ""
      foreach path [find_timing_paths -path_delay $check -scenes $corner] {
        if { $slack eq "" || [get_property $path slack] < $slack } {
          set slack [get_property $path slack]
          set endpoint [get_full_name [get_property $path endpoint]]
        }
      }
      puts [format "eco %s: %s %s worst slack %.1f ps at %s" $label $corner $check $slack $endpoint]
    }
  }
  report_tns -min
}

extract_wires $eco_dir/before.spef
report_corners before

# Remember every cell as it is
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup, then hold at both corners
# Filler cells make way for the new and larger cells. Hold repair keeps the
# setup slack that it finds.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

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
report_corners after
orfs_write_db $eco_dir/eco.odb
orfs_write_sdc $eco_dir/eco.sdc
