# Terceira-ENC outline selection

ifndef OUTLINE_INCLUDED
OUTLINE_INCLUDED := 1

# The 2:1 block is the default, the square derivative is laid out from the same netlist
OUTLINE ?= wide
export OUTLINE
OUTLINE_NAMES = wide square
ifeq ($(filter $(OUTLINE),$(OUTLINE_NAMES)),)
$(error OUTLINE is one of $(OUTLINE_NAMES), not $(OUTLINE))
endif

# Build folder and sign-off configuration stem of each outline
OUTLINE_DIR_wide = build
OUTLINE_DIR_square = build/square
OUTLINE_STEM_wide = terceira_enc
OUTLINE_STEM_square = terceira_enc_sq
OUTLINE_DIR = $(OUTLINE_DIR_$(OUTLINE))
OUTLINE_STEM = $(OUTLINE_STEM_$(OUTLINE))

# Threads of the layout runs, pinned per outline so that runs repeat
# Six beside the block's eight keep both layouts within the cores.
OUTLINE_THREADS_wide = 8
OUTLINE_THREADS_square = 6
LAYOUT_THREADS ?= $(OUTLINE_THREADS_$(OUTLINE))

# Pin file and the suffix of the pictures and reports under runs/
OUTLINE_PINS_wide = pins.tcl
OUTLINE_PINS_square = pins_square.tcl
OUTLINE_SUFFIX_wide =
OUTLINE_SUFFIX_square = _square
OUTLINE_PINS = $(OUTLINE_PINS_$(OUTLINE))
OUTLINE_SUFFIX = $(OUTLINE_SUFFIX_$(OUTLINE))
endif
