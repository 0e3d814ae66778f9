# Port slack by interface

proc say { text } {
  puts "port slack: $text"
  flush stdout
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "port slack: $name is not set"
  }
  return $::env($name)
}

set netlist [setting PORT_NETLIST]
set spef [setting PORT_SPEF]
set sdc [setting PORT_SDC]
set libraries [setting PORT_LIBS]
set corner [setting PORT_CORNER]
set ::env(SIGNOFF_MODE) [setting PORT_MODE]
foreach file [concat $libraries [list $netlist $spef $sdc]] {
  if { ![file readable $file] } {
    error "port slack: missing input $file"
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

# Interfaces by port name
set interfaces {
  stream {s_axis_*}
  write {wr_*}
  ahb {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}
  scan {scan_in* scan_out*}
}

# Report the worst path through each interface's ports
# An interface without a timed path is a miss.
set misses 0
dict for {interface patterns} $interfaces {
  set ports [get_ports $patterns]
  set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
  foreach {check delay} {setup max hold min} {
    foreach {direction option members} [list in -from $inputs out -to $outputs] {
      if { ![llength $members] } {
        continue
      }
      set paths [find_timing_paths $option $members -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
          set end [get_full_name [get_property $path [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]]
        }
      }
      if { $worst eq "" } {
        say "MISS $corner $interface $direction $check: no timed path"
        incr misses
        continue
      }
      say [format "%s %s %s %s %+.1f ps (%s)" $corner $interface $direction $check $worst $end]
      if { $worst < 0 } {
        say "MISS $corner $interface $direction $check below zero"
        incr misses
      }
    }
  }
}
if { $misses } {
  say "FAIL $corner, $misses misses"
  exit 1
}
say "PASS $corner"
