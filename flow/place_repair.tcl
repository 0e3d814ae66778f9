# Terceira-ENC setup repair after detailed placement

set_dont_use $::env(DONT_USE_CELLS)

# Repair setup with ideal clocks
# Hold waits for the clock tree. Placement can pull a gate away from the weak
# adder output that drives it, and repair of slew and load alone leaves such
# a wire in place.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# Legalize what repair moved or added
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
