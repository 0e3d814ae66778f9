# Change 1: saturation flag on release 1.2's base layers

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= build/eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_SOURCES = $(shell cd $(ECO_ROOT) && find rtl tb tests model -type f | sort) design.json
ECO_TAP_TABLE ?= $(ECO_BUILD)/taps.txt

.PHONY: eco-src eco-model-test eco-lanes

eco-src: $(ECO_SRC)/design.json

ECO_DESIGN_PATHS = .files |= map($$root + .) | .inc |= map($$root + .) | .bench.files |= map($$root + .) \
  | .bench.inc |= map($$root + .) | .bench.data |= map($$root + .) | .model = $$root + .model \
  | .bench.defines.ENC_CASES = "\"" + $$root + "tests/cases/\""

# Copy the released sources, apply the change's patches and regenerate the
# vectors with the patched model, which adds the saturation flag to them.
# The copy's design file names its files from the checkout's root, where
# sign-off runs, and tells the bench where the copy's vectors are.
$(ECO_SRC)/design.json: $(call stamp,$(ECO_SOURCES) $(patsubst $(ECO_ROOT)/%,%,$(ECO_PATCHES)))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ECO_ROOT) && cp -r rtl tb tests model design.json $(abspath $(ECO_SRC))/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $$(basename $$patch)"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(PYTHON) $(ECO_SRC)/model/gen_cases.py > $(ECO_BUILD)/gen_cases.log
	tail -n 1 $(ECO_BUILD)/gen_cases.log
	jq --arg root "$(ECO_SRC)/" '$(ECO_DESIGN_PATHS)' $(ECO_SRC)/design.json > $(ECO_SRC)/design.json.tmp
	mv $(ECO_SRC)/design.json.tmp $(ECO_SRC)/design.json

# Self-test of the patched model, and the mutants it must catch
eco-model-test: eco-src
	$(PYTHON) $(ECO_SRC)/tests/test_model.py
	$(PYTHON) $(ECO_SRC)/tests/test_model.py --mutant all > $(ECO_BUILD)/model_mutants.log \
	  || { cat $(ECO_BUILD)/model_mutants.log; exit 1; }
	grep "^mutant" $(ECO_BUILD)/model_mutants.log

# Workload and saturation runs at three and four lanes, from the checkout's root
eco-lanes: eco-src
	ROOT=$(ECO_ROOT) DESIGN=$(ECO_SRC)/design.json BUILD_DIR=$(abspath $(ECO_BUILD))/lanes \
	  TESTS="workload saturation" bash $(ECO_SRC)/tests/run_lanes.sh

# Layout of the change on release 1.2's routed database
# Each stage keeps its own database. The change's flow runs have a work
# folder of their own, so release 1.2's build stays as it is.
ECO_LAYOUT = $(abspath $(ECO_BUILD))
ECO_BASE = $(LAYOUT_FINAL)
ECO_RESULTS = $(ECO_LAYOUT)/work/results/asap7/terceira_enc/base
# The flag's clock leaf lies within the reach (um) of the spare flop, and
# every touched net keeps below the held layers.
ECO_LEAF_REACH ?= 25
ECO_TOP_LAYER ?= M5
ECO_MAKE = $(subst SIGNOFF_MODE=layout ,,$(LAYOUT_MAKE)) WORK_HOME=$(ECO_LAYOUT)/work

.PHONY: eco-edit

eco-edit: $(ECO_LAYOUT)/edit.def

# Wire the spares and tap the nets
$(ECO_LAYOUT)/edit.def: $(ECO_BASE)/6_final.gds $(ECO_TAP_TABLE) $(call stamp,$(ECO_ROOT)/flow/eco1_edit.tcl)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/eco1_base.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/eco1_base.sdc
	SIGNOFF_MODE=func $(ECO_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco1_edit.tcl RUN_LOG_NAME_STEM=eco1_edit \
	  ECO1_DIR=$(ECO_LAYOUT) ECO1_TAPS=$(abspath $(ECO_TAP_TABLE)) ECO1_BASE_SPEF=$(ECO_BASE)/6_final.spef ECO1_LEAF_REACH=$(ECO_LEAF_REACH) ECO1_TOP_LAYER=$(ECO_TOP_LAYER) \
	  > $(ECO_LAYOUT)/edit.log 2>&1 || { grep -E "ERROR|change 1" $(ECO_LAYOUT)/edit.log | tail -20; exit 1; }
	grep "^change 1" $(ECO_LAYOUT)/edit.log
	$(call layout_def,$(ECO_LAYOUT)/edit.odb,$@)

.PHONY: eco-route

eco-route: $(ECO_LAYOUT)/route.def

# Route the changed nets with every other net held, then put their wires
# into the edited DEF
$(ECO_LAYOUT)/route.def: $(ECO_LAYOUT)/edit.def $(call stamp,$(ECO_ROOT)/flow/eco1_route.tcl $(ECO_ROOT)/flow/eco1_splice.py)
	$(ECO_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=eco1_route \
	  ECO1_DIR=$(ECO_LAYOUT) ECO1_TOP_LAYER=$(ECO_TOP_LAYER) \
	  > $(ECO_LAYOUT)/route.log 2>&1 || { grep -E "ERROR|eco route" $(ECO_LAYOUT)/route.log | tail -20; exit 1; }
	grep -E "^eco route|Number of violations" $(ECO_LAYOUT)/route.log | tail -4
	$(PYTHON) $(ECO_ROOT)/flow/eco1_splice.py --edited $< --routed $(ECO_LAYOUT)/route_scratch.def \
	  --base $(ECO_BASE)/6_final.def --nets $(ECO_LAYOUT)/changed_nets.txt --out $@

.PHONY: eco-final

eco-final: $(ECO_LAYOUT)/final/6_final.gds

# Final database, netlist, parasitics and GDS of the change
$(ECO_LAYOUT)/final/6_final.gds: $(ECO_LAYOUT)/route.def $(call stamp,$(ECO_ROOT)/flow/eco1_final.tcl $(ECO_ROOT)/flow/final_report.tcl)
	$(ECO_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco1_final.tcl RUN_LOG_NAME_STEM=eco1_final ECO1_DIR=$(ECO_LAYOUT) \
	  > $(ECO_LAYOUT)/final.log 2>&1 || { tail -20 $(ECO_LAYOUT)/final.log; exit 1; }
	grep "^eco final" $(ECO_LAYOUT)/final.log
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_MAKE) do-6_report do-gds
	mkdir -p $(@D)
	cp $(addprefix $(ECO_RESULTS)/6_final.,odb v sdc spef) $(@D)/
	cp $(ECO_RESULTS)/6_final.gds $@
	$(call layout_def,$(@D)/6_final.odb,$(@D)/6_final.def)

# Slack of the change's new paths, in func and shift at both corners
# At the edited stage the wires are estimated from the placement, after
# routing they are extracted.
eco_timing = for mode in func shift; do for corner in slow fast; do \
	  SIGNOFF_MODE=$$mode $(ECO_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco1_timing.tcl \
	    RUN_LOG_NAME_STEM=eco1_timing_$(1)_$$mode_$$corner ECO1_DIR=$(ECO_LAYOUT) ECO1_STAGE=$(1) \
	    ECO1_CORNER=$$corner ECO1_ODB=$(2) ECO1_SPEF=$(3) ECO1_CONSTRAINTS=$(LAYOUT_SDC) \
	    > $(ECO_LAYOUT)/timing_$(1)_$$mode_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/timing_$(1)_$$mode_$$corner.log; exit 1; }; \
	  grep "^eco timing" $(ECO_LAYOUT)/timing_$(1)_$$mode_$$corner.log; \
	done; done > $(4).tmp && mv $(4).tmp $(4) && cat $(4)

.PHONY: eco-place-timing eco-timing

eco-place-timing: $(ECO_LAYOUT)/place_timing.rpt
eco-timing: $(ECO_LAYOUT)/final_timing.rpt

$(ECO_LAYOUT)/place_timing.rpt: $(ECO_LAYOUT)/edit.def $(call stamp,$(ECO_ROOT)/flow/eco1_timing.tcl $(LAYOUT_SDC))
	$(call eco_timing,edit,$(ECO_LAYOUT)/edit.odb,,$@)

$(ECO_LAYOUT)/final_timing.rpt: $(ECO_LAYOUT)/final/6_final.gds $(call stamp,$(ECO_ROOT)/flow/eco1_timing.tcl $(LAYOUT_SDC))
	$(call eco_timing,final,$(ECO_LAYOUT)/final/6_final.odb,$(ECO_LAYOUT)/final/6_final.spef,$@)

.PHONY: eco-picture

eco-picture: $(ECO_ROOT)/runs/eco1.png

# Picture of the changed nets and the cells on them
$(ECO_ROOT)/runs/eco1.png: $(ECO_LAYOUT)/final/6_final.gds $(call stamp,$(ECO_ROOT)/flow/eco1_picture.tcl)
	QT_QPA_PLATFORM=offscreen LAYOUT_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef LAYOUT_DEF=$(ECO_LAYOUT)/final/6_final.def \
	  LAYOUT_PICTURE=$@ ECO1_DIR=$(ECO_LAYOUT) \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit $(ECO_ROOT)/flow/eco1_picture.tcl

# The project's own checks on the changed layout
# Each check reads the list of the spares that the change used, so that
# they count as design cells.
ECO_FINAL = $(ECO_LAYOUT)/final
ECO_SPARES = $(ECO_LAYOUT)/spares_used.txt
ECO_CHECK_VARS = CHECKS_BUILD=$(ECO_LAYOUT)/checks CHECKS_DEF=$(ECO_FINAL)/6_final.def \
  STALL_NETLIST=$(ECO_FINAL)/6_final.v STALL_SPEF=$(ECO_FINAL)/6_final.spef MONITOR_FINAL=$(ECO_FINAL) \
  SPARE_REPORT=$(ECO_ROOT)/runs/eco1_spare_cells.rst SPARES_USED=$(ECO_SPARES)
ECO_RTL_PATCHED = $(shell cd $(ECO_ROOT) && sed -n 's|^+++ b/\(rtl/[^ \t]*\).*|\1|p' eco/*.patch | sort -u)

.PHONY: eco-checks eco-reset-x eco-final-check eco-hold-classes eco-handoff

eco-reset-x: $(ECO_SRC)/design.json
	cd $(ECO_ROOT) && tools/reset_x.sh --work $(ECO_LAYOUT)/checks/reset_x \
	  $(foreach file,$(ECO_RTL_PATCHED),--replace $(file)=$(ECO_SRC)/$(file))

eco-final-check: $(ECO_FINAL)/6_final.gds
	$(PYTHON) $(ECO_ROOT)/scripts/check_floorplan.py --def $(ECO_FINAL)/6_final.def --config $(LAYOUT_SETTINGS) \
	  --netlist $(ECO_LAYOUT)/synth/LANES$(LANES)/terceira_enc.synth.v --lef-dir $(FLOW_HOME)/platforms/asap7/lef \
	  --spares-used $(ECO_SPARES)

ECO_HOLD_REPORT ?= $(ECO_LAYOUT)/hold_classes.rst

eco-hold-classes: $(ECO_FINAL)/6_final.gds
	$(PYTHON) $(ECO_ROOT)/scripts/hold_classes.py --netlist $(ECO_FINAL)/6_final.v \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(ECO_HOLD_REPORT) --spares-used $(ECO_SPARES)

eco-handoff: $(ECO_FINAL)/6_final.gds
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_LAYOUT)/handoff HANDOFF_FINAL=$(ECO_FINAL)

eco-checks: $(ECO_FINAL)/6_final.gds
	status=0; \
	for target in check-scan-shift check-slvt-share check-stall check-ports check-monitor-supply spare-report clock-arrival; do \
	  $(MAKE) --no-print-directory $$target $(ECO_CHECK_VARS) || { echo "eco-checks: $$target FAIL"; status=1; }; \
	done; \
	for target in eco-reset-x eco-final-check eco-hold-classes; do \
	  $(MAKE) --no-print-directory $$target || { echo "eco-checks: $$target FAIL"; status=1; }; \
	done; \
	exit $$status

# The change from its patches to its whole sign-off
.PHONY: eco-signoff

eco-signoff: eco-src eco-synth eco-eq eco-final eco-place-timing eco-timing eco-final-eq eco-picture eco-handoff
	status=0; \
	for target in eco-model-test eco-taps eco-lanes eco-checks eco-spare-faults eco-abstract; do \
	  $(MAKE) --no-print-directory $$target || { echo "eco-signoff: $$target FAIL"; status=1; }; \
	done; \
	$(SIGNOFF) run signoff/terceira_enc_eco1.toml --out build/signoff/eco1-full || status=1; \
	exit $$status

# Hold the change's abstract to release 1.2's, block by block
.PHONY: eco-abstract

eco-abstract: $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef
	$(MAKE) --no-print-directory eco-handoff
	$(PYTHON) $(ECO_ROOT)/scripts/abstract_compare.py --before $(HANDOFF_DIR)/$(HANDOFF_DESIGN).lef \
	  --after $(ECO_LAYOUT)/handoff/$(HANDOFF_DESIGN).lef

# Taps of the change in release 1.2's routed netlist

.PHONY: eco-tap-table

eco-tap-table: $(ECO_TAP_TABLE)

$(ECO_TAP_TABLE): $(call stamp,scripts/eco_taps.py $(RTL_FILES)) $(LAYOUT_FINAL)/6_final.gds
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_taps.py find --netlist $(LAYOUT_FINAL)/6_final.v --def $(LAYOUT_FINAL)/6_final.def \
	  --top-layer $(ECO_TOP_LAYER) --out $@ $(RTL_FILES)

# Each spare check fails on the change's layout when the list leaves out
# the flag's spare flop or the read multiplexer
ECO_SPARE_FAULTS = $(ECO_LAYOUT)/spare_faults

.PHONY: eco-spare-faults

eco-spare-faults: $(ECO_FINAL)/6_final.gds
	mkdir -p $(ECO_SPARE_FAULTS)
	status=0; \
	for omitted in SDFHx1 AO32x1_0; do \
	  list=$(ECO_SPARE_FAULTS)/without_$$omitted.txt; \
	  grep -v "^spare_[0-9]*_$$omitted" $(ECO_SPARES) > $$list; \
	  for target in check-scan-shift check-slvt-share spare-report eco-final-check eco-hold-classes; do \
	    if $(MAKE) --no-print-directory $$target $(ECO_CHECK_VARS) SPARES_USED=$$list ECO_SPARES=$$list \
	        SPARE_REPORT=$(ECO_SPARE_FAULTS)/spare_cells.rst CHECKS_BUILD=$(ECO_SPARE_FAULTS)/checks \
	        ECO_HOLD_REPORT=$(ECO_SPARE_FAULTS)/hold_classes.rst \
	        > $(ECO_SPARE_FAULTS)/$$target.$$omitted.log 2>&1; then \
	      echo "eco-spare-faults: $$target passed without $$omitted: FAIL"; status=1; \
	    else \
	      echo "eco-spare-faults: $$target fails without $$omitted, as it must"; \
	    fi; \
	  done; \
	done; \
	exit $$status
