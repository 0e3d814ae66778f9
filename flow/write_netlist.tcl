# Netlist of a stage

read_db $::env(LAYOUT_ODB)

# Leave out the masters with no signal pin, as the final netlist does
# Tap, filler and decap cells have no function and no timing model.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if { [$terminal getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}
set used 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $physical_only } {
    incr used
  }
}
puts "write netlist: leaving out $used instances of [llength $physical_only] masters with no signal pin"
write_verilog -remove_cells $physical_only $::env(LAYOUT_NETLIST_OUT)
