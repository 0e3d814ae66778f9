# Terceira-ENC steps after global placement

set settings_dir [file dirname [info script]]

# Put the ready copies at the write port, then stitch the scan chains
# The chains are ordered by location, so the copies move first.
source $settings_dir/ready_copies.tcl
source $settings_dir/scan_stitch.tcl
