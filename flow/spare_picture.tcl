# Terceira-ENC spare cell picture

set lef_dir $::env(LAYOUT_LEF_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Drop the supply mesh and the signal wires from this picture-only session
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
  } elseif { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# Keep only the macros and the spare cells
# The picture then shows the clusters alone in the rows.
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && ![string match "$::env(SPARE_PREFIX)*" [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution 0.2 -display_option {{Misc/Scale bar} true} $::env(LAYOUT_PICTURE)
