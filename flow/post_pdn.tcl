# Terceira-ENC steps after the power grid

set settings_dir [file dirname [info script]]

# Open the monitor route, then swap the scan flops
source $settings_dir/monitor_route.tcl
source $settings_dir/scan_swap.tcl

# Fix the spare cells
# They come after the swap, which never sees them, and before placement,
# so that the design's cells are placed around them and never moved for them.
source $settings_dir/spare_cells.tcl
