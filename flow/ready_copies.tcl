# Terceira-ENC ready copies at the write port

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the ready input and the copies of its register
set ready_port [$block findBTerm wr_ready]
if { $ready_port eq "NULL" } {
  error "ready copies: no port wr_ready"
}
set pin_box [[lindex [$ready_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set copies {}
foreach inst [$block getInsts] {
  if { [string match $::env(READY_COPY_PATTERN) [$inst getName]] } {
    lappend copies $inst
  }
}
if { [llength $copies] == 0 } {
  error "ready copies: no instance matches $::env(READY_COPY_PATTERN)"
}

# Stack the copies in a column beside the pin
# Each copy samples wr_ready within the 313 ps that the port's budget leaves
# at 769 ps, so they stand at the pin and their stalls travel to the regions.
# Detailed placement then legalizes them nearby.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set column_x [expr {$pin_x - int($::env(READY_COPY_OFFSET) * $dbu)}]
set index 0
foreach copy [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies] {
  set width [[$copy getMaster] getWidth]
  set y [expr {$pin_y + ($index - [llength $copies] / 2) * $row_height}]
  $copy setLocation [expr {$column_x - $width}] $y
  $copy setPlacementStatus PLACED
  incr index
}
puts [format "ready copies: %d registers placed %.1f um west of wr_ready at (%.1f, %.1f)" \
  [llength $copies] $::env(READY_COPY_OFFSET) [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
