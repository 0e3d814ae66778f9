# Terceira-ENC change 1 routing below the held layers

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO1_DIR)/edit.def
set block [ord::get_db_block]
set top $::env(ECO1_TOP_LAYER)

# Read the changed nets
set changing [dict create]
set file [open $::env(ECO1_DIR)/changed_nets.txt]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*(#|$)} $line] } {
    continue
  }
  set net [$block findNet $line]
  if { $net eq "NULL" } {
    utl::error FLW 962 "eco route: no net $line"
  }
  dict set changing $line $net
}
close $file

# Free the changed nets and hold every other
# A held net turns special, so that the router keeps its wires as they are
# and routes the changed nets around them.
dict for {name net} $changing {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set held 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && ![dict exists $changing [$net getName]] } {
    $net setSpecial
    incr held
  }
}
puts "eco route: $held nets held, [dict size $changing] nets to route up to $top"

# Route the changed nets
set_global_routing_layer_adjustment M2-$top 0.25
set_routing_layers -signal M2-$top -clock M2-$top
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer $top -droute_end_iter 64 -verbose 1 \
  -output_drc $::env(ECO1_DIR)/route_drc.rpt

# Check that each changed net is routed within its layers
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
dict for {name net} $changing {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    utl::error FLW 963 "eco route: $name is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer ne "NULL" && $layer ne "" && [$layer getRoutingLevel] > $top_level } {
      utl::error FLW 964 "eco route: $name has a wire on [$layer getName]"
    }
  }
}
puts "eco route: every changed net is routed up to $top"
write_def $::env(ECO1_DIR)/route_scratch.def
