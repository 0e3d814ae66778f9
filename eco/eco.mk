# Change 1: saturation flag on release 1.2's base layers

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= build/eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_SOURCES = $(shell cd $(ECO_ROOT) && find rtl tb tests model -type f | sort) design.json

.PHONY: eco-src

eco-src: $(ECO_SRC)/design.json

ECO_DESIGN_PATHS = .files |= map($$root + .) | .inc |= map($$root + .) | .bench.files |= map($$root + .) \
  | .bench.inc |= map($$root + .) | .bench.data |= map($$root + .) | .model = $$root + .model

# Copy the released sources and apply the change's patches
# The copy's design file names its files from the checkout's root, where
# sign-off runs.
$(ECO_SRC)/design.json: $(call stamp,$(ECO_SOURCES) $(patsubst $(ECO_ROOT)/%,%,$(ECO_PATCHES)))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ECO_ROOT) && cp -r rtl tb tests model design.json $(abspath $(ECO_SRC))/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $$(basename $$patch)"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	jq --arg root "$(ECO_SRC)/" '$(ECO_DESIGN_PATHS)' $(ECO_SRC)/design.json > $(ECO_SRC)/design.json.tmp
	mv $(ECO_SRC)/design.json.tmp $(ECO_SRC)/design.json

# Taps of the change in release 1.2's routed netlist
RELEASE_FINAL ?= build/flow/final
ECO_TAP_TABLE ?= $(ECO_BUILD)/taps.txt
ECO_STANDIN = $(ECO_BUILD)/standin

.PHONY: eco-tap-table eco-standin

eco-tap-table: $(ECO_TAP_TABLE)

$(ECO_TAP_TABLE): $(call stamp,scripts/eco_taps.py $(RTL_FILES)) $(RELEASE_FINAL)/6_final.v $(RELEASE_FINAL)/6_final.def
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_taps.py find --netlist $(RELEASE_FINAL)/6_final.v --def $(RELEASE_FINAL)/6_final.def \
	  --out $@ $(RTL_FILES)

# Stand-in for the changed routed netlist, until the layout stage writes it
# It wires spare cells to the taps as the layout stage would, with no
# placement or routing, so that the proof of the routed netlist can be run.
eco-standin: $(ECO_STANDIN)/6_final.v

$(ECO_STANDIN)/6_final.v: $(ECO_TAP_TABLE) $(call stamp,scripts/eco_standin.py) $(RELEASE_FINAL)/6_final.v
	$(PYTHON) scripts/eco_standin.py --netlist $(RELEASE_FINAL)/6_final.v --taps $(ECO_TAP_TABLE) \
	  --out $@ --spares $(ECO_STANDIN)/spares_used.txt
