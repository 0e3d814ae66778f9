# Terceira-ENC 2:1 outline

# Outline fixed at RTL freeze: 226.8 by 113.4 um die, 224.64 by 111.24 um
# core, computed from 6,356 um2 of synthesized cells and 6,882 um2 of macros
# at 53%
export OUTLINE_ASPECT = 2
export FROZEN_DIE_HEIGHT = 113.4

# Signal pins where release 1.1 put them
export PIN_FILE = $(FLOW_SETTINGS_DIR)/pins.tcl

# Strap offsets from the core's west (M5, M7, M9) and south (M6, M8) edges (um)
export PDN_M5_OFFSET = 0.3
export PDN_M6_OFFSET = 0.513
export PDN_M7_OFFSET = 2.7
export PDN_M8_OFFSET = 2.7
export PDN_M9_OFFSET = 2.7
