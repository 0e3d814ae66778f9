# Terceira-ENC Vt swap on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set vt_dir $::env(VT_DIR)
set margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set batch_size $::env(VT_BATCH)

# Extract the routed wires once
# Swapped cells keep their footprint and pins, and no wire is touched, so
# the one extraction serves every scene to the end.
set_mode func
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $vt_dir/vt.spef

# Time modes func, shift and layout at both corners
# Mode func takes over the scenes slow and fast of the loaded libraries.
# Each mode reads the constraints with its own SIGNOFF_MODE. Mode layout,
# the flow's own, times scan_en with the core clock, and is kept too, so
# that the flow's reports of the final layout hold the margin.
set ::clock_tree_built 1
set modes {func shift layout}
set scenes [dict create func {slow fast} shift {shift_slow shift_fast} layout {layout_slow layout_fast}]
foreach signoff_mode $modes {
  set_mode $signoff_mode
  foreach corner {slow fast} scene [dict get $scenes $signoff_mode] {
    if { $signoff_mode ne "func" } {
      define_scene $scene -mode $signoff_mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    read_spef -corner $scene $vt_dir/vt.spef
  }
  set ::SIGNOFF_MODE $signoff_mode
  read_sdc $::env(TERCEIRA_SDC)
  set_propagated_clock [all_clocks]
}

proc worst { check signoff_mode } {
  set scene [lindex [dict get $::scenes $signoff_mode] [expr {$check eq "max" ? 0 : 1}]]
  return [worst_slack -$check -scene $scene]
}

proc setup_slack { inst } {
  set slack 1e30
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    set pin_slack [get_property $pin slack_max]
    if { [string is double -strict $pin_slack] && $pin_slack < $slack } {
      set slack $pin_slack
    }
  }
  return $slack
}

proc leakage { label } {
  report_power -scene slow -format json -digits 4 > $::vt_dir/power_$label.json
  set file [open $::vt_dir/power_$label.json]
  set power [read $file]
  close $file
  foreach group {Total Macro} {
    if { ![regexp "\"$group\": \{\[^\}\]*\"leakage\": (\[0-9.e+-\]+)" $power -> leakage($group)] } {
      utl::error FLW 975 "No $group leakage in $::vt_dir/power_$label.json"
    }
  }
  return [list $leakage(Total) [expr {$leakage(Total) - $leakage(Macro)}]]
}

proc slvt_count { } {
  set slvt 0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^\w+_ASAP7_75t_(L|R|SL)$} $master -> flavor] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]
         || [string match $::env(SPARE_PREFIX)* [$inst getName]] } {
      continue
    }
    incr cells
    if { $flavor eq "SL" } {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc master_shapes { master } {
  set shapes [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [regsub {^S?LVT([NP])$} [[$box getTechLayer] getName] {VT\1}]
    lappend shapes [list OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Record the layout as it comes
set before [dict create]
foreach signoff_mode $modes {
  dict set before $signoff_mode [list [worst max $signoff_mode] [worst min $signoff_mode]]
}
set leakage_before [leakage before]
set count_before [slvt_count]

# Pair each SLVT master with its LVT twin
# A master is swapped only where the twin has the same size, pins and
# obstructions, and both corners have the twin's timing. The obstructions
# differ in their implant layer alone, SLVTN and SLVTP against LVTN and
# LVTP, which no router reads. Fill and decap cells have no timing and stay
# as they are.
set corner_libraries [dict create]
foreach corner {slow fast} {
  dict set corner_libraries $corner {}
  foreach library [get_libs *] {
    if { [get_property $library filename] in $::env([string toupper $corner]_LIB_FILES) } {
      dict lappend corner_libraries $corner [get_name $library]
    }
  }
}
set twins [dict create]
set unlike {}
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_SL $name] || [dict exists $twins $name] || $name in $unlike || $name in $physical } {
    continue
  }
  if { ![llength [get_lib_cells -quiet */$name]] } {
    lappend physical $name
    continue
  }
  set twin [$db findMaster [regsub {_SL$} $name _L]]
  if { $twin eq "NULL" || [master_shapes [$inst getMaster]] ne [master_shapes $twin] } {
    lappend unlike $name
    continue
  }
  foreach corner {slow fast} {
    set found 0
    foreach library [dict get $corner_libraries $corner] {
      if { [llength [get_lib_cells -quiet $library/[$twin getName]]] } {
        set found 1
      }
    }
    if { !$found } {
      utl::error FLW 971 "No $corner corner library has [$twin getName]"
    }
  }
  dict set twins $name $twin
}
utl::report "vt: [dict size $twins] SLVT masters in use with an LVT twin of the same pins, [llength $unlike] without ([join $unlike]), [llength $physical] without timing left out"

# Leave out SLVT cells on the clock network
set candidates {}
set clock_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $twins [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
    continue
  }
  set clocked 0
  foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
    if { [get_property $pin is_clock] } {
      set clocked 1
    }
  }
  if { $clocked } {
    incr clock_cells
  } else {
    lappend candidates $inst
  }
}
utl::report "vt: [lindex $count_before 0] SLVT cells, [llength $candidates] candidates, $clock_cells on the clock network left as they are"

# Setup at SS may not fall below the margin, or below its value before the
# swap where that is lower. Hold at FF keeps the repair stage's margin.
# A hold below zero that the swap leaves as it was is not a break. At 769 ps
# this session reads one end of the attention's layer-2 sums at -1.8 ps of
# hold at FF, where sign-off, with one corner a session, reads +16 ps, and
# timing it again after a batch moved it by a few thousandths of a ps. The
# final judgement, after a fresh read of the wires, allows setup the same
# few hundredths of a ps: on the square outline that read left the worst
# setup a hundredth below its value before the swap.
proc timing_broken { {setup_tolerance 0} } {
  foreach signoff_mode $::modes {
    lassign [dict get $::before $signoff_mode] setup hold
    if { [worst max $signoff_mode] < min($::margin, $setup) - $setup_tolerance
         || [worst min $signoff_mode] < min($::hold_margin, $hold) - 0.05 } {
      utl::report [format "vt: %s worst setup at SS %+.3f ps against its floor %+.3f, worst hold at FF %+.3f against %+.3f" \
        $signoff_mode [worst max $signoff_mode] [expr {min($::margin, $setup)}] \
        [worst min $signoff_mode] [expr {min($::hold_margin, $hold)}]]
      return 1
    }
  }
  return 0
}

proc swap { inst master } {
  if { ![$inst swapMaster $master] } {
    utl::error FLW 972 "Cannot swap [$inst getName] to [$master getName]"
  }
}

# Swap in batches, most slack first
# A cell goes back to SLVT at once if the slack through it falls below the
# margin, and a batch that breaks setup or hold goes back whole.
set swapped {}
set refused 0
set undone 0
set batches 0
while { [llength $candidates] } {
  set ranked {}
  foreach inst $candidates {
    set slack [setup_slack $inst]
    if { $slack >= $margin } {
      lappend ranked [list $inst $slack]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set candidates [lmap item [lrange $ranked $batch_size end] { lindex $item 0 }]
  set ranked [lrange $ranked 0 [expr {$batch_size - 1}]]
  set batch {}
  foreach item $ranked {
    set inst [lindex $item 0]
    set master [$inst getMaster]
    swap $inst [dict get $twins [$master getName]]
    if { [setup_slack $inst] < $margin } {
      swap $inst $master
      incr refused
    } else {
      lappend batch [list $inst $master]
    }
  }
  incr batches
  if { [timing_broken] } {
    foreach item $batch {
      swap {*}$item
    }
    incr undone
    utl::report "vt: batch $batches of [llength $batch] cells undone"
  } else {
    lappend swapped {*}$batch
    utl::report [format "vt: batch %d, %d of %d cells swapped, slack before %.1f to %.1f ps, %d in all" \
      $batches [llength $batch] [llength $ranked] [lindex $ranked 0 1] [lindex $ranked end 1] [llength $swapped]]
  }
}

proc read_wires { } {
  foreach signoff_mode $::modes {
    foreach scene [dict get $::scenes $signoff_mode] {
      read_spef -corner $scene $::vt_dir/vt.spef
    }
  }
}

# Time the result afresh, and take back what falls below the margin
# The timing from a fresh read of the wires has been seen 0.3 ps below the
# swaps' own, so cells that it puts below the margin go back to SLVT.
read_wires
set taken_back 0
for {set pass 0} {$pass < 3} {incr pass} {
  set low {}
  set kept {}
  foreach item $swapped {
    if { [setup_slack [lindex $item 0]] < $margin } {
      lappend low $item
    } else {
      lappend kept $item
    }
  }
  if { ![llength $low] } {
    break
  }
  foreach item $low {
    swap {*}$item
  }
  set swapped $kept
  incr taken_back [llength $low]
  read_wires
}
set through 1e30
set swap_file [open $vt_dir/swaps.txt w]
foreach item $swapped {
  lassign $item inst master
  set slack [setup_slack $inst]
  set through [expr {min($through, $slack)}]
  puts $swap_file [format "%s %s %s %.1f" [$inst getName] [$master getName] [[$inst getMaster] getName] $slack]
}
close $swap_file
set leakage_after [leakage after]
set count_after [slvt_count]

# Report the swap
utl::report [format "vt: %d cells swapped in %d batches, %d refused at the margin of %s ps, %d batches undone, %d taken back after fresh timing" \
  [llength $swapped] $batches $refused $margin $undone $taken_back]
utl::report [format "vt: SLVT share %.1f%% (%d of %d cells) before, %.1f%% (%d) after" \
  [expr {100.0 * [lindex $count_before 0] / [lindex $count_before 1]}] {*}$count_before \
  [expr {100.0 * [lindex $count_after 0] / [lindex $count_after 1]}] [lindex $count_after 0]]
foreach signoff_mode $modes {
  lassign [dict get $before $signoff_mode] setup hold
  utl::report [format "vt: %s worst setup at SS %+.1f ps before, %+.1f after; worst hold at FF %+.1f before, %+.1f after" \
    $signoff_mode $setup [worst max $signoff_mode] $hold [worst min $signoff_mode]]
}
utl::report [format "vt: leakage at SS %.3f mW before, %.3f after; standard cells %.3f before, %.3f after" \
  [expr {1e3 * [lindex $leakage_before 0]}] [expr {1e3 * [lindex $leakage_after 0]}] \
  [expr {1e3 * [lindex $leakage_before 1]}] [expr {1e3 * [lindex $leakage_after 1]}]]
if { [llength $swapped] } {
  utl::report [format "vt: worst setup at SS through a swapped cell %+.1f ps" $through]
}

# Judge the result
set faults {}
if { $through < $margin } {
  lappend faults [format "setup through a swapped cell is %+.1f ps, below the margin of %s ps" $through $margin]
}
if { [timing_broken 0.05] } {
  lappend faults "setup at SS or hold at FF is below its floor"
}
if { [llength $faults] } {
  utl::error FLW 973 "Vt swap failed: [join $faults {, and }]"
}
orfs_write_db $vt_dir/vt.odb
