# Power of sign-off runs by unit and kind

POWER_TABLE ?= build/power/breakdown.rst
POWER_LIMITS ?= signoff/terceira_enc.limits.toml
POWER_TITLE ?= Power by unit and kind
POWER_LABELS ?=

power_comma := ,
power_run_list := $(subst $(power_comma), ,$(POWER_RUNS))

.PHONY: power-breakdown

# One run gives the whole breakdown, several give a column each
power-breakdown:
	@test -n "$(POWER_RUNS)" || { echo "power breakdown: FAIL give POWER_RUNS=DIR or POWER_RUNS=DIR1,DIR2"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py --table $(POWER_TABLE) --limits $(POWER_LIMITS) --title "$(POWER_TITLE)" \
	  $(if $(POWER_LABELS),--labels "$(POWER_LABELS)") $(if $(word 2,$(power_run_list)),--compare) $(power_run_list)
