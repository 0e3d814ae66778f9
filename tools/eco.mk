# Tool commands of change 1
#
# make eco-synth            gatesyn netlist of the patched RTL in build/eco1/synth/LANES5/
# make eco-eq               eqcheck of that netlist against the patched RTL
# make eco-taps             eqcheck of each tap of build/eco1/taps.txt against its RTL term

ECO_BUILD ?= build/eco1
ECO_SRC ?= $(ECO_BUILD)/src
ECO_RTL_FILES = $(shell jq -r '.files[]' $(ECO_SRC)/design.json)
ECO_RTL_INCLUDES = $(shell jq -r '(.inc // [])[]' $(ECO_SRC)/design.json)
ECO_SYNTH_ROOT = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_ROOT)/LANES5/$(SYNTH_TOP).synth.v
ECO_TAP_TABLE ?= $(ECO_BUILD)/taps.txt
ECO_TAP_ROOT ?= $(ECO_BUILD)/taps
RELEASE_NETLIST ?= build/flow/final/6_final.v
RELEASE_HINTS ?= build/synth/LANES5/hints

.PHONY: eco-synth eco-eq eco-taps

# Synthesize the patched copy at five lanes, as make synth does
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth LANES=5 SYNTH_ROOT=$(ECO_SYNTH_ROOT) \
	  RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES="$(ECO_RTL_INCLUDES)"

# Prove that netlist equal to the patched RTL
eco-eq: eco-synth
	$(MAKE) --no-print-directory eq LANES=5 SYNTH_ROOT=$(ECO_SYNTH_ROOT) EQ_ROOT=$(ECO_BUILD)/eq \
	  RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES="$(ECO_RTL_INCLUDES)"

# Prove each tap of release 1.2's routed netlist equal to its term of the release RTL
eco-taps: $(ECO_TAP_TABLE)
	PYTHON=$(PYTHON) INCLUDES="$(RTL_INCLUDES)" tools/eqcheck/taps.sh $(ECO_TAP_TABLE) \
	  $(RELEASE_NETLIST) $(RELEASE_HINTS) $(ECO_TAP_ROOT) -- $(RTL_FILES)
