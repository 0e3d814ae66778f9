# Terceira-ENC synthesis at the slow corner
#
# gatesyn tools/synth.tcl lanes N out DIR sdc FILE [include DIR].. [threads N] -- RTL files..

set top terceira_enc
set lanes 4
set out build/synth/LANES4
set sdc constraints/terceira_enc.sdc
set includes {}
set threads 4
set files {}

# Read the words
set index 0
while {$index < [llength $argv]} {
  set word [lindex $argv $index]
  if {$word eq "--"} {
    set files [lrange $argv [expr {$index + 1}] end]
    break
  }
  set value [lindex $argv [expr {$index + 1}]]
  switch -- $word {
    lanes { set lanes $value }
    out { set out $value }
    sdc { set sdc $value }
    include { lappend includes $value }
    threads { set threads $value }
    default { error "synth.tcl: unknown word $word" }
  }
  incr index 2
}
if {![llength $files]} {
  error "synth.tcl: no RTL files"
}
file mkdir $out
puts "synth: $top, LANES $lanes, [llength $files] files, into $out"

set_thread_count $threads

# Read the slow corner libraries
# LVT comes first, since the first library sets the units (ps, fF). SLVT
# adds faster logic gates only, to keep its share of cells low. The RVT
# sequential library serves the clock gate cell that the RTL instantiates.
# The macros come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Bar cells that the layout flow does not take
# The kit's flow bars its smallest cells (xp, x1p), scan flops and clock
# gates. DFFHQx4 and the set-reset flop have no scan twin, and the chains
# take no falling-edge flop. No RVT cell is mapped. Of SLVT, ties and
# five-input gates stay out.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF* ICG*
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_*
  *_ASAP7_75t_R
  TIE*_ASAP7_75t_SL AND5*_ASAP7_75t_SL OR5*_ASAP7_75t_SL
}

# Free the clock gate for inferred gating
set clock_gate ICGx2_ASAP7_75t_L
unset_dont_use $clock_gate

# Keep every register of the RTL, under its name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Turn the stall enables into clock gates
set_clock_gating -cells $clock_gate

# Ties
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Price SLVT by its leakage
# At the default price most gates came out SLVT. This price keeps SLVT to
# the paths that need it, well under the 35% cap, and leaves room for the
# layout's repair.
set_layout_estimate -figures {leak_price 0.2}

# Read the RTL
foreach folder $includes {
  read_rtl -include $folder
}
read_rtl -top $top -parameter LANES=$lanes {*}$files

# Read the constraints in mode func
read_sdc -read_dir /opt/signoff $sdc

# Build the netlist, with the stages and hints for equivalence
# High effort builds twice and keeps the better netlist, for half a minute.
synthesize -effort high -stages $out/hints
write_hints $out/hints
write_netlist $out/$top.synth.v
write_register_record -flat $out/registers.tsv

# Report area and timing
# The estimate counts the buffers that layout will put on wide nets;
# report_checks times those nets unbuffered.
report_results > $out/results.txt
report_estimate -path_count 10 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 30 -format end > $out/endpoints.txt
report_checks -path_count 3 > $out/paths.txt
report_checks -path_count 1 -to [all_registers -clock hclk] > $out/paths_hclk.txt

# Count cells by kind
set total 0
set flops 0
set gates 0
set buffers 0
set inverters 0
set slvt 0
set macros 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {[string match fake* $master]} {
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  } else {
    set area [expr {$area + [get_property $cell area]}]
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[string match fake* $master]} {
    incr macros
  } elseif {[string match ICG* $master]} {
    incr gates
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr flops
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[get_property $cell is_inverter]} {
    incr inverters
  }
}
set std_cells [expr {$total - $macros}]
set counts [open $out/counts.txt w]
puts $counts "lanes $lanes"
puts $counts "cells $std_cells"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "buffers $buffers"
puts $counts "inverters $inverters"
puts $counts "slvt $slvt"
puts $counts [format "slvt_share %.3f" [expr {double($slvt) / $std_cells}]]
puts $counts "macros $macros"
puts $counts [format "cell_area_um2 %.1f" $area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
puts $counts [format "worst_slack_ps %.1f" [worst_slack -max]]
close $counts
puts "synth: [llength [get_cells *]] cells, slack [worst_slack -max] ps"
