# Terceira-ENC change 1 picture

set lef_dir $::env(LAYOUT_LEF_DIR)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# Read the changed nets
set changed [dict create]
set file [open $::env(ECO1_DIR)/changed_nets.txt]
foreach line [split [read $file] "\n"] {
  if { ![regexp {^\s*(#|$)} $line] } {
    dict set changed $line 1
  }
}
close $file

# Keep the macros, the changed nets and the cells on them
# Every other wire and cell, the supply mesh among them, would hide the
# change in a picture of the whole block.
set keep [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  } elseif { [dict exists $changed [$net getName]] } {
    foreach iterm [$net getITerms] {
      dict set keep [[$iterm getInst] getName] 1
    }
  } elseif { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![dict exists $keep [$inst getName]] } {
    odb::dbInst_destroy $inst
  }
}
puts "eco picture: [dict size $changed] nets and [dict size $keep] cells kept"

# Draw cells, macros and wires
save_image -resolution 0.2 -display_option {{Misc/Scale bar} true} $::env(LAYOUT_PICTURE)
