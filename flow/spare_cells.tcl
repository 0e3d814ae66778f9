# Terceira-ENC spare cells

# Hooks are sourced inside a procedure, so what the procedures below share is
# global
global spare_prefix spare_mix spare_rows spare_row_height spare_taken spare_row_at_y \
  spare_route_x1 spare_route_x2 spare_route_y1 spare_route_y2 \
  spare_sample_x spare_sample_y spare_clusters spare_distance

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_prefix $::env(SPARE_PREFIX)
set reach [expr {$::env(SPARE_REACH) * $dbu}]
lassign $::env(SPARE_TILES) tiles_x tiles_y

# Look up the masters of a cluster
# Wider cells come first, so that they take the sites nearest the centre.
set spare_mix {}
foreach {master_name count} $::env(SPARE_CELLS) {
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 951 "No spare cell master $master_name"
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend spare_mix [list [$master getWidth] $master]
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if { $tie_master eq "NULL" } {
  utl::error FLW 952 "No tie cell master $::env(SPARE_TIE)"
}
lappend spare_mix [list [$tie_master getWidth] $tie_master]
set spare_mix [lsort -integer -decreasing -index 0 $spare_mix]

# Read the rows
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient] [$row getSpacing]]
}
set spare_row_height [expr {[lindex $spare_rows 0 3] - [lindex $spare_rows 0 2]}]

# Find the monitor route
# It is the M5 obstruction that reaches the die's edge. Rows under it stay
# free of spares.
set die [$block getDieArea]
set routes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M5" && ([$box yMax] == [$die yMax] || [$box yMin] == [$die yMin]) } {
    lappend routes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $routes] != 1 } {
  utl::error FLW 953 "[llength $routes] monitor routes found, expected one"
}
lassign [lindex $routes 0] spare_route_x1 spare_route_y1 spare_route_x2 spare_route_y2

proc under_route { x y } {
  global spare_route_x1 spare_route_x2 spare_route_y1 spare_route_y2
  return [expr {$x >= $spare_route_x1 && $x <= $spare_route_x2 && $y >= $spare_route_y1 && $y <= $spare_route_y2}]
}

# Mark the sites taken by taps and by the route
set spare_taken [dict create]
set spare_row_at_y [dict create]
set index 0
foreach row $spare_rows {
  lassign $row x1 x2 y1 y2
  dict set spare_taken $index {}
  if { $y2 > $spare_route_y1 && $y1 < $spare_route_y2 && $spare_route_x2 > $x1 && $spare_route_x1 < $x2 } {
    dict lappend spare_taken $index [list $spare_route_x1 $spare_route_x2]
  }
  dict lappend spare_row_at_y $y1 $index
  incr index
}
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { ![dict exists $spare_row_at_y [$box yMin]] } {
    continue
  }
  foreach index [dict get $spare_row_at_y [$box yMin]] {
    lassign [lindex $spare_rows $index] x1 x2
    if { [$box xMax] > $x1 && [$box xMin] < $x2 } {
      dict lappend spare_taken $index [list [$box xMin] [$box xMax]]
    }
  }
}

# Find the free site nearest a point for a cell of a width
# Returns the row index, the cell's x and its distance, or an empty list.
proc nearest_site { x y width rows_near } {
  global spare_rows spare_taken
  set best {}
  foreach index $rows_near {
    lassign [lindex $spare_rows $index] x1 x2 y1 y2 orient site
    set gaps {}
    set start $x1
    foreach interval [lsort -integer -index 0 [dict get $spare_taken $index]] {
      lassign $interval taken_x1 taken_x2
      if { $taken_x1 > $start } {
        lappend gaps [list $start $taken_x1]
      }
      set start [expr {max($start, $taken_x2)}]
    }
    lappend gaps [list $start $x2]
    set cell_y [expr {($y1 + $y2) / 2.0}]
    foreach gap $gaps {
      lassign $gap gap_x1 gap_x2
      set low [expr {$x1 + int(ceil(double($gap_x1 - $x1) / $site)) * $site}]
      set high [expr {$x1 + int(floor(double($gap_x2 - $width - $x1) / $site)) * $site}]
      if { $high < $low } {
        continue
      }
      set cell_x [expr {$x1 + round(($x - $width / 2.0 - $x1) / $site) * $site}]
      set cell_x [expr {min(max($cell_x, $low), $high)}]
      set offset [expr {hypot($cell_x + $width / 2.0 - $x, $cell_y - $y)}]
      if { $best eq {} || $offset < [lindex $best 2] } {
        set best [list $index $cell_x $offset]
      }
    }
  }
  return $best
}

# Sample the rows every micron
set step $dbu
set spare_sample_x {}
set spare_sample_y {}
foreach row $spare_rows {
  lassign $row x1 x2 y1 y2
  set y [expr {($y1 + $y2) / 2}]
  for { set x [expr {$x1 + $step / 2}] } { $x < $x2 } { incr x $step } {
    if { ![under_route $x $y] } {
      lappend spare_sample_x $x
      lappend spare_sample_y $y
    }
  }
}

# Build one cluster around a point
# Cells go to the free sites nearest the point within a few rows, and every
# input is tied low by the cluster's own tie cell. Outputs stay open, except
# the clock gate's, which gets a net without loads because the clock tree
# scripts follow the output net of every clock gate.
set spare_clusters {}
proc build_cluster { x y } {
  global spare_prefix spare_mix spare_rows spare_row_height spare_taken spare_clusters
  set block [ord::get_db_block]
  set cluster [llength $spare_clusters]
  set window [expr {10 * [$block getDbUnitsPerMicron]}]
  set rows_near {}
  set index 0
  foreach row $spare_rows {
    lassign $row x1 x2 y1 y2
    if { abs(($y1 + $y2) / 2.0 - $y) <= 4.5 * $spare_row_height && $x2 > $x - $window && $x1 < $x + $window } {
      lappend rows_near $index
    }
    incr index
  }
  set insts {}
  set counts [dict create]
  foreach entry $spare_mix {
    set master [lindex $entry 1]
    set width [$master getWidth]
    set site [nearest_site $x $y $width $rows_near]
    if { $site eq {} } {
      utl::error FLW 954 "No free site for a spare [$master getName] near ([expr {$x / 1000.0}] [expr {$y / 1000.0}])"
    }
    lassign $site index cell_x
    lassign [lindex $spare_rows $index] x1 x2 y1 y2 orient
    regexp {^(.*)_ASAP7} [$master getName] -> kind
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master "$spare_prefix${cluster}_${kind}_[expr {[dict get $counts $kind] - 1}]"]
    $inst setOrient $orient
    $inst setLocation $cell_x $y1
    $inst setPlacementStatus FIRM
    dict lappend spare_taken $index [list $cell_x [expr {$cell_x + $width}]]
    lappend insts $inst
  }

  # Tie the inputs low
  set low [odb::dbNet_create $block "$spare_prefix${cluster}_low"]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$iterm isInputSignal] } {
        $iterm connect $low
      } elseif { [$iterm isOutputSignal] && [[$inst getMaster] getName] eq $::env(SPARE_TIE) } {
        $iterm connect $low
      } elseif { [$iterm isOutputSignal] && [string match ICG* [[$inst getMaster] getName]] } {
        $iterm connect [odb::dbNet_create $block "$spare_prefix${cluster}_gclk"]
      }
    }
  }

  # Measure the cluster's box
  set box_x1 {}
  foreach inst $insts {
    set box [$inst getBBox]
    if { $box_x1 eq {} } {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_x1 box_y1 box_x2 box_y2
    }
    set box_x1 [expr {min($box_x1, [$box xMin])}]
    set box_y1 [expr {min($box_y1, [$box yMin])}]
    set box_x2 [expr {max($box_x2, [$box xMax])}]
    set box_y2 [expr {max($box_y2, [$box yMax])}]
  }
  lappend spare_clusters [list [expr {($box_x1 + $box_x2) / 2.0}] [expr {($box_y1 + $box_y2) / 2.0}]]
  return [lindex $spare_clusters end]
}

# Keep each sample's distance to its nearest cluster
set spare_distance [lrepeat [llength $spare_sample_x] 1e12]
proc cover { centre } {
  global spare_sample_x spare_sample_y spare_distance
  lassign $centre centre_x centre_y
  set updated {}
  foreach x $spare_sample_x y $spare_sample_y old $spare_distance {
    lappend updated [expr {min($old, hypot($x - $centre_x, $y - $centre_y))}]
  }
  set spare_distance $updated
}

# Start one cluster on each tile that holds rows
# The cluster goes to the sample nearest the tile's centre.
set core [$block getCoreArea]
set tile_width [expr {double([$core dx]) / $tiles_x}]
set tile_height [expr {double([$core dy]) / $tiles_y}]
set nearest [dict create]
foreach x $spare_sample_x y $spare_sample_y {
  set column [expr {min(int(($x - [$core xMin]) / $tile_width), $tiles_x - 1)}]
  set line [expr {min(int(($y - [$core yMin]) / $tile_height), $tiles_y - 1)}]
  set offset [expr {hypot($x - [$core xMin] - ($column + 0.5) * $tile_width, $y - [$core yMin] - ($line + 0.5) * $tile_height)}]
  set key "$column $line"
  if { ![dict exists $nearest $key] || $offset < [lindex [dict get $nearest $key] 0] } {
    dict set nearest $key [list $offset $x $y]
  }
}
foreach key [lsort [dict keys $nearest]] {
  lassign [dict get $nearest $key] offset x y
  cover [build_cluster $x $y]
}
set tiled [llength $spare_clusters]

# Add clusters where samples are still out of reach
# The margin covers the samples' spacing. Each new cluster goes to the
# sample nearest the middle of the uncovered samples around the farthest one.
set limit [expr {$reach - $step}]
while { 1 } {
  set worst -1
  set worst_index -1
  set index 0
  foreach value $spare_distance {
    if { $value > $worst } {
      set worst $value
      set worst_index $index
    }
    incr index
  }
  if { $worst <= $limit } {
    break
  }
  set far_x [lindex $spare_sample_x $worst_index]
  set far_y [lindex $spare_sample_y $worst_index]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach x $spare_sample_x y $spare_sample_y value $spare_distance {
    if { $value > $limit && hypot($x - $far_x, $y - $far_y) <= $limit } {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]
  set best {}
  foreach x $spare_sample_x y $spare_sample_y {
    set offset [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if { $best eq {} || $offset < [lindex $best 0] } {
      set best [list $offset $x $y]
    }
  }
  cover [build_cluster [lindex $best 1] [lindex $best 2]]
}

set added [expr {[llength $spare_clusters] - $tiled}]

# Drop the clusters that others cover
# Each cluster in turn goes if every sample within the limit of its centre
# lies within the limit of another cluster that stays.
set staying {}
for { set cluster 0 } { $cluster < [llength $spare_clusters] } { incr cluster } {
  lappend staying $cluster
}
foreach cluster $staying {
  lassign [lindex $spare_clusters $cluster] centre_x centre_y
  set others {}
  foreach other $staying {
    lassign [lindex $spare_clusters $other] x y
    if { $other != $cluster && hypot($x - $centre_x, $y - $centre_y) <= 2 * $limit } {
      lappend others [list $x $y]
    }
  }
  set needed 0
  foreach x $spare_sample_x y $spare_sample_y {
    if { hypot($x - $centre_x, $y - $centre_y) > $limit } {
      continue
    }
    set needed 1
    foreach other $others {
      if { hypot($x - [lindex $other 0], $y - [lindex $other 1]) <= $limit } {
        set needed 0
        break
      }
    }
    if { $needed } {
      break
    }
  }
  if { !$needed } {
    set staying [lsearch -all -inline -not -exact $staying $cluster]
  }
}

# Remove the dropped clusters and number the others again
set dropped 0
set centres {}
for { set cluster 0 } { $cluster < [llength $spare_clusters] } { incr cluster } {
  set number [lsearch -exact $staying $cluster]
  set pattern "$spare_prefix${cluster}_*"
  if { $number < 0 } {
    foreach inst [$block getInsts] {
      if { [string match $pattern [$inst getName]] } {
        odb::dbInst_destroy $inst
      }
    }
    foreach suffix {low gclk} {
      odb::dbNet_destroy [$block findNet "$spare_prefix${cluster}_$suffix"]
    }
    incr dropped
    continue
  }
  lappend centres [lindex $spare_clusters $cluster]
  if { $number == $cluster } {
    continue
  }
  foreach inst [$block getInsts] {
    if { [string match $pattern [$inst getName]] } {
      $inst rename [string replace [$inst getName] 0 [string length "$spare_prefix$cluster"] "$spare_prefix${number}_"]
    }
  }
  foreach suffix {low gclk} {
    [$block findNet "$spare_prefix${cluster}_$suffix"] rename "$spare_prefix${number}_$suffix"
  }
}
global_connect

# Keep repair and the tree away
set spares 0
foreach inst [$block getInsts] {
  if { ![string match $spare_prefix* [$inst getName]] } {
    continue
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      $net setDoNotTouch 1
    }
  }
  incr spares
}

# Measure the reach of the clusters that stay
set spare_distance [lrepeat [llength $spare_sample_x] 1e12]
foreach centre $centres {
  cover $centre
}
set worst 0
foreach value $spare_distance {
  set worst [expr {max($worst, $value)}]
}
if { $worst > $limit } {
  utl::error FLW 955 [format "A row sample lies %.1f um from the nearest spare cluster" [expr {$worst / $dbu}]]
}
utl::report [format "Spare cells: %d in %d clusters (%d on the tile grid, %d added, %d dropped), every row sample within %.1f um of a cluster" \
  $spares [llength $centres] $tiled $added $dropped [expr {$worst / $dbu}]]
