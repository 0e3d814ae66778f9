# Terceira-ENC floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
utl::report [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Size the outline
# The die is exactly the outline's aspect times as wide as high. The core is
# inset by a margin of whole rows, which keeps the core width a whole number
# of sites.
set utilization 0.53
set aspect $::env(OUTLINE_ASPECT)
set margin [expr {4 * $row_height}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {($aspect + 1.0) * $margin / $aspect
  + sqrt(pow(($aspect + 1.0) * $margin, 2) - $aspect * (4.0 * $margin * $margin - $core_target)) / $aspect}]

# Keep the outline fixed at RTL freeze
# From the freeze on, the die height comes from the settings, so the outline
# no longer follows small changes of the cell area.
if {[info exists ::env(FROZEN_DIE_HEIGHT)] && $::env(FROZEN_DIE_HEIGHT) ne ""} {
  set die_height $::env(FROZEN_DIE_HEIGHT)
}
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {$aspect * $die_height}]
set core_width [expr {$die_width - 2.0 * $margin}]
utl::report [format "Die %.3f x %.3f um, core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Rebuild rows and tracks on that outline
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site [$site getName]
source $::env(MAKE_TRACKS)

set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$die_width - $margin}]
set core_y2 [expr {$die_height - $margin}]
set middle_y [expr {($core_y1 + $core_y2) / 2.0}]

proc to_dbu { value } {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Block the monitor keep-out
# A hard placement blockage keeps cells out, obstructions close M1 to M4.
set keepout_size 15.0
set keepout_x [expr {$core_x1 + 0.4 * $core_width}]

# Snap the keep-out's corner to the block's grid of sites, rows and tracks
# A monitor drawn for one outline then lands on the same tracks in any other.
lassign $::env(KEEPOUT_STEP) step_x step_y
lassign $::env(KEEPOUT_PHASE) phase_x phase_y
proc snap_to { value step phase } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($step * $dbu)}]
  set phase [expr {round($phase * $dbu)}]
  return [expr {double($phase + round(($value * $dbu - $phase) / double($step)) * $step) / $dbu}]
}
set keepout_x1 [snap_to [expr {$keepout_x - $keepout_size / 2.0}] $step_x $phase_x]
set keepout_y1 [snap_to [expr {$middle_y - $keepout_size / 2.0}] $step_y $phase_y]
set keepout_x2 [expr {$keepout_x1 + $keepout_size}]
set keepout_y2 [expr {$keepout_y1 + $keepout_size}]
set keepout_box [list [to_dbu $keepout_x1] [to_dbu $keepout_y1] [to_dbu $keepout_x2] [to_dbu $keepout_y2]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout_box
}
utl::report [format "Monitor keep-out (%.3f %.3f) (%.3f %.3f)" $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]

# Cut the rows across the keep-out
# Rows that pass through it would carry taps, end caps and M1 and M2 rails.
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMax] <= [lindex $keepout_box 1] || [$box yMin] >= [lindex $keepout_box 3] } {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set row_site [$row getSite]
  set site_width [$row getSpacing]
  set row_name [$row getName]
  set orientation [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set west_sites [expr {([lindex $keepout_box 0] - $row_x) / $site_width}]
  set east_start [expr {$row_x + (([lindex $keepout_box 2] - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set east_sites [expr {$sites - ($east_start - $row_x) / $site_width}]
  odb::dbRow_create $block ${row_name}_west $row_site $row_x $row_y $orientation HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${row_name}_east $row_site $east_start $row_y $orientation HORIZONTAL $east_sites $site_width
}

proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size { instance_name } {
  set master [[[ord::get_db_block] findInst $instance_name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Place a macro and fix it
# place_macro puts the pins on their tracks by the nearest step, which can
# push a macro against the core edge just outside it. It is then stepped back
# inside.
proc place_fixed { instance_name x y orientation } {
  set block [ord::get_db_block]
  set inst [$block findInst $instance_name]
  place_macro -macro_name $instance_name -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set step [[[ord::get_db_tech] findLayer M4] getPitch]
  set shift 0
  if { [$box yMax] > [$core yMax] } {
    set shift [expr {-$step}]
  } elseif { [$box yMin] < [$core yMin] } {
    set shift $step
  }
  if { $shift != 0 } {
    $inst setPlacementStatus PLACED
    $inst setLocation [lindex [$inst getLocation] 0] [expr {[lindex [$inst getLocation] 1] + $shift}]
  }
  $inst setPlacementStatus LOCKED
}

# Place the activation banks
# Columns from the west edge, the first half near the north edge and the
# rest against the south edge. Pins face east (MY), toward the bank
# multiplexer in the middle band. Neighbouring halos meet or overlap, so no
# row is left in a channel and the channels carry only the banks' wires.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set banks [macros_of fakeram_256x64]
set top_count [expr {([llength $banks] + 1) / 2}]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set column_pitch [expr {$bank_width + 2.0 * $halo_x}]

# Narrow the channels where the middle band is too low for the halos
# The top row then ends west of the keep-out, with channels of at least 2 um.
if { $keepout_y1 - ($core_y1 + $bank_height) < $halo_y } {
  set fit [expr {($keepout_x1 - $halo_x - $core_x1 - $bank_width) / ($top_count - 1)}]
  set column_pitch [expr {max(min($column_pitch, $fit), $bank_width + 2.0)}]
}

# Leave rows above the north banks
# A bank's clock pin sits at the north end of its east edge, which faces a
# channel without rows. The strip of rows between the north banks and the
# core edge takes the clock gate right beside each of their pins.
set clock_strip [expr {$halo_y + 8 * $row_height}]

foreach bank $banks {
  set index [lsearch -exact $banks $bank]
  if { $index < $top_count } {
    set column $index
    set y [expr {$core_y2 - $bank_height - $clock_strip}]
  } else {
    set column [expr {$index - $top_count}]
    set y $core_y1
  }
  set x [expr {$core_x1 + $column * $column_pitch}]
  if { $x + $bank_width > $keepout_x1 && $y < $keepout_y2 && $y + $bank_height > $keepout_y1 } {
    utl::error FLW 901 "Bank $bank at x $x overlaps the monitor keep-out"
  }
  place_fixed $bank $x $y MY
}
set band_y1 [expr {$core_y1 + $bank_height + $halo_y}]
set band_y2 [expr {$core_y2 - $bank_height - $clock_strip - $halo_y}]

# Place the partial-sum regfiles
# One above and one below the keep-out band, pins east toward the array, just
# east of the keep-out or of the banks' halos where the north banks reach
# further east than the keep-out. They keep the block's place against the
# keep-out, its halo east of the keep-out, or a whole number of 10.8 um
# (the M7 to M9 strap pitch, whole M5 and M6 pitches and track steps) further
# east, so their pins meet the tracks and straps as in the block. At 0.004 um
# from an M5 track, the pins' vias broke the spacing to the regfiles' own
# supply bars.
set regfiles [macros_of fakeregfile_128x64]
lassign [macro_size [lindex $regfiles 0]] regfile_width regfile_height
set banks_x2 [expr {$core_x1 + ($top_count - 1) * $column_pitch + $bank_width + $halo_x}]
set regfile_step 10.8
set regfile_x [expr {$keepout_x2 + $halo_x}]
if { $banks_x2 > $keepout_x2 } {
  set regfile_x [expr {$regfile_x + ceil(($banks_x2 - $keepout_x2) / $regfile_step) * $regfile_step}]
}
place_fixed [lindex $regfiles 0] $regfile_x $keepout_y2 MY
place_fixed [lindex $regfiles 1] $regfile_x [expr {$keepout_y1 - $regfile_height}] MY

# Place the parameter SRAM
# East of the array at two thirds of the core width, centred, pins west
# toward the array.
set parameter [lindex [macros_of fakeram_256x128] 0]
lassign [macro_size $parameter] parameter_width parameter_height
set parameter_x [expr {$core_x1 + 0.66 * $core_width}]
place_fixed $parameter $parameter_x [expr {$middle_y - $parameter_height / 2.0}] R0

# Keep ports to their edges
proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Put the stream on the west edge in the middle band, the write port east
set_io_pin_constraint -pin_names [ports_matching {s_axis_*}] \
  -region [format "left:%.3f-%.3f" $band_y1 $band_y2]
set_io_pin_constraint -pin_names [ports_matching {wr_valid wr_addr* wr_data*}] \
  -region [format "right:%.3f-%.3f" [expr {$core_y1 + 0.2 * $core_height}] [expr {$core_y1 + 0.8 * $core_height}]]

# Bring wr_ready in at mid-height
# Its register starts the stall, which must reach every clock gate of the
# block within the cycle.
set_io_pin_constraint -pin_names wr_ready -region [format "right:%.3f-%.3f" [expr {$middle_y - 2.0}] [expr {$middle_y + 2.0}]]

# Put AHB, clocks, resets and test ports on the south edge, east of the banks
set_io_pin_constraint -pin_names [ports_matching {h* clk rst_n scan_* test_mode}] \
  -region [format "bottom:%.3f-%.3f" [expr {$core_x1 + 0.45 * $core_width}] [expr {$core_x1 + 0.95 * $core_width}]]
place_pins -hor_layers M4 -ver_layers M5

# Hold every signal pin at its fixed place
# The SoC routes to the pins of the released abstract. The pins are fixed,
# so the pin placement after the first global placement leaves them alone.
source $::env(PIN_FILE)
