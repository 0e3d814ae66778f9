# Terceira-ENC change 1 database from the spliced DEF

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO1_DIR)/route.def
set block [ord::get_db_block]

# Keep the spare cells and their tie nets untouchable
# DEF carries no dont_touch, and the release database had it on them.
set spares 0
foreach inst [$block getInsts] {
  if { [string match "$::env(SPARE_PREFIX)*" [$inst getName]] } {
    $inst setDoNotTouch 1
    incr spares
  }
}
foreach net [$block getNets] {
  if { [string match "$::env(SPARE_PREFIX)*_low" [$net getName]] } {
    $net setDoNotTouch 1
  }
}
puts "eco final: $spares spare cells kept untouchable"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
