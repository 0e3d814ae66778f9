# Terceira-ENC checks outside the sign-off command

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
LAYOUT_BUILD ?= $(CHECKS_ROOT)/build/flow
PYTHON ?= python3

# The final DEF once it exists, else the placed one
CHECKS_DEF ?= $(firstword $(wildcard $(LAYOUT_BUILD)/final/6_final.def) $(LAYOUT_BUILD)/place.def)

.PHONY: checks check-reset-x check-scan-shift check-slvt-share

checks: check-reset-x check-scan-shift check-slvt-share

# Four-state reset simulation of the RTL
check-reset-x:
	cd $(CHECKS_ROOT) && tools/reset_x.sh --work $(CHECKS_BUILD)/reset_x

# Shift a pattern through every scan chain of the layout
check-scan-shift:
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/scan_shift.py --def $(CHECKS_DEF) --work $(CHECKS_BUILD)/scan

# Hold the share of SLVT cells
check-slvt-share:
	$(PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(CHECKS_DEF)
