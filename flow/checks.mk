# Terceira-ENC checks outside the sign-off command

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/flow/outline.mk
CHECKS_BUILD ?= $(CHECKS_ROOT)/$(OUTLINE_DIR)/checks
LAYOUT_BUILD ?= $(CHECKS_ROOT)/$(OUTLINE_DIR)/flow
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
STA ?= sta

# The final DEF once it exists, else the placed one
CHECKS_DEF ?= $(firstword $(wildcard $(LAYOUT_BUILD)/final/6_final.def) $(LAYOUT_BUILD)/place.def)

.PHONY: clock-arrival checks check-reset-x check-scan-shift check-slvt-share check-stall check-ports check-monitor-supply spare-report
.PHONY: spare-use-faults grade-checks

# The grade's checks run at both core periods, the layout's at once
CHECK_PERIODS ?= 769 867
GRADE = $(CORE_PERIOD_PS)

checks: grade-checks check-scan-shift check-slvt-share spare-report

grade-checks:
	status=0; \
	for period in $(CHECK_PERIODS); do \
	  echo "checks at $$period ps"; \
	  CORE_PERIOD_PS=$$period $(MAKE) --no-print-directory check-reset-x check-stall check-ports check-monitor-supply \
	    || { echo "checks at $$period ps: FAIL"; status=1; }; \
	done; \
	exit $$status

# Four-state reset simulation of the RTL
check-reset-x:
	cd $(CHECKS_ROOT) && tools/reset_x.sh --work $(CHECKS_BUILD)/reset_x_$(GRADE)

# Shift a pattern through every scan chain of the layout
check-scan-shift:
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/scan_shift.py --def $(CHECKS_DEF) --work $(CHECKS_BUILD)/scan $(SPARES_USED_OPTION)

# Hold the share of SLVT cells
check-slvt-share:
	$(PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(CHECKS_DEF) $(SPARES_USED_OPTION)

# Spare cell clusters, their reach over the rows and their isolation
# With a list of used spares the report goes beside the list, so that the
# release's own report stays as it is.
SPARE_REPORT ?= $(if $(SPARES_USED),$(dir $(abspath $(SPARES_USED)))spare_cells.rst,$(CHECKS_ROOT)/runs/spare_cells$(OUTLINE_SUFFIX).rst)

spare-report:
	$(PYTHON) $(CHECKS_ROOT)/scripts/spare_cells.py --def $(CHECKS_DEF) --config $(CHECKS_ROOT)/flow/config.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(SPARE_REPORT) $(SPARES_USED_OPTION)

# The spare checks on a copy of the routed design with spares wired in, with
# and without the list of used spares, with faulty lists, and on the faulty
# copies of the release that they failed before
SPARE_USE_DEF ?= $(LAYOUT_BUILD)/final/6_final.def
SPARE_USE_NETLIST ?= $(LAYOUT_BUILD)/final/6_final.v
SPARE_USE_SYNTH ?= $(LAYOUT_NETLIST)

spare-use-faults:
	cd $(CHECKS_ROOT) && $(PYTHON) tests/spare_use_faults.py --def $(abspath $(SPARE_USE_DEF)) \
	  --netlist $(abspath $(SPARE_USE_NETLIST)) --synth-netlist $(abspath $(SPARE_USE_SYNTH)) \
	  --config flow/config.mk --lef-dir $(FLOW_HOME)/platforms/asap7/lef --work $(CHECKS_BUILD)/spare_use

# Stall reach from every copy of the stall registers, at the slow corner in func mode
# Each of the nine regions has a ready copy and an almost-full copy.
STALL_NETLIST ?= $(LAYOUT_BUILD)/final/6_final.v
STALL_SPEF ?= $(LAYOUT_BUILD)/final/6_final.spef
STALL_SDC ?= $(CHECKS_ROOT)/constraints/terceira_enc.sdc
STALL_READY ?= u_out_port.ready_copy
STALL_FULL ?= u_out_port.almost_full_copy
STALL_COPIES ?= 9
STALL_THREADS ?= 2
# The slow libraries are the layout flow's own
STALL_LIBS ?= $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CHECKS_ROOT)/flow/config.mk print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
# At five lanes the pending buffer holds 128 x 28 flops and 128 stored-word
# flags. The stall holds every one of them, and each holds a bit of its own,
# so at least these 3,712 registers must be frozen.
STALL_MIN_REGISTERS ?= 3712

# The kit's libraries give dozens of warnings 1212, which only the log keeps
check-stall:
	mkdir -p $(CHECKS_BUILD)/stall_$(GRADE)
	rm -f $(CHECKS_BUILD)/stall_$(GRADE)/status
	@echo "stall reach on $(STALL_NETLIST), $(STALL_SPEF) and $(STALL_SDC)"
	@cd $(CHECKS_ROOT) && { \
	  STALL_LIBS="$(STALL_LIBS)" STALL_NETLIST=$(STALL_NETLIST) STALL_SPEF=$(STALL_SPEF) STALL_SDC=$(STALL_SDC) \
	  STALL_READY=$(STALL_READY) STALL_FULL=$(STALL_FULL) STALL_COPIES=$(STALL_COPIES) STALL_MODE=func \
	  STALL_MIN_REGISTERS=$(STALL_MIN_REGISTERS) STALL_ENDPOINTS=$(CHECKS_BUILD)/stall_$(GRADE)/endpoints.txt \
	  $(STA) -threads $(STALL_THREADS) -no_init -no_splash -exit scripts/stall_reach.tcl; \
	  echo $$? > $(CHECKS_BUILD)/stall_$(GRADE)/status; } 2>&1 | tee $(CHECKS_BUILD)/stall_$(GRADE)/stall_reach.log | grep -v "^Warning 1212"
	test "$$(cat $(CHECKS_BUILD)/stall_$(GRADE)/status)" = 0
	grep -q "^stall reach: PASS" $(CHECKS_BUILD)/stall_$(GRADE)/stall_reach.log

# Port slack by interface in func mode, at the slow and the fast corner
PORT_NETLIST ?= $(STALL_NETLIST)
PORT_SPEF ?= $(STALL_SPEF)
PORT_SDC ?= $(CHECKS_ROOT)/constraints/terceira_enc.sdc
port_libraries = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CHECKS_ROOT)/flow/config.mk print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

check-ports:
	mkdir -p $(CHECKS_BUILD)/ports_$(GRADE)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libraries="$(call port_libraries,SLOW)"; else libraries="$(call port_libraries,FAST)"; fi; \
	  PORT_LIBS="$$libraries" PORT_CORNER=$$corner PORT_MODE=func PORT_NETLIST=$(PORT_NETLIST) PORT_SPEF=$(PORT_SPEF) \
	    PORT_SDC=$(PORT_SDC) $(STA) -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/port_slack.tcl \
	    > $(CHECKS_BUILD)/ports_$(GRADE)/$$corner.log 2>&1; \
	  status=$$?; grep "^port slack" $(CHECKS_BUILD)/ports_$(GRADE)/$$corner.log; \
	  [ $$status = 0 ] && grep -q "^port slack: PASS $$corner" $(CHECKS_BUILD)/ports_$(GRADE)/$$corner.log || exit 1; \
	done

# Early clock arrival at the macros and the registers, at FF in func mode
CLOCK_NETLIST ?= $(STALL_NETLIST)
CLOCK_SPEF ?= $(STALL_SPEF)

clock-arrival:
	mkdir -p $(CHECKS_BUILD)/clock
	CLOCK_LIBS="$(call port_libraries,FAST)" CLOCK_CORNER=FF CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_SDC=$(CHECKS_ROOT)/constraints/terceira_enc.sdc \
	  $(STA) -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/clock_arrival.tcl > $(CHECKS_BUILD)/clock/arrival.log 2>&1; \
	  status=$$?; grep "^clock arrival" $(CHECKS_BUILD)/clock/arrival.log; exit $$status

# Supply drop at the monitor pins with the monitor's load, at the slow corner
# The supply, the drop limit and the macros' power are the specification's,
# read from the grade's locked limits.
MONITOR_LIMITS = $(CHECKS_ROOT)/signoff/$(OUTLINE_STEM)$(if $(filter 769,$(GRADE)),_1300).limits.toml
MONITOR_LOAD_MW ?= 1.0
# The block's drops and the monitor's own add, so the block keeps 2.0% at the
# monitor pins and leaves 0.5% of the 2.5% to the monitor's grid.
MONITOR_PIN_LIMIT_PCT ?= 2.0
MONITOR_FINAL ?= $(LAYOUT_BUILD)/final
MONITOR_DROP_LIMIT_PCT = $(shell $(PYTHON) -c "import sys, tomllib; print(tomllib.load(open(sys.argv[1], 'rb'))['limits']['ir_drop_pct'])" $(MONITOR_LIMITS))
MONITOR_MACRO_MW = $(shell $(PYTHON) -c "import sys, tomllib; power = tomllib.load(open(sys.argv[1], 'rb'))['power']['macro_mw']; print(' '.join(name + '=' + str(value) for name, value in power.items()))" $(MONITOR_LIMITS))

check-monitor-supply:
	mkdir -p $(CHECKS_BUILD)/monitor_$(GRADE)
	SIGNOFF_MODE=func $(subst SIGNOFF_MODE=layout ,,$(LAYOUT_MAKE)) run \
	  RUN_SCRIPT=$(CHECKS_ROOT)/flow/monitor_supply.tcl RUN_LOG_NAME_STEM=monitor_supply \
	  MONITOR_WORK=$(CHECKS_BUILD)/monitor_$(GRADE) MONITOR_ODB=$(MONITOR_FINAL)/6_final.odb \
	  MONITOR_SPEF=$(MONITOR_FINAL)/6_final.spef MONITOR_SDC=$(CHECKS_ROOT)/constraints/terceira_enc.sdc \
	  MONITOR_LOAD_MW=$(MONITOR_LOAD_MW) MONITOR_SUPPLY_VOLTS=0.63 \
	  MONITOR_DROP_LIMIT_PCT="$(MONITOR_DROP_LIMIT_PCT)" MONITOR_PIN_LIMIT_PCT=$(MONITOR_PIN_LIMIT_PCT) \
	  MONITOR_MACRO_MW="$(MONITOR_MACRO_MW)" \
	  > $(CHECKS_BUILD)/monitor_$(GRADE)/monitor_supply.log 2>&1; \
	  status=$$?; grep "^monitor supply" $(CHECKS_BUILD)/monitor_$(GRADE)/monitor_supply.log; \
	  [ $$status = 0 ] && grep -q "^monitor supply: PASS" $(CHECKS_BUILD)/monitor_$(GRADE)/monitor_supply.log
