# Terceira-ENC build

LANES ?= 5
PYTHON ?= python3
SIGNOFF ?= signoff

# Outline (OUTLINE=wide or square) and its sign-off configurations
include flow/outline.mk
CONFIG := signoff/$(OUTLINE_STEM).toml
CONFIG_1300 := signoff/$(OUTLINE_STEM)_1300.toml
SIGNOFF_OUT = $(OUTLINE_DIR)/signoff

# Core period (ps) that synthesis and layout close at, the 1.3 GHz grade's.
# The checks of the 1.1534 GHz grade set 867.
export CORE_PERIOD_PS ?= 769

.PHONY: help vectors model-test macro-models lanes fifo-bound grade-config bench function early place-audit final-check signoff

help:
	@echo "make vectors        regenerate tests/cases from the reference model"
	@echo "make model-test     self-test of the reference model"
	@echo "make macro-models   test of the own macro simulation models"
	@echo "make lanes          workload run at three and four lanes"
	@echo "make fifo-bound     output FIFO bound, on the RTL and on a copy that must overflow"
	@echo "make grade-config   the 1.3 GHz and the square outline's configurations against the block's"
	@echo "                    (OUTLINE=square selects the square outline for every layout target)"
	@echo "make bench          sign-off's lock, design and bench checks"
	@echo "make function       coverage and mutants"
	@echo "make synth          synthesis at LANES=$(LANES)"
	@echo "make eq             equivalence of the netlist with the RTL"
	@echo "make place          floorplan, power grid, scan and placement"
	@echo "make eq-place       equivalence of the placed netlist with the RTL, scan_en and test_mode at 0;"
	@echo "                    make eq-place-fault the same on a copy with one flop on its scan input, which must fail"
	@echo "make place-check    floorplan and scan targets on the placed design"
	@echo "make early          sign-off's early checks on the placed design"
	@echo "make vt             SLVT cells with slack swapped to LVT on the routed database"
	@echo "make final          clock tree, routing, fill and GDS"
	@echo "make handoff        GDS, LEF, Liberty in both modes at both corners, netlist, SPEF, SDC, pin order,"
	@echo "                    the views check and the monitor trial"
	@echo "make monitor-trial  route a stand-in monitor out of the keep-out at the top"
	@echo "make checks         the project's own checks of the layout, the monitor supply and spare cells among them"
	@echo "make spare-report   spare cell clusters and their reach over the rows, into runs/spare_cells.rst"
	@echo "make spare-picture  the spare cell clusters among the macros, into runs/spares.png"
	@echo "make hold-classes   hold buffers of the routed design by class of endpoint"
	@echo "make spare-use-faults  the spare checks on a copy of the routed design with spares wired in,"
	@echo "                    with and without the list of used spares and with faulty lists"
	@echo "                    (SPARES_USED=FILE gives the list to the checks that count spares apart)"
	@echo "make clock-arrival  clock arrival at FF at the macros and the registers of the routed design"
	@echo "make cts-power      power after the tree with a gate-level run's activity (STAGE_POWER_ACTIVITY)"
	@echo "make abstract-compare  the block's abstract held to release 1.4's, block by block"
	@echo "make monitor-interface  the abstract's shapes over the monitor keep-out and along its route,"
	@echo "                    from the keep-out's corner, held to the block's (MONITOR_INTERFACE_ABSTRACT)"
	@echo "make monitor-interface-test  that check on copies of the block's abstract, one of which must fail"
	@echo "make core-regs-test the saturation flag's directed benches; make flag-mutants mutates its lines"
	@echo "make survivor-proofs  the proofs of the mutant survivors, each beside its control"
	@echo "make survivor-sweep   abort pauses on the RTL and on survivor 12 (needs sign-off's mutants run)"
	@echo "make paced-bench    the paced bench's runs on the RTL; make paced-power their power on the layout"
	@echo "                    at both grades, or at PACED_PERIODS=867 or 769 alone (PACED_FINAL and PACED_NETLIST"
	@echo "                    name another layout, PACED_TAG its outline in the folder names, PACED_OUT the folder)"
	@echo "make tready-bounds  each cause's bound on s_axis_tready low, and a control tightened under it"
	@echo "make power-breakdown  sign-off's power by unit and kind (POWER_RUNS, POWER_TABLE)"
	@echo "make signoff        both outlines from the RTL to GDS, the own checks of each at both grades, the four"
	@echo "                    whole sign-offs and the power at the sensor's pace at both grades"

# Synthesis, equivalence and the layout stages
include tools/tools.mk
include flow/flow.mk
-include flow/checks.mk
include flow/handoff.mk
include tests/core_regs/core_regs.mk
include tests/monitor_interface/monitor_interface.mk
include flow/power.mk
include bench/paced/paced.mk
include bench/paced/tready.mk
include tests/survivors/survivors.mk

# Reference model and vectors
vectors:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) tests/test_model.py

macro-models:
	bash tests/run_macro_models.sh

lanes:
	bash tests/run_lanes.sh

fifo-bound:
	bash tests/run_fifo_bound.sh

# Keep the 1.3 GHz configuration's layout, modes, macros and crossings those of the block's,
# and each square configuration's those of the block's at its grade but for its layout files
grade-config:
	$(PYTHON) scripts/check_config.py signoff/terceira_enc.toml signoff/terceira_enc_1300.toml --own include,design,goal
	$(PYTHON) scripts/check_config.py signoff/terceira_enc.toml signoff/terceira_enc_sq.toml --own include --own-vars final
	$(PYTHON) scripts/check_config.py signoff/terceira_enc_1300.toml signoff/terceira_enc_sq_1300.toml --own include --own-vars final

# Sign-off groups used while working
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only coverage,mutants --out build/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_BUILD)/place.def --out $(SIGNOFF_OUT)/early
	$(SIGNOFF) run $(CONFIG_1300) --early $(LAYOUT_BUILD)/place.def --out $(SIGNOFF_OUT)/early-1300

# Constraints, macros and supplies of the placed design, in every mode
place-audit: $(LAYOUT_BUILD)/place.def flow/place_audit.tcl
	for period in $(GRADE_PERIODS); do \
	  for mode in func shift layout; do \
	    log=$(LAYOUT_BUILD)/place_audit_$${period}_$$mode.log; \
	    CORE_PERIOD_PS=$$period SIGNOFF_MODE=$$mode $(subst SIGNOFF_MODE=layout ,,$(LAYOUT_MAKE)) run \
	      RUN_SCRIPT=$(CURDIR)/flow/place_audit.tcl RUN_LOG_NAME_STEM=place_audit_$${period}_$$mode \
	      > $$log 2>&1 || { grep -E "AUDIT|audit" $$log; exit 1; }; \
	    echo "$$period ps: $$(grep "place audit" $$log)"; \
	  done; \
	done

# Floorplan and scan targets on the routed design
FINAL_CHECK_DEF ?= $(LAYOUT_FINAL)/6_final.def

final-check: final
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_CHECK_DEF) --config $(LAYOUT_SETTINGS) --outline $(LAYOUT_OUTLINE) \
	  --netlist $(LAYOUT_NETLIST) --lef-dir $(FLOW_HOME)/platforms/asap7/lef $(SPARES_USED_OPTION)

# One outline from the netlist to GDS with its own checks at both grades
# The block's abstract is held to release 1.4's. The square's monitor
# interface is held to the block's abstract.
GRADE_PERIODS = 769 867
OUTLINE_CHECKS_wide = abstract-compare monitor-interface
OUTLINE_CHECKS_square = monitor-interface

.PHONY: signoff-outline

signoff-outline: final final-timing routed-picture spare-picture hold-classes clock-arrival
	status=0; \
	for target in handoff $(OUTLINE_CHECKS_$(OUTLINE)) place-audit place-check eq-place final-check checks; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $(OUTLINE) $$target FAIL"; status=1; }; \
	done; \
	echo "signoff: $(OUTLINE) outline $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Both outlines from the RTL to GDS, the own checks of each at both grades,
# the four whole sign-offs and the power at the sensor's pace
# The two layouts and their checks run side by side, each with its outline's
# threads, and so do the two outlines' paced runs. The whole sign-offs run
# one at a time.
SIGNOFF_CONFIGS = terceira_enc:build/signoff/full terceira_enc_1300:build/signoff/full-1300 \
  terceira_enc_sq:build/square/signoff/full terceira_enc_sq_1300:build/square/signoff/full-1300

signoff: synth eq
	mkdir -p build/square
	status=0; \
	for outline in $(OUTLINE_NAMES); do \
	  $(MAKE) --no-print-directory OUTLINE=$$outline signoff-outline > build/signoff_$$outline.log 2>&1 & \
	  echo $$! > build/signoff_$$outline.pid; \
	done; \
	for period in $(GRADE_PERIODS); do \
	  for target in fifo-bound lanes core-regs-test tready-bounds; do \
	    CORE_PERIOD_PS=$$period $(MAKE) --no-print-directory $$target || { echo "signoff: $$target at $$period ps FAIL"; status=1; }; \
	  done; \
	done; \
	for outline in $(OUTLINE_NAMES); do \
	  wait $$(cat build/signoff_$$outline.pid) || status=1; \
	  grep "^signoff:" build/signoff_$$outline.log || { tail -20 build/signoff_$$outline.log; status=1; }; \
	done; \
	for entry in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$${entry%%:*}.toml --out $${entry#*:} || status=1; \
	done; \
	$(MAKE) --no-print-directory paced-design || status=1; \
	for outline in $(OUTLINE_NAMES); do \
	  $(MAKE) --no-print-directory OUTLINE=$$outline paced-power > build/paced_$$outline.log 2>&1 & \
	  echo $$! > build/paced_$$outline.pid; \
	done; \
	for outline in $(OUTLINE_NAMES); do \
	  wait $$(cat build/paced_$$outline.pid) || status=1; \
	  grep "^paced-power:" build/paced_$$outline.log || { tail -20 build/paced_$$outline.log; status=1; }; \
	done; \
	exit $$status
