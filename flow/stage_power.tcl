# Terceira-ENC power of a stage with a run's switching activity

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read the slow corner and the stage's DEF
foreach lib [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib*] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(LAYOUT_STAGE_SDC)
# Time the core clock at the other grade's period, where asked
if { [info exists ::env(LAYOUT_CORE_PERIOD_PS)] && $::env(LAYOUT_CORE_PERIOD_PS) ne "" } {
  create_clock -name clk -period $::env(LAYOUT_CORE_PERIOD_PS) [get_ports clk]
}
set_propagated_clock [all_clocks]

# Wires from extraction once routed, else estimated from placement
source $platform/setRC.tcl
if { [info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne "" } {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# Take the activity of a gate-level run of the same netlist
# The file names pins with dots for the hierarchy, as the netlist's escaped
# names read without their backslashes. Its own closing loop applies it.
namespace eval ::so {}
source $::env(LAYOUT_ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if { [lindex [get_property $pin activity] 2] eq "user" } {
    incr annotated
  }
}
if { $annotated == 0 } {
  puts "stage power: FAIL: no pin matches the activity file"
  exit 1
}

# Sum by kind, with the stated macro power added
set kinds {clock 0.0 sequential 0.0 combinational 0.0 macro 0.0 leakage 0.0}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  if { [string match fake* $master] } {
    set kind macro
  } elseif { [string match ICG* $master] || [string match clkbuf* [get_full_name $inst]] } {
    set kind clock
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    set kind sequential
  } else {
    set kind combinational
  }
  dict set kinds $kind [expr {[dict get $kinds $kind] + [lindex $power 3] * 1e3}]
  dict set kinds leakage [expr {[dict get $kinds leakage] + [lindex $power 2] * 1e3}]
}
set stated $::env(LAYOUT_STATED_MACRO_MW)
set total $stated
set line ""
foreach kind {clock sequential combinational macro leakage} {
  if { $kind ne "leakage" } {
    set total [expr {$total + [dict get $kinds $kind]}]
  }
  append line [format " %s %.3f" $kind [dict get $kinds $kind]]
}
puts [format "stage power: %.3f mW with %.1f mW stated macro power;%s mW; %d pins annotated" \
  $total $stated $line $annotated]
