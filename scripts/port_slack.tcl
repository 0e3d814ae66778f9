# Port slack by interface

set report "port slack"
set prefix PORT
source [file join [file dirname [info script]] routed_design.tcl]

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
