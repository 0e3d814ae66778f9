# Routed design in a timing session

proc say { text } {
  puts "$::report: $text"
  flush stdout
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "$::report: $name is not set"
  }
  return $::env($name)
}

set netlist [setting ${prefix}_NETLIST]
set spef [setting ${prefix}_SPEF]
set sdc [setting ${prefix}_SDC]
set libraries [setting ${prefix}_LIBS]
set corner [setting ${prefix}_CORNER]
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(${prefix}_MODE)] ? [setting ${prefix}_MODE] : "func"}]
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if { ![file readable $file] } {
    error "$::report: missing input $file"
  }
}

# Read the routed design with the constraints of the mode
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design terceira_enc
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
