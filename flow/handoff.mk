# Terceira-ENC hand-off views for SoC integration

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(HANDOFF_ROOT)/flow/outline.mk
HANDOFF_DIR ?= $(HANDOFF_ROOT)/$(OUTLINE_DIR)/handoff
HANDOFF_FINAL ?= $(HANDOFF_ROOT)/$(OUTLINE_DIR)/flow/final
HANDOFF_CONSTRAINTS ?= $(HANDOFF_ROOT)/constraints/terceira_enc.sdc
HANDOFF_THREADS ?= 4
HANDOFF_DESIGN = terceira_enc
HANDOFF_CORNERS = slow fast
HANDOFF_MODES = func shift
PYTHON ?= python3
STA ?= sta

HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/$(HANDOFF_DESIGN)_$(mode)_$(corner).lib))
# Constraints of each grade, by the stem of its sign-off configuration and
# its core period (ps)
HANDOFF_GRADES = $(OUTLINE_STEM):867 $(OUTLINE_STEM)_1300:769
grade_stem = $(firstword $(subst :, ,$(1)))
grade_period = $(lastword $(subst :, ,$(1)))
HANDOFF_SDCS = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_DIR)/$(call grade_stem,$(grade))_$(mode).sdc))
HANDOFF_CHECKS = $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/check_$(call grade_period,$(grade)).log)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN),.gds .lef .v .spef .pins) $(HANDOFF_SDCS) $(HANDOFF_MODELS)

# Sessions of the router on the routed database, in one constraint mode
# The flow's run target gives each session the platform's libraries. Its
# work folder lies under the hand-off folder, so the routed build stays as
# it is.
handoff_run = SIGNOFF_MODE=$(1) $(subst SIGNOFF_MODE=layout ,,$(LAYOUT_MAKE)) \
  WORK_HOME=$(HANDOFF_DIR)/work NUM_CORES=$(HANDOFF_THREADS) \
  HANDOFF_ODB=$(HANDOFF_FINAL)/6_final.odb HANDOFF_SPEF=$(HANDOFF_FINAL)/6_final.spef \
  run RUN_SCRIPT=$(HANDOFF_ROOT)/flow/handoff_views.tcl

include $(HANDOFF_ROOT)/flow/monitor_trial.mk

.PHONY: handoff

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(MONITOR_TRIAL)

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

# Write the constraints of one grade and mode
define handoff_sdc_rule
$(HANDOFF_DIR)/$(call grade_stem,$(1))_$(2).sdc: \
  $(HANDOFF_FINAL)/6_final.odb $(HANDOFF_FINAL)/6_final.spef $(HANDOFF_CONSTRAINTS) $(HANDOFF_ROOT)/flow/handoff_views.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	CORE_PERIOD_PS=$(call grade_period,$(1)) $$(call handoff_run,$(2)) \
	  RUN_LOG_NAME_STEM=handoff_sdc_$(call grade_period,$(1))_$(2) HANDOFF_CORNER=slow \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) HANDOFF_SDC_OUT=$$@ \
	  > $(HANDOFF_DIR)/logs/sdc_$(call grade_period,$(1))_$(2).log 2>&1 \
	  || { rm -f $$@; tail -20 $(HANDOFF_DIR)/logs/sdc_$(call grade_period,$(1))_$(2).log; exit 1; }
	grep -H "^create_clock.*clk" $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(grade),$(mode)))))

# Write the abstract with the monitor keep-out open
$(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef: \
  $(HANDOFF_FINAL)/6_final.odb $(HANDOFF_FINAL)/6_final.spef $(HANDOFF_CONSTRAINTS) $(HANDOFF_ROOT)/flow/handoff_views.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	$(call handoff_run,func) RUN_LOG_NAME_STEM=handoff_lef HANDOFF_CORNER=slow \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_CONSTRAINTS) HANDOFF_LEF_OUT=$@ \
	  > $(HANDOFF_DIR)/logs/lef.log 2>&1 \
	  || { rm -f $@; tail -20 $(HANDOFF_DIR)/logs/lef.log; exit 1; }
	grep -E "^\s+SIZE|keep-out" $@ $(HANDOFF_DIR)/logs/lef.log

# Take the driving cells out of the constraints of one mode for its models
# write_timing_model can count the clock port's driving cell into every arc,
# so that the top reads hold from the block better than flat timing does.
# The mode is set in the file as well, so that a model session cannot read
# it in another mode.
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/work/model_$(mode).sdc): \
  $(HANDOFF_DIR)/work/model_%.sdc: $(HANDOFF_CONSTRAINTS)
	mkdir -p $(@D)
	{ echo "set ::SIGNOFF_MODE $*"; echo "set ::CORE_PERIOD_PS $(CORE_PERIOD_PS)"; sed '/^\s*set_driving_cell/d' $<; } > $@.tmp
	! grep -n "set_driving_cell" $@.tmp
	mv $@.tmp $@

# Write a timing model of one mode at one corner, a session each
# With both corners loaded, the fast model takes the slow clock-to-output.
# The same session writes the views check's reference model.
HANDOFF_REFERENCE_DIR = $(HANDOFF_DIR)/work/reference
handoff_model = mkdir -p $(HANDOFF_REFERENCE_DIR) && rm -f $(HANDOFF_REFERENCE_DIR)/$(@F) && \
  $(call handoff_run,$(1)) RUN_LOG_NAME_STEM=handoff_$(1)_$(2) HANDOFF_CORNER=$(2) \
  HANDOFF_CONSTRAINTS=$(HANDOFF_DIR)/work/model_$(1).sdc HANDOFF_LIB_OUT=$@ \
  HANDOFF_REFERENCE_OUT=$(HANDOFF_REFERENCE_DIR)/$(@F) HANDOFF_REFERENCE_SETTINGS=$(LAYOUT_INPUTS_ONE_BY_ONE) \
  > $(HANDOFF_DIR)/logs/lib_$(1)_$(2).log 2>&1 \
  || { rm -f $@ $(HANDOFF_REFERENCE_DIR)/$(@F); tail -20 $(HANDOFF_DIR)/logs/lib_$(1)_$(2).log; exit 1; }; \
  test -s $(HANDOFF_REFERENCE_DIR)/$(@F) || { rm -f $@; echo "no reference model $(HANDOFF_REFERENCE_DIR)/$(@F)"; exit 1; }; \
  sha256sum $@ > $(HANDOFF_REFERENCE_DIR)/$(@F).sha256

HANDOFF_MODEL_INPUTS = $(HANDOFF_FINAL)/6_final.odb $(HANDOFF_FINAL)/6_final.spef \
  $(HANDOFF_ROOT)/flow/handoff_views.tcl $(LAYOUT_INPUTS_ONE_BY_ONE)

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_func_%.lib: $(HANDOFF_DIR)/work/model_func.sdc $(HANDOFF_MODEL_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	$(call handoff_model,func,$*)

$(HANDOFF_DIR)/$(HANDOFF_DESIGN)_shift_%.lib: $(HANDOFF_DIR)/work/model_shift.sdc $(HANDOFF_MODEL_INPUTS)
	mkdir -p $(HANDOFF_DIR)/logs
	$(call handoff_model,shift,$*)

# List the pins by edge, and hold the abstract to the DEF and the floorplan
# Every outline keeps the block's pin order along each edge.
HANDOFF_PIN_ORDER = $(HANDOFF_ROOT)/flow/pins.tcl

$(HANDOFF_DIR)/$(HANDOFF_DESIGN).pins: $(HANDOFF_FINAL)/6_final.def $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef \
  $(HANDOFF_ROOT)/scripts/pin_order.py $(HANDOFF_ROOT)/scripts/check_floorplan.py $(HANDOFF_PIN_ORDER)
	$(PYTHON) $(HANDOFF_ROOT)/scripts/pin_order.py --def $< --out $@.tmp \
	  --lef $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef --macro $(HANDOFF_DESIGN) --order-of $(HANDOFF_PIN_ORDER) \
	  > $(HANDOFF_DIR)/logs/pins.log 2>&1 || { cat $(HANDOFF_DIR)/logs/pins.log; exit 1; }
	cat $(HANDOFF_DIR)/logs/pins.log
	mv $@.tmp $@

# Name the platform's libraries of a corner for the flat timing
$(HANDOFF_DIR)/work/libraries_%.txt: $(LAYOUT_SETTINGS)
	mkdir -p $(@D)
	$(subst SIGNOFF_MODE=layout ,,$(LAYOUT_MAKE)) print-$(shell echo $* | tr a-z A-Z)_LIB_FILES \
	  | sed -n 's/^[A-Z]*_LIB_FILES: //p' | tr ' ' '\n' | sed '/^$$/d' > $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

# Name the LEFs through which the router links the netlist
$(HANDOFF_DIR)/work/lefs.txt: $(LAYOUT_SETTINGS)
	mkdir -p $(@D)
	for variable in TECH_LEF SC_LEF ADDITIONAL_LEFS; do \
	  $(subst SIGNOFF_MODE=layout ,,$(LAYOUT_MAKE)) print-$$variable | sed -n "s/^$$variable: //p"; \
	done | tr ' ' '\n' | sed '/^$$/d' > $@.tmp
	test $$(wc -l < $@.tmp) -ge 3
	mv $@.tmp $@

# Time the block through its models at the top and flat, in both modes at both corners
HANDOFF_TECH_LEF = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_*.lef)

# Each grade's views are checked with its own constraints and the one set of models
define handoff_check_rule
$(HANDOFF_DIR)/check_$(call grade_period,$(1)).log: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).pins $(HANDOFF_MODELS) \
  $(addprefix $(HANDOFF_DIR)/$(HANDOFF_DESIGN),.lef .v .spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(call grade_stem,$(1))_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/work/libraries_$(corner).txt) $(HANDOFF_DIR)/work/lefs.txt \
  $(HANDOFF_ROOT)/flow/handoff_check.tcl $(HANDOFF_ROOT)/scripts/handoff_timing.py
	$(PYTHON) $(HANDOFF_ROOT)/scripts/handoff_timing.py --sta $(STA) --threads $(HANDOFF_THREADS) \
	  --writer $(LAYOUT_PNR) --writer-lefs $(HANDOFF_DIR)/work/lefs.txt --references $(HANDOFF_REFERENCE_DIR) \
	  --views $(HANDOFF_DIR) --design $(HANDOFF_DESIGN) --constraints $(call grade_stem,$(1)) \
	  --work $(HANDOFF_DIR)/work/check_$(call grade_period,$(1)) \
	  --session $(HANDOFF_ROOT)/flow/handoff_check.tcl --tech-lef "$(HANDOFF_TECH_LEF)" \
	  $(foreach mode,$(HANDOFF_MODES),--mode $(mode)) \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(HANDOFF_DIR)/work/libraries_$(corner).txt) \
	  > $$@.tmp 2>&1 || { cat $$@.tmp; exit 1; }
	cat $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call handoff_check_rule,$(grade))))

# Hold the abstract to release 1.4's, block by block
# A block whose pins, shapes or obstructions move does not drop into the SoC
# in place of release 1.4.
ABSTRACT_REFERENCE ?= $(HANDOFF_ROOT)/tests/abstract/release_1.4.lef

.PHONY: abstract-compare

abstract-compare: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef
	$(PYTHON) $(HANDOFF_ROOT)/scripts/abstract_compare.py --before $(ABSTRACT_REFERENCE) --after $<

# Hold the shapes that the monitor meets to the block's
# Over the keep-out and across the route to the edge, measured from the
# keep-out's lower-left corner, the abstract must equal the block's, so one
# monitor fits either outline. The route's length follows the outline and is
# reported, not compared.
MONITOR_INTERFACE_ABSTRACT ?= $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef
MONITOR_INTERFACE_REFERENCE ?= $(HANDOFF_ROOT)/tests/abstract/release_1.4.lef

.PHONY: monitor-interface

monitor-interface: $(MONITOR_INTERFACE_ABSTRACT)
	$(PYTHON) $(HANDOFF_ROOT)/scripts/monitor_interface.py --abstract $< --reference $(MONITOR_INTERFACE_REFERENCE)
