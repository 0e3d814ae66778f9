# Terceira-ENC 2:1 outline

# Outline fixed at RTL freeze: 226.8 by 113.4 um die, 224.64 by 111.24 um
# core, computed from 6,356 um2 of synthesized cells and 6,882 um2 of macros
# at 53%
export OUTLINE_ASPECT = 2
export FROZEN_DIE_HEIGHT = 113.4

# Signal pins where release 1.1 put them
export PIN_FILE = $(FLOW_SETTINGS_DIR)/pins.tcl

# M5 strap offset from the core's west edge (um)
export PDN_M5_OFFSET = 0.3
