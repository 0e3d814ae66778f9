# Terceira-ENC square outline

# 159.84 by 159.84 um die, 157.68 by 157.68 um core of 584 rows, sized from
# release 1.5's 6,280.6 um2 of synthesized cells and 6,882 um2 of macros at
# 53% (52.94%)
export OUTLINE_ASPECT = 1
export FROZEN_DIE_HEIGHT = 159.84

# Signal pins of the block, moved with their edges
export PIN_FILE = $(FLOW_SETTINGS_DIR)/pins_square.tcl

# Strap offsets from the core's west (M5, M7, M9) and south (M6, M8) edges (um)
# Every strap keeps the block's phase against the keep-out, so the monitor
# meets the block's strap pins, route tracks and supply pins. Each offset is
# the block's plus the keep-out's move against the core (-26.784 um in x,
# +23.76 um in y), modulo the pitch. The block's M5 offset of 0.3 would put
# the M5 straps 0.216 um further west here, with eleven strap pins over the
# keep-out.
export PDN_M5_OFFSET = 0.516
export PDN_M6_OFFSET = 2.673
export PDN_M7_OFFSET = 8.316
export PDN_M8_OFFSET = 4.86
export PDN_M9_OFFSET = 8.316
