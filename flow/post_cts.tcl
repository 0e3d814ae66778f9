# Terceira-ENC timing repair after the clock tree

# Read the constraints again with the tree built
# Port budgets and clock latencies then count from the real tree.
set ::clock_tree_built 1
read_sdc $::env(TERCEIRA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
