# Terceira-ENC placement picture

set lef_dir $::env(LAYOUT_LEF_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Drop the supply mesh from this picture-only session
# It would cover the cells, and the viewer draws only one display option
# without its window.
foreach net [[ord::get_db_block] getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# Keep only the macros and the cells of one prefix, for the spare cell picture
# The clusters cannot be told apart among the placed cells and the wires.
if { [info exists ::env(LAYOUT_KEEP_PREFIX)] } {
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] && ![string match "$::env(LAYOUT_KEEP_PREFIX)*" [$inst getName]] } {
      odb::dbInst_destroy $inst
    }
  }
}

# Draw cells, macros, blockages and pins
save_image -resolution 0.2 -display_option {{Misc/Scale bar} true} $::env(LAYOUT_PICTURE)
