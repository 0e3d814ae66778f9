# Terceira-ENC power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# M5 runs at half the M6 pitch. The M1 and M2 rails are thin, so shorter
# spans between their vias keep the drop low. The offsets are the outline's,
# which keep every strap's phase against the monitor keep-out.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $::env(PDN_M6_OFFSET)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset $::env(PDN_M7_OFFSET)

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset $::env(PDN_M8_OFFSET)
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset $::env(PDN_M9_OFFSET)

# Vias
# The cut pitches on M6 to M7 and M8 to M9 keep the via arrays at the rule
# deck's cut spacing. The generator's own arrays are closer.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid
# SRAM supply pins are M4 bars across the macro, and the core grid's M5
# straps cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M5}
