# Terceira-ENC hand-off views of one corner

# One corner a session
# With both corners loaded, the fast view takes the slow clock-to-output,
# which hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
if {$corner ni {slow fast}} {
  error "handoff_views.tcl: unknown corner $corner"
}
set design $::env(DESIGN_NAME)

# Libraries of the corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}

# Routed design and its wires
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints
# The tree is built, so port budgets count from the routed clock arrival.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Views
# Each output is written only when its file is named.
if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc $::env(HANDOFF_SDC_OUT)
}
if {[info exists ::env(HANDOFF_LIB_OUT)]} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_LIB_OUT)
}
if {[info exists ::env(HANDOFF_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)
}
