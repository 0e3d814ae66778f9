# Terceira-ENC square outline

# 159.84 by 159.84 um die, 157.68 by 157.68 um core of 584 rows, sized from
# release 1.5's 6,280.6 um2 of synthesized cells and 6,882 um2 of macros at
# 53% (52.94%)
export OUTLINE_ASPECT = 1
export FROZEN_DIE_HEIGHT = 159.84

# Signal pins of the block, moved with their edges
export PIN_FILE = $(FLOW_SETTINGS_DIR)/pins_square.tcl

# M5 strap offset from the core's west edge (um)
# The straps keep the block's phase against the keep-out's west edge, so the
# monitor meets the block's strap pins and route tracks. The block's 0.3
# would put them 0.216 um further west here.
export PDN_M5_OFFSET = 0.516
