# Terceira-ENC hand-off views for SoC integration

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_FINAL ?= $(HANDOFF_ROOT)/build/flow/final
HANDOFF_CONSTRAINTS ?= $(HANDOFF_ROOT)/constraints/terceira_enc.sdc
HANDOFF_THREADS ?= 4
HANDOFF_DESIGN = terceira_enc
HANDOFF_CORNERS = slow fast
PYTHON ?= python3
STA ?= sta

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN),.gds .lef .v .spef .sdc .pins \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

# Sessions of the router on the routed database, in func mode
# The flow's run target gives each session the platform's libraries. Its
# work folder lies under the hand-off folder, so the routed build stays as
# it is.
HANDOFF_RUN = SIGNOFF_MODE=func $(subst SIGNOFF_MODE=layout ,,$(LAYOUT_MAKE)) \
  WORK_HOME=$(HANDOFF_DIR)/work NUM_CORES=$(HANDOFF_THREADS) \
  HANDOFF_ODB=$(HANDOFF_FINAL)/6_final.odb HANDOFF_SPEF=$(HANDOFF_FINAL)/6_final.spef \
  run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/handoff_views.tcl

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/check.log

# Copy the layout, netlist and parasitics
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds: $(HANDOFF_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).v: $(HANDOFF_FINAL)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).spef: $(HANDOFF_FINAL)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

# Write the func constraints and the abstract
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).sdc $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef &: \
  $(HANDOFF_FINAL)/6_final.odb $(HANDOFF_FINAL)/6_final.spef $(HANDOFF_CONSTRAINTS) $(HANDOFF_ROOT)/flow/handoff_views.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_sdc HANDOFF_CORNER=slow \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) \
	  HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).sdc HANDOFF_LEF_OUT=$(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef \
	  > $(HANDOFF_DIR)/logs/sdc_lef.log 2>&1 \
	  || { rm -f $(HANDOFF_DIR)/$(HANDOFF_DESIGN).sdc $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef; \
	       tail -20 $(HANDOFF_DIR)/logs/sdc_lef.log; exit 1; }
	grep -E "^\s+SIZE" $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef

# Take the driving cells out of the constraints for the timing models
# write_timing_model can count the clock port's driving cell into every arc,
# so that the top reads hold from the block better than flat timing does.
$(HANDOFF_DIR)/work/model.sdc: $(HANDOFF_CONSTRAINTS)
	mkdir -p $(@D)
	sed '/^\s*set_driving_cell/d' $< > $@.tmp
	! grep -n "set_driving_cell" $@.tmp
	mv $@.tmp $@

# Write a timing model, one corner a session
# With both corners loaded, the fast model takes the slow clock-to-output.
$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_%.lib: $(HANDOFF_DIR)/work/model.sdc \
  $(HANDOFF_FINAL)/6_final.odb $(HANDOFF_FINAL)/6_final.spef $(HANDOFF_ROOT)/flow/handoff_views.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_$* HANDOFF_CORNER=$* \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_DIR)/work/model.sdc HANDOFF_LIB_OUT=$@ \
	  > $(HANDOFF_DIR)/logs/lib_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_DIR)/logs/lib_$*.log; exit 1; }

# List the pins by edge, and hold the abstract to the DEF
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).pins: $(HANDOFF_FINAL)/6_final.def $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef \
  $(HANDOFF_ROOT)/scripts/pin_order.py
	$(PYTHON) $(HANDOFF_ROOT)/scripts/pin_order.py --def $< --out $@.tmp \
	  --lef $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef --macro $(HANDOFF_DESIGN)
	mv $@.tmp $@

# Load both timing models and compare their pins with the DEF's
$(HANDOFF_DIR)/check.log: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).pins \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(corner).lib) \
  $(HANDOFF_ROOT)/flow/handoff_check.tcl
	DESIGN_NAME=$(HANDOFF_DESIGN) HANDOFF_PINS=$< \
	  HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(corner).lib)" \
	  $(STA) -no_init -no_splash -exit $(HANDOFF_ROOT)/flow/handoff_check.tcl > $@.tmp 2>&1 \
	  || { tail -5 $@.tmp; exit 1; }
	grep "handoff check" $@.tmp
	mv $@.tmp $@
