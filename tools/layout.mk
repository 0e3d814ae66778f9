# Place-and-route program for the layout stages
LAYOUT_PNR = /usr/local/bin/laypnr

# Clock tree options of the place-and-route program's own
# The tree builder aims its slew only at register clock pins. A slew aim of
# 30 ps at the slow corner also keeps the nets into the clock gates short
# enough for the 60 ps clock slew limit at the typical corner.
LAYOUT_CTS_ARGS = -max_slew 30

# Router settings for timing each gate input alone
# The router's default times the inputs of a gate that carry one signal as
# switching together. The hand-off models' reference and the flow's timing
# reports are written with each input timed alone, as flat timing and
# sign-off read the same gates.
LAYOUT_INPUTS_ONE_BY_ONE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/inputs_one_by_one.tcl
