# Terceira-ENC scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hooks are sourced inside a procedure, so what the procedures below share is
# global
set ::asynchronous_ports {rst_n hresetn}

# Find the cell driving a net
# Returns the driving ITerm, or the input port's name.
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

# Find the one signal input of a buffer or inverter
proc single_input { inst } {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    } elseif { [$iterm isOutputSignal] } {
      incr outputs
    }
  }
  if { [llength $inputs] == 1 && $outputs == 1 } {
    return [lindex $inputs 0]
  }
  return ""
}

# Trace a clock pin back to its port
# Clock gates are followed through CLK, buffers and inverters through their
# input.
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    lassign [net_driver $net] kind driver
    if { $kind eq "port" } {
      return $driver
    }
    if { $kind ne "pin" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [single_input $inst]
      if { $input eq "" } {
        return ""
      }
      set net [$input getNet]
    }
  }
  return ""
}

# Sort the scan flops into clock domains
# Spare flops have their clock tied off and stay off the chains.
set spare_pattern "$::env(SPARE_PREFIX)*"
set domains [dict create clk {} hclk {}]
set ::domain_of [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match SDF* $master_name] || [string match $spare_pattern [$inst getName]] } {
    continue
  }
  if { [string match SDFL* $master_name] } {
    utl::error FLW 921 "[$inst getName] is clocked on the falling edge, which the chains do not allow for"
  }
  set port [clock_port [$inst findITerm CLK]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 922 "[$inst getName] is clocked from '$port', not from clk or hclk"
  }
  dict lappend domains $port $inst
  dict set ::domain_of [$inst getName] $port
}

# Tell a synchronizer's first stage
# Its D comes, through buffers and inverters only, from a flop of the other
# clock or from an asynchronous reset port. Registers that capture held data
# from the other clock count too, which is on the safe side.
proc first_stage { inst } {
  set net [[$inst findITerm D] getNet]
  while { $net ne "NULL" } {
    lassign [net_driver $net] kind driver
    if { $kind eq "port" } {
      return [expr {[lsearch -exact $::asynchronous_ports $driver] >= 0}]
    }
    if { $kind ne "pin" } {
      return 0
    }
    set source [$driver getInst]
    if { [dict exists $::domain_of [$source getName]] } {
      return [expr {[dict get $::domain_of [$source getName]] ne [dict get $::domain_of [$inst getName]]}]
    }
    set input [single_input $source]
    if { $input eq "" } {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Report the first stages found
set first_stages {}
foreach inst [concat [dict get $domains clk] [dict get $domains hclk]] {
  if { [first_stage $inst] } {
    lappend first_stages [$inst getName]
  }
}
utl::report "[llength $first_stages] flops take data from the other clock or a reset port, kept off chain ends"

proc inst_x { inst } {
  return [lindex [$inst getLocation] 0]
}

proc inst_y { inst } {
  return [lindex [$inst getLocation] 1]
}

proc by_x { a b } {
  return [expr {[inst_x $a] - [inst_x $b]}]
}

proc by_y { a b } {
  return [expr {[inst_y $a] - [inst_y $b]}]
}

# Order one chain
# The chain runs up the west half of its stripe and back down the east half,
# so that it starts and ends at the south edge, where the scan ports are.
# Within each half it snakes across bands a few rows high.
proc order_chain { insts band } {
  set sorted [lsort -command by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {up down} {
    set bands [dict create]
    foreach inst $part {
      dict lappend bands [expr {[inst_y $inst] / $band}] $inst
    }
    set keys [lsort -integer [dict keys $bands]]
    if { $direction eq "down" } {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -command by_x [dict get $bands $key]]
      if { !$east } {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return $order
}

# Keep a synchronizer's first stage off the chain's end
proc safe_end { chain } {
  set last [expr {[llength $chain] - 1}]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    if { ![first_stage [lindex $chain $index]] } {
      break
    }
  }
  if { $index < 0 } {
    utl::error FLW 923 "Every flop of a chain is a synchronizer's first stage"
  }
  if { $index != $last } {
    set moved [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $moved
  }
  return $chain
}

# Split the core flops into seven stripes by x
set core_chains 7
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core_flops [lsort -command by_x [dict get $domains clk]]
set chains {}
set count [llength $core_flops]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [order_chain [lrange $core_flops $first $last] $band]
}
lappend chains [order_chain [dict get $domains hclk] $band]

proc buffer_master { flavour strength } {
  set master [[ord::get_db] findMaster "BUFx${strength}_ASAP7_75t_${flavour}"]
  if { $master eq "NULL" } {
    utl::error FLW 924 "No BUFx${strength} cell of flavour $flavour"
  }
  return $master
}

proc flavour_of { inst } {
  regexp {_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}

proc place_at { inst x y } {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Free a scan output port from its tie
# The port's old net is dropped together with the tie cell and buffers that
# drove it, as far as nothing else uses them.
proc free_port { bterm } {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    return
  }
  $bterm disconnect
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    lassign [net_driver $net] kind driver
    set upstream "NULL"
    if { $kind eq "pin" } {
      set inst [$driver getInst]
      set input [single_input $inst]
      if { $input ne "" } {
        set upstream [$input getNet]
      } elseif { ![string match TIE* [[$inst getMaster] getName]] } {
        return
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Stitch the chains
# QN feeds the next SI, so each stage inverts. The scan input drives the
# first flop through a buffer of its own, and the last flop drives its scan
# output through another. The ports were unconnected when placement buffered
# the ports, so they have no other buffer.
set index 0
foreach chain $chains {
  set chain [safe_end $chain]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    utl::error FLW 925 "No scan_in\[$index\] or scan_out\[$index\] port"
  }
  set input_net [$scan_in getNet]
  if { $input_net eq "NULL" } {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $input_net
  }

  set input_buffer [odb::dbInst_create $block [buffer_master [flavour_of [lindex $chain 0]] 2] "scan_in_buffer_$index"]
  set buffered_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$input_buffer findITerm A] connect $input_net
  [$input_buffer findITerm Y] connect $buffered_net
  set port_box [$scan_in getBBox]
  place_at $input_buffer [$port_box xMin] [expr {max([$port_box yMin], [[$block getCoreArea] yMin])}]

  set previous $buffered_net
  set wire 0
  set last_inst ""
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    if { $last_inst ne "" } {
      set wire [expr {$wire + abs([inst_x $inst] - [inst_x $last_inst]) + abs([inst_y $inst] - [inst_y $last_inst])}]
    }
    set last_inst $inst
  }

  free_port $scan_out
  set output_net [odb::dbNet_create $block "scan_out\[$index\]"]
  if { $output_net eq "NULL" } {
    set output_net [odb::dbNet_create $block "scan_out_$index"]
  }
  $scan_out connect $output_net
  set buffer [odb::dbInst_create $block [buffer_master [flavour_of $last_inst] 2] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output_net
  place_at $buffer [inst_x $last_inst] [inst_y $last_inst]

  utl::report [format "Chain %d: %d flops on %s, %.0f um between flops, ends at %s" $index [llength $chain] \
    [dict get $::domain_of [[lindex $chain 0] getName]] [expr {double($wire) / $dbu}] [$last_inst getName]]
  incr index
}

# Buffer scan_en as a tree
# Leaves serve the test enable pins of one tile of the core, trunks serve the
# leaves of one of eight regions, and the port drives the trunks. Buffers
# that placement put on scan_en before are removed first.
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match $spare_pattern [$inst getName]] } {
    continue
  }
  if { [string match SDF* $master_name] || [string match ICG* $master_name] } {
    lappend enable_pins [$inst findITerm SE]
  }
}
set old_nets {}
foreach iterm $enable_pins {
  set net [$iterm getNet]
  if { $net ne $scan_enable && [lsearch -exact $old_nets $net] < 0 } {
    lappend old_nets $net
  }
  $iterm disconnect
}

# Remove the old buffers that now drive nothing
set removed 0
while { [llength $old_nets] > 0 } {
  set net [lindex $old_nets 0]
  set old_nets [lrange $old_nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 || [llength [$net getBTerms]] > 0 } {
    continue
  }
  lassign [net_driver $net] kind driver
  if { $kind ne "pin" } {
    continue
  }
  set inst [$driver getInst]
  set input [single_input $inst]
  if { $input eq "" } {
    continue
  }
  set upstream [$input getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if { $upstream ne $scan_enable && [lsearch -exact $old_nets $upstream] < 0 } {
    lappend old_nets $upstream
  }
}

set core [$block getCoreArea]
set tile [expr {10 * $dbu}]
set sinks [dict create]
foreach iterm $enable_pins {
  set inst [$iterm getInst]
  set key [list [expr {([inst_x $inst] - [$core xMin]) / $tile}] [expr {([inst_y $inst] - [$core yMin]) / $tile}]]
  dict lappend sinks $key $iterm
}
set flavour [flavour_of [lindex [dict get $domains clk] 0]]
set regions [dict create]
set leaf 0
foreach key [dict keys $sinks] {
  set pins [dict get $sinks $key]
  set sum_x 0
  set sum_y 0
  set net [odb::dbNet_create $block "scan_enable_leaf_$leaf"]
  foreach iterm $pins {
    set sum_x [expr {$sum_x + [inst_x [$iterm getInst]]}]
    set sum_y [expr {$sum_y + [inst_y [$iterm getInst]]}]
    $iterm connect $net
  }
  set buffer [odb::dbInst_create $block [buffer_master $flavour 4] "scan_enable_leaf_buffer_$leaf"]
  [$buffer findITerm Y] connect $net
  set x [expr {double($sum_x) / [llength $pins]}]
  set y [expr {double($sum_y) / [llength $pins]}]
  place_at $buffer $x $y
  set region [list [expr {int(4 * ($x - [$core xMin]) / [$core dx])}] [expr {int(2 * ($y - [$core yMin]) / [$core dy])}]]
  dict lappend regions $region $buffer
  incr leaf
}
set trunk 0
foreach region [dict keys $regions] {
  set leaves [dict get $regions $region]
  set net [odb::dbNet_create $block "scan_enable_trunk_$trunk"]
  set sum_x 0
  set sum_y 0
  foreach buffer $leaves {
    [$buffer findITerm A] connect $net
    set sum_x [expr {$sum_x + [inst_x $buffer]}]
    set sum_y [expr {$sum_y + [inst_y $buffer]}]
  }
  set buffer [odb::dbInst_create $block [buffer_master $flavour 8] "scan_enable_trunk_buffer_$trunk"]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $scan_enable
  place_at $buffer [expr {double($sum_x) / [llength $leaves]}] [expr {double($sum_y) / [llength $leaves]}]
  incr trunk
}
utl::report "scan_en tree: $trunk trunk and $leaf leaf buffers, $removed earlier buffers removed"

global_connect
