# Terceira-ENC change 1 on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_base.odb eco1_base.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO1_BASE_SPEF)
read_spef -corner fast $::env(ECO1_BASE_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_prefix $::env(SPARE_PREFIX)

proc stop { text } {
  utl::error FLW 961 "change 1: $text"
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance { a b } {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc is_flop { inst } {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Name a pin for timing
# Register names hold brackets, which the timing commands read as patterns.
proc timing_pin { inst pin } {
  set name [string map {\\ ""} [$inst getName]]
  return [get_pins [string map {[ \\[ ] \\]} $name]/$pin]
}

# Find the highest routing layer of a net's wires
# The change reroutes every net that it touches on the held layers' side,
# so a net with wires above the change's top layer cannot be touched.
set top_level [[[ord::get_db_tech] findLayer $::env(ECO1_TOP_LAYER)] getRoutingLevel]

proc top_level_of { net } {
  set wire [$net getWire]
  set level 0
  if { $wire eq "NULL" } {
    return $level
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer ne "NULL" && $layer ne "" } {
      set level [expr {max($level, [$layer getRoutingLevel])}]
    }
  }
  return $level
}

proc within_layers { net } {
  return [expr {[top_level_of $net] <= $::top_level}]
}

# Read the taps
# Each tap is checked against its driver, so that a table from another
# netlist stops the stage.
set taps [dict create]
set file [open $::env(ECO1_TAPS)]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  lassign $line term net_name driver_name
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    stop "tap $term: no net $net_name"
  }
  set driver [driver_of $net]
  if { $driver eq "" || [string map {\\ ""} [$driver getName]] ne $driver_name } {
    stop "tap $term: $net_name is not driven by $driver_name"
  }
  if { ![within_layers $net] } {
    stop "tap $term: $net_name has wires above $::env(ECO1_TOP_LAYER)"
  }
  dict set taps $term $net
  puts "change 1: tap $term [$net getName] from $driver_name at [location $driver]"
}
close $file
foreach term {nsign0 nsign1 nsign2 nsign3 nsign4 sat0 sat1 sat2 sat3 sat4 nvalid4 nbeat4 stall
  nwd2 w3 regwr rst startsel rdata2} {
  if { ![dict exists $taps $term] } {
    stop "no tap for $term"
  }
}

proc tap { term } {
  return [dict get $::taps $term]
}

# Rank the lanes by the arrival of their clip term at SS
# The two latest lanes take the shortest path to the flag register.
set ranked {}
foreach lane {0 1 2 3 4} {
  set arrival 0
  foreach term [list sat$lane nsign$lane] {
    set inst [driver_of [tap $term]]
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set pin [timing_pin $inst [[$iterm getMTerm] getName]]
        set arrival [expr {max($arrival, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      }
    }
  }
  puts [format "change 1: lane %d clip term arrives at %.1f ps at SS" $lane $arrival]
  lappend ranked [list $lane $arrival]
}
set lanes [lmap item [lsort -real -decreasing -index 1 $ranked] {lindex $item 0}]

# Find the spare clusters
# A cluster is named by its spare flop. The flag's cluster is the one
# nearest the set terms, the read cluster the one nearest hs_rdata[2].
set clusters [dict create]
foreach inst [$block getInsts] {
  if { [regexp "^${spare_prefix}(\\d+)_SDFHx1_0\$" [$inst getName] -> cluster] } {
    dict set clusters $cluster [location $inst]
  }
}
puts "change 1: [dict size $clusters] spare clusters"

proc nearest_cluster { point } {
  set best ""
  dict for {cluster place} $::clusters {
    set gap [distance $point $place]
    if { $best eq "" || $gap < $best_gap } {
      set best $cluster
      set best_gap $gap
    }
  }
  return $best
}

set sum_x 0
set sum_y 0
set count 0
foreach term {sat0 sat1 sat2 sat3 sat4 nsign0 nsign1 nsign2 nsign3 nsign4 nvalid4 nbeat4 stall} {
  lassign [location [driver_of [tap $term]]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set flag_cluster [nearest_cluster [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
set read_register ""
foreach iterm [[tap rdata2] getITerms] {
  if { [[$iterm getMTerm] getName] eq "D" } {
    set read_register [$iterm getInst]
  }
}
if { $read_register eq "" || ![string match {*hs_rdata\[2\]*} [string map {\\ ""} [$read_register getName]]] } {
  stop "rdata2 does not reach hs_rdata\[2\]"
}
set read_cluster [nearest_cluster [location $read_register]]
puts "change 1: flag cluster $flag_cluster at [dict get $clusters $flag_cluster], read cluster $read_cluster at [dict get $clusters $read_cluster]"

# Take spares of a cluster
# A spare is free while every input is on its cluster's tie net and no
# output drives a net.
set used {}

proc spare { cluster kind index use } {
  set name ${::spare_prefix}${cluster}_${kind}_${index}
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } {
    stop "no spare $name"
  }
  set low [$::block findNet ${::spare_prefix}${cluster}_low]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] && [$iterm getNet] ne $low } {
      stop "spare $name is not free: [[$iterm getMTerm] getName] is off its tie"
    }
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      stop "spare $name is not free: it drives [[$iterm getNet] getName]"
    }
  }
  lappend ::used [list $name [[$inst getMaster] getName] $use]
  $inst setDoNotTouch 0
  $low setDoNotTouch 0
  return $inst
}

# Connect a pin, remembering every net whose connections change
set changed [dict create]

proc hook { inst pin net } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    stop "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    dict set ::changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::changed [$net getName] 1
}

proc new_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    stop "net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

# Walk a buffer tree from a port
# The walk follows the cells whose masters match the pattern and gives each
# net that drives the named pin of a flop.
proc tree_nets { port masters pin } {
  set nets {}
  set frontier [list [[$::block findBTerm $port] getNet]]
  set seen [dict create]
  while { [llength $frontier] > 0 } {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [is_flop $inst] && [[$iterm getMTerm] getName] eq $pin } {
        incr loads
      } elseif { [regexp $masters [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend frontier [$out getNet]
          }
        }
      }
    }
    if { $loads > 0 } {
      lappend nets $net
    }
  }
  return $nets
}

# Find the clock leaves that no gate switches off
# The walk follows buffers and inverters from the clk port and stops at
# every clock gate, so its leaves are live whenever the core runs.
set live_leaves [tree_nets clk {^(BUF|INV|CKINV)} CLK]
puts "change 1: [llength $live_leaves] clk leaves without a clock gate"

# Choose the flag's leaf
# Leaves with a sink near the spare flop and wires within the change's
# layers are candidates, and the one whose arrival lies nearest the
# registers that the flag reads and feeds wins.
set flop [$block findInst ${spare_prefix}${flag_cluster}_SDFHx1_0]
set flop_place [location $flop]
set partners [list $read_register]
foreach term {sat0 sat1 sat2 sat3 sat4 nvalid4 nbeat4 stall nwd2 w3 regwr} {
  set queue [list [driver_of [tap $term]]]
  for { set depth 0 } { $depth < 6 && [llength $queue] > 0 } { incr depth } {
    set next {}
    foreach inst $queue {
      if { [is_flop $inst] } {
        lappend partners $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
          set driver [driver_of [$iterm getNet]]
          if { $driver ne "" } {
            lappend next $driver
          }
        }
      }
    }
    set queue [lsort -unique $next]
  }
}
set partners [lsort -unique $partners]
set target 0.0
foreach inst $partners {
  set target [expr {$target + [get_property [timing_pin $inst CLK] arrival_max_rise]}]
}
set target [expr {$target / [llength $partners]}]
puts [format "change 1: %d registers read or fed, mean clock arrival %.1f ps at SS" [llength $partners] $target]

proc chain_pairs { leaf } {
  set sinks [dict create]
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if { [is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
      dict set sinks [$inst getName] $inst
    }
  }
  set pairs {}
  dict for {name inst} $sinks {
    set out [$inst findITerm QN]
    if { $out eq "NULL" || [$out getNet] eq "NULL" } {
      continue
    }
    if { ![within_layers [$out getNet]] } {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      set next [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" && [dict exists $sinks [$next getName]] } {
        lappend pairs [list $inst $next]
      }
    }
  }
  return $pairs
}

set best ""
foreach leaf $live_leaves {
  set near 0
  set arrival 0.0
  set count 0
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [distance [location $inst] $flop_place] < $::env(ECO1_LEAF_REACH) } {
      set near 1
    }
    set arrival [expr {$arrival + [get_property [timing_pin $inst [[$iterm getMTerm] getName]] arrival_max_rise]}]
    incr count
  }
  if { !$near } {
    continue
  }
  if { [llength [chain_pairs $leaf]] == 0 || ![within_layers $leaf] } {
    puts "change 1: leaf [$leaf getName] passed over: [llength [chain_pairs $leaf]] chain links, wires up to level [top_level_of $leaf]"
    continue
  }
  set skew [expr {abs($arrival / $count - $target)}]
  puts [format "change 1: candidate leaf %s, %d sinks, mean arrival %.1f ps" [$leaf getName] $count [expr {$arrival / $count}]]
  if { $best eq "" || $skew < $best_skew } {
    set best $leaf
    set best_skew $skew
  }
}
if { $best eq "" } {
  stop "no live clk leaf with a chain link within $::env(ECO1_LEAF_REACH) um of the spare flop"
}
set leaf $best
puts [format "change 1: leaf %s, %.1f ps from the mean of its partners" [$leaf getName] $best_skew]

# Choose the link of the leaf's chain segment nearest the spare flop
set best ""
foreach pair [chain_pairs $leaf] {
  lassign $pair before after
  set gap [expr {[distance [location $before] $flop_place] + [distance [location $after] $flop_place]}]
  if { $best eq "" || $gap < $best_gap } {
    set best $pair
    set best_gap $gap
  }
}
lassign $best chain_before chain_after
puts [format "change 1: chain link %s to %s, %.1f um around the spare flop" [$chain_before getName] [$chain_after getName] $best_gap]

# Choose the nearest scan_en buffer
# The tree holds inverter pairs. A net that drives scan enables carries
# scan_en, so only such nets are taken.
set best ""
foreach net [tree_nets scan_en {^(BUF|INV)} SE] {
  if { [within_layers $net] } {
    set driver [driver_of $net]
    set gap [distance [location $driver] $flop_place]
    if { $best eq "" || $gap < $best_gap } {
      set best $net
      set best_gap $gap
    }
  }
}
set scan_enable $best
puts [format "change 1: scan enable from %s, its buffer %.1f um away" [$scan_enable getName] $best_gap]

# Take the spares
set clip_pair [spare $flag_cluster AO32x1 0 "clip of lanes [lindex $lanes 0] and [lindex $lanes 1]"]
set clip_two [spare $flag_cluster AOI22x1 0 "no clip in lanes [lindex $lanes 2] and [lindex $lanes 3]"]
set clip_one [spare $flag_cluster OAI22x1 0 "no clip in lane [lindex $lanes 4]"]
set clip_rest [spare $flag_cluster NAND2x1 0 "clip of lanes [lsort [lrange $lanes 2 4]]"]
set load [spare $flag_cluster NOR3x1 0 "R5 load"]
set no_set [spare $flag_cluster OAI21x1 0 "no set"]
set write_data [spare $flag_cluster INVx1 0 "write data bit 2"]
set keep [spare $flag_cluster AO32x1 1 "clear or flag low"]
set next_state [spare $flag_cluster AOI21x1 0 "next state"]
set reset_inverter [spare $flag_cluster INVx1 2 "core reset"]
set flag_register [spare $flag_cluster SDFHx1 0 "saturated flag"]
set flag_buffer [spare $flag_cluster INVx1 1 "flag to the read multiplexer"]
set read_mux [spare $read_cluster AO32x1 0 "STATUS bit 2 read term"]

# Wire the clip terms
# Joined inputs stand in for a constant 1, since an unwired tie cell would
# count as a new cell.
set clip_pair_net [new_net eco1_clip_pair]
hook $clip_pair A1 [tap nsign[lindex $lanes 0]]
hook $clip_pair A2 [tap sat[lindex $lanes 0]]
hook $clip_pair A3 [tap sat[lindex $lanes 0]]
hook $clip_pair B1 [tap nsign[lindex $lanes 1]]
hook $clip_pair B2 [tap sat[lindex $lanes 1]]
hook $clip_pair Y $clip_pair_net
set clip_two_net [new_net eco1_clip_two_n]
hook $clip_two A1 [tap nsign[lindex $lanes 2]]
hook $clip_two A2 [tap sat[lindex $lanes 2]]
hook $clip_two B1 [tap nsign[lindex $lanes 3]]
hook $clip_two B2 [tap sat[lindex $lanes 3]]
hook $clip_two Y $clip_two_net
set clip_one_net [new_net eco1_clip_one_n]
hook $clip_one A1 [tap nsign[lindex $lanes 4]]
hook $clip_one A2 [tap nsign[lindex $lanes 4]]
hook $clip_one B1 [tap sat[lindex $lanes 4]]
hook $clip_one B2 [tap sat[lindex $lanes 4]]
hook $clip_one Y $clip_one_net
set clip_rest_net [new_net eco1_clip_rest]
hook $clip_rest A $clip_two_net
hook $clip_rest B $clip_one_net
hook $clip_rest Y $clip_rest_net

# Wire the R5 load and the set
set load_net [new_net eco1_load]
hook $load A [tap nvalid4]
hook $load B [tap nbeat4]
hook $load C [tap stall]
hook $load Y $load_net
set no_set_net [new_net eco1_set_n]
hook $no_set A1 $clip_pair_net
hook $no_set A2 $clip_rest_net
hook $no_set B $load_net
hook $no_set Y $no_set_net

# Wire the clear, the next state and the register
set write_data_net [new_net eco1_write_data]
hook $write_data A [tap nwd2]
hook $write_data Y $write_data_net
set flag_n_net [new_net eco1_flag_n]
set keep_net [new_net eco1_keep]
hook $keep A1 $write_data_net
hook $keep A2 [tap w3]
hook $keep A3 [tap regwr]
hook $keep B1 $flag_n_net
hook $keep B2 $flag_n_net
hook $keep Y $keep_net
set reset_net [new_net eco1_reset]
hook $reset_inverter A [tap rst]
hook $reset_inverter Y $reset_net
set next_net [new_net eco1_next]
hook $next_state A1 $no_set_net
hook $next_state A2 $keep_net
hook $next_state B $reset_net
hook $next_state Y $next_net
hook $flag_register D $next_net
hook $flag_register CLK $leaf
hook $flag_register SE $scan_enable
hook $flag_register SI [[$chain_before findITerm QN] getNet]
hook $flag_register QN $flag_n_net
hook $chain_after SI $flag_n_net

# Wire the read term
set flag_net [new_net eco1_flag]
hook $flag_buffer A $flag_n_net
hook $flag_buffer Y $flag_net
set read_net [new_net eco1_read]
hook $read_mux A1 [tap startsel]
hook $read_mux A2 [tap w3]
hook $read_mux A3 $flag_net
hook $read_mux B1 [tap rdata2]
hook $read_mux B2 [tap rdata2]
hook $read_mux Y $read_net
hook $read_register D $read_net

# Check that no spare is left half wired
foreach item $used {
  set inst [$block findInst [lindex $item 0]]
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [string match "${spare_prefix}*_low" [$net getName]] } {
      stop "[$inst getName]/[[$iterm getMTerm] getName] is not wired"
    }
  }
}

# Keep the used spares and the tie nets untouchable again
foreach item $used {
  set inst [$block findInst [lindex $item 0]]
  $inst setDoNotTouch 1
  regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> cluster
  [$block findNet ${spare_prefix}${cluster}_low] setDoNotTouch 1
}

# Write the used spares, the changed nets and the database
set out [open $::env(ECO1_DIR)/spares_used.txt w]
puts $out "# Spare cells used by change 1, written by the change's layout stage"
foreach item $used {
  puts $out [join $item " "]
}
close $out
set out [open $::env(ECO1_DIR)/changed_nets.txt w]
puts $out "# Nets whose connections change 1 changes, written by the change's layout stage"
foreach name [lsort [dict keys $changed]] {
  puts $out $name
}
close $out
set out [open $::env(ECO1_DIR)/edit_choices.txt w]
puts $out "flag_cluster $flag_cluster"
puts $out "read_cluster $read_cluster"
puts $out "lanes $lanes"
puts $out "leaf [$leaf getName]"
puts $out "chain_before [$chain_before getName]"
puts $out "chain_after [$chain_after getName]"
puts $out "scan_enable [$scan_enable getName]"
puts $out "flag_register [$flag_register getName]"
puts $out "read_register [$read_register getName]"
puts $out "clear_register [[driver_of [tap nwd2]] getName]"
close $out
puts "change 1: [llength $used] spares used, [dict size $changed] nets changed"
write_db $::env(ECO1_DIR)/edit.odb
