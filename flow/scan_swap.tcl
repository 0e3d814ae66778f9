# Terceira-ENC scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 911 "No scan_en net in the netlist"
}

# Collect the flops to swap
# Every kit flop here has QN only, like its scan twin, so the swap keeps each
# function. A flop with Q or an asynchronous pin has no twin and stops the
# flow.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF[HL]QNx[0-9]_ASAP7_75t_} $master_name] } {
    lappend flops $inst
  } elseif { [regexp {^(DFFHQx|DFFLQx|ASYNC_DFF|DFFASR)} $master_name] } {
    utl::error FLW 912 "[$inst getName] ($master_name) has no scan twin"
  }
}

# Swap each flop for its scan twin
# The instance keeps its name and nets, SE joins scan_en and SI stays open
# until the chains are stitched.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(.*)$} $master_name -> edge strength flavour
  set scan_master [$db findMaster "SDF${edge}x${strength}_ASAP7_75t_${flavour}"]
  if { $scan_master eq "NULL" } {
    utl::error FLW 913 "No scan twin for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Put every clock gate's test enable on scan_en
# Gates that synthesis inferred come with SE tied low, which would stop their
# registers in shift. The tie cells left without a load go too.
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set joined 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net eq $scan_enable } {
    continue
  }
  $test_enable disconnect
  if { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [[lindex [$net getITerms] 0] getInst]
    if { [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  $test_enable connect $scan_enable
  incr joined
}
global_connect
utl::report "Swapped $swapped flops for scan flops, joined $joined clock gate test enables to scan_en"
