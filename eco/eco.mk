# Change 1: saturation flag on release 1.2's base layers

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= build/eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_SOURCES = $(shell cd $(ECO_ROOT) && find rtl tb tests model -type f | sort) design.json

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
