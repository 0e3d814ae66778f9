# Terceira-ENC setup misses by class of path

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_STAGE)
load_design $stage.odb $stage.sdc
if { [string match 3_* $stage] } {
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  if { [string match 6_* $stage] } {
    read_spef -corner slow $::env(RESULTS_DIR)/$stage.spef
  } else {
    estimate_parasitics -placement
  }
}
set margin [expr {[info exists ::env(CLASS_MARGIN_PS)] ? $::env(CLASS_MARGIN_PS) : 0}]

# Classes of the specification's table, by start and end register
# A path takes the first class whose start and end patterns both match.
set classes {
  scale_value  {u_attention.*}                       {u_requant.*}
  word_assembly {u_requant.r5_*}                     {u_out_port.*}
  adder_tree   {u_mac_array.g_lane*product*}         {u_mac_array.m3_*}
  layer_sums   {u_attention.*}                       {u_attention.*}
  activation   {u_act_store.*}                       {u_mac_array.*}
  parameters   {u_param_store.*}                     {u_attention.*}
  psum_requant {u_psum.*}                            {u_requant.*}
  stall        {u_out_port.ready_copy* u_out_port.almost_full_copy*} {*}
}

# Name a path's point by its register, without pin and bit
proc point_name { pin } {
  set name [get_full_name $pin]
  regsub {/[A-Z]+[0-9]*$} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

proc class_of { start end } {
  if { [string first . $start] < 0 } {
    return from_port
  }
  if { [string first . $end] < 0 } {
    return to_port
  }
  foreach {class starts ends} $::classes {
    set start_match 0
    foreach pattern $starts {
      if { [string match $pattern $start] } { set start_match 1 }
    }
    set end_match 0
    foreach pattern $ends {
      if { [string match $pattern $end] } { set end_match 1 }
    }
    if { $start_match && $end_match } {
      return $class
    }
  }
  return other
}

# Collect every setup end below the margin, one path an end
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $margin]
puts "setup classes: [llength $ends] ends below $margin ps at $stage"
set counts [dict create]
set worst [dict create]
set pairs [dict create]
foreach path_end $ends {
  set slack [get_property $path_end slack]
  set start [point_name [get_property $path_end startpoint]]
  set end [point_name [get_property $path_end endpoint]]
  set class [class_of $start $end]
  dict incr counts $class
  if { ![dict exists $worst $class] || $slack < [dict get $worst $class] } {
    dict set worst $class $slack
  }
  set pair "$start -> $end"
  dict incr pairs $pair
  if { ![dict exists $worst pair:$pair] || $slack < [dict get $worst pair:$pair] } {
    dict set worst pair:$pair $slack
  }
}

# Report classes, then the worst register pairs
foreach class [concat [lmap {class starts ends} $classes { set class }] from_port to_port other] {
  if { ![dict exists $counts $class] } {
    continue
  }
  puts [format "setup class %-14s %6d ends, worst %+7.1f ps" $class [dict get $counts $class] [dict get $worst $class]]
}
set ranked [lsort -real -index 1 [lmap pair [dict keys $pairs] { list $pair [dict get $worst pair:$pair] }]]
foreach item [lrange $ranked 0 59] {
  lassign $item pair slack
  puts [format "setup pair %+7.1f ps %5d ends  %s" $slack [dict get $pairs $pair] $pair]
}
report_worst_slack -max
report_tns -max
