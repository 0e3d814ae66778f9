# Terceira-ENC hand-off views of one corner and mode

# One corner a session
# With both corners loaded, the fast view takes the slow clock-to-output,
# which hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow fast}} {
  error "handoff_views.tcl: unknown corner $corner"
}
set design $::env(DESIGN_NAME)

# Libraries of the corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# Routed design and its wires
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints of the mode in SIGNOFF_MODE
# The tree is built, so port budgets count from the routed clock arrival.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Constraints and timing model
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc $::env(HANDOFF_SDC_OUT)
}
if {[info exists ::env(HANDOFF_LIB_OUT)]} {
  write_timing_model -library_name ${design}_$::env(SIGNOFF_MODE)_$corner -cell_name $design $::env(HANDOFF_LIB_OUT)
}

# Reference model with each gate input timed alone
# The router times the inputs of a gate that carry one signal as switching
# together. In a model it times a port's fan-out by itself, so where a port
# reaches a gate by two paths its early edge comes sooner than flat timing
# reads it (4.8 ps of hold at wr_ready at SS). The views check holds this
# reference to OpenSTA's flat timing, and the model to the reference.
if {[info exists ::env(HANDOFF_REFERENCE_OUT)]} {
  source $::env(HANDOFF_REFERENCE_SETTINGS)
  write_timing_model -library_name ${design}_$::env(SIGNOFF_MODE)_$corner -cell_name $design $::env(HANDOFF_REFERENCE_OUT)
}

# Stop here unless the abstract is asked for
if {![info exists ::env(HANDOFF_LEF_OUT)]} {
  exit
}

# Abstract
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)

# Find the monitor keep-out and route
# The keep-out is the hard placement blockage. The layers that the floorplan
# closed to the block's own routing there, M5 over the route to the edge, and
# the layers that only cells carry, are left to the SoC's monitor.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepouts [lmap blockage [$block getBlockages] {
  expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}
}]
if {[llength $keepouts] != 1} {
  error "handoff_views.tcl: [llength $keepouts] hard placement blockages, expected the monitor keep-out alone"
}
set keepout [lindex $keepouts 0]
proc microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {double($value) / $dbu}
  }
}
# Each layer closed inside the keep-out opens there whole, supply straps
# included, and a blockage outside it opens as it is.
set holes [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer_name [[$box getTechLayer] getName]
  if {[$box xMin] >= [$keepout xMin] && [$box yMin] >= [$keepout yMin]
      && [$box xMax] <= [$keepout xMax] && [$box yMax] <= [$keepout yMax]} {
    set hole [microns $keepout]
  } else {
    set hole [microns $box]
  }
  if {![dict exists $holes $layer_name] || $hole ni [dict get $holes $layer_name]} {
    dict lappend holes $layer_name $hole
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {IMPLANT MASTERSLICE}} {
    dict lappend holes [$layer getName] [microns $keepout]
  }
}

# Subtract holes from a rectangle
# The rectangle is cut into columns at the holes' edges, and each column
# keeps the spans that no hole covers.
proc subtract_holes {rect holes} {
  lassign $rect x1 y1 x2 y2
  set edges [list $x1 $x2]
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 > $x1 && $hx1 < $x2} { lappend edges $hx1 }
    if {$hx2 > $x1 && $hx2 < $x2} { lappend edges $hx2 }
  }
  set edges [lsort -real -unique $edges]
  set pieces {}
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set cx1 [lindex $edges [expr {$index - 1}]]
    set cx2 [lindex $edges $index]
    set spans {}
    foreach hole $holes {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 < $cx2 && $hx2 > $cx1 && $hy1 < $y2 && $hy2 > $y1} {
        lappend spans [list [expr {max($hy1, $y1)}] [expr {min($hy2, $y2)}]]
      }
    }
    set bottom $y1
    foreach span [lsort -real -index 0 $spans] {
      lassign $span sy1 sy2
      if {$sy1 > $bottom} {
        lappend pieces [list $cx1 $bottom $cx2 $sy1]
      }
      set bottom [expr {max($bottom, $sy2)}]
    }
    if {$bottom < $y2} {
      lappend pieces [list $cx1 $bottom $cx2 $y2]
    }
  }
  return $pieces
}

# Cut the holes out of the abstract's obstructions
# The abstract covers each occupied layer with rectangles of the outline.
# Each rectangle that meets a hole of its layer is replaced by the pieces
# around the holes.
set lef_file [open $::env(HANDOFF_LEF_OUT)]
set lines [split [read $lef_file] \n]
close $lef_file
set result {}
set in_obstructions 0
set layer ""
set cut_layers {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  } elseif {$in_obstructions && [dict exists $holes $layer]
            && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
    set rect [list $x1 $y1 $x2 $y2]
    set meeting [lmap hole [dict get $holes $layer] {
      lassign $hole hx1 hy1 hx2 hy2
      expr {($hx1 < $x2 && $hx2 > $x1 && $hy1 < $y2 && $hy2 > $y1) ? $hole : [continue]}
    }]
    if {[llength $meeting]} {
      foreach piece [subtract_holes $rect $meeting] {
        lappend result [format "%sRECT  %g %g %g %g ;" $indent {*}$piece]
      }
      lappend cut_layers $layer
      continue
    }
  }
  lappend result $line
}
set lef_file [open $::env(HANDOFF_LEF_OUT) w]
puts -nonewline $lef_file [join $result \n]
close $lef_file
puts [format "Monitor keep-out (%g %g) (%g %g) open on %s" {*}[microns $keepout] [lsort -unique $cut_layers]]
if {[dict exists $holes M5]} {
  foreach hole [dict get $holes M5] {
    puts [format "Monitor M5 opening (%g %g) (%g %g)" {*}$hole]
  }
}
foreach layer [dict keys $holes] {
  if {$layer ni $cut_layers && [[[ord::get_db_tech] findLayer $layer] getType] eq "ROUTING"} {
    error "handoff_views.tcl: the abstract has no obstruction on $layer to open"
  }
}
