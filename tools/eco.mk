# Tool commands of change 1
#
# make eco-synth            gatesyn netlist of the patched RTL in build/eco1/synth/LANES5/
# make eco-eq               eqcheck of that netlist against the patched RTL
# make eco-taps             eqcheck of each tap of build/eco1/taps.txt against its RTL term
# make eco-final-eq         eqcheck of the changed routed netlist against the patched RTL

ECO_BUILD ?= build/eco1
ECO_SRC ?= $(ECO_BUILD)/src
ECO_RTL_FILES = $(shell jq -r '.files[]' $(ECO_SRC)/design.json)
ECO_RTL_INCLUDES = $(shell jq -r '(.inc // [])[]' $(ECO_SRC)/design.json)
ECO_SYNTH_ROOT = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_ROOT)/LANES5/$(SYNTH_TOP).synth.v
ECO_FINAL_NETLIST ?= $(ECO_BUILD)/final/6_final.v
ECO_SPARES ?= $(ECO_BUILD)/spares_used.txt
ECO_TAP_TABLE ?= $(ECO_BUILD)/taps.txt
ECO_TAP_ROOT ?= $(ECO_BUILD)/taps
RELEASE_NETLIST ?= build/flow/final/6_final.v
RELEASE_HINTS ?= build/synth/LANES5/hints

.PHONY: eco-synth eco-eq eco-taps eco-final-eq

# Synthesize the patched copy at five lanes, as make synth does
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth LANES=5 SYNTH_ROOT=$(ECO_SYNTH_ROOT) \
	  RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES="$(ECO_RTL_INCLUDES)"

# Prove that netlist equal to the patched RTL
eco-eq: eco-synth
	$(MAKE) --no-print-directory eq LANES=5 SYNTH_ROOT=$(ECO_SYNTH_ROOT) EQ_ROOT=$(ECO_BUILD)/eq \
	  RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDES="$(ECO_RTL_INCLUDES)"

# Prove each tap of release 1.2's routed netlist equal to its term of the release RTL
# A right tap proves in under 20 s, but a wrong one ends only when the budget
# runs out (exit 2), so each job gets ten minutes. So does the job of the
# routed netlist, which proves in under a minute.
eco-taps: $(ECO_TAP_TABLE)
	BUDGET_S=600 PYTHON=$(PYTHON) INCLUDES="$(RTL_INCLUDES)" tools/eqcheck/taps.sh $(ECO_TAP_TABLE) \
	  $(RELEASE_NETLIST) $(RELEASE_HINTS) $(ECO_TAP_ROOT) -- $(RTL_FILES)

# Prove the changed routed netlist equal to the patched RTL
# The registers whose logic change 1 adds or alters go into the release
# stages that guide the proof, and the spare flop, which keeps its own name,
# is paired with the flag by the spare list.
ECO_FINAL_EQ_ROOT ?= $(ECO_BUILD)/final_eq
ECO_REGISTERS = u_core_regs.saturated u_core_regs.hs_rdata[2]

eco-final-eq: eco-synth
	BUDGET_S=600 PYTHON=$(PYTHON) INCLUDES="$(ECO_RTL_INCLUDES)" tools/eqcheck/final.sh $(ECO_FINAL_NETLIST) \
	  $(ECO_SPARES) $(RELEASE_HINTS) $(ECO_SYNTH_ROOT)/LANES5/hints $(ECO_FINAL_EQ_ROOT) \
	  $(ECO_REGISTERS) -- $(ECO_RTL_FILES)
