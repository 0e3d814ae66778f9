# Tool commands of change 1
#
# make eco-synth            gatesyn netlist of the patched RTL in build/eco1/synth/LANES5/, built like release 1.2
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

# Synthesize the patched copy at five lanes, built like release 1.2
# gatesyn keeps the better of two efforts, and on the patched RTL the other
# one stood, which rebuilt the attention unit's products and left 73 of its
# registers undecided in sign-off's equivalence. The release RTL is built
# again to write its choices, which must give release 1.2's netlist byte for
# byte, and the patched copy is built like it (synthesize -like).
ECO_BASE_SYNTH = $(ECO_BUILD)/synth_base/LANES5
ECO_SYNTH_WORDS = lanes 5 sdc $(SYNTH_SDC) threads $(SYNTH_THREADS)

$(ECO_BASE_SYNTH)/choices.txt: $(call stamp,$(RTL_FILES) $(RTL_HEADERS) $(SYNTH_SDC) tools/synth.tcl tools/synth_like.tcl) \
  $(SYNTH_ROOT)/LANES5/$(SYNTH_TOP).synth.v
	mkdir -p $(@D)
	$(GATESYN) tools/synth_like.tcl $(ECO_SYNTH_WORDS) out $(@D) choices $@.tmp \
	  $(foreach folder,$(RTL_INCLUDES),include $(folder)) -- $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	cmp $(@D)/$(SYNTH_TOP).synth.v $(SYNTH_ROOT)/LANES5/$(SYNTH_TOP).synth.v
	mv $@.tmp $@

$(ECO_SYNTH_NETLIST): $(ECO_BASE_SYNTH)/choices.txt $(ECO_SRC)/design.json $(call stamp,tools/synth.tcl tools/synth_like.tcl)
	mkdir -p $(@D)
	$(GATESYN) tools/synth_like.tcl $(ECO_SYNTH_WORDS) out $(@D) like $< \
	  $(foreach folder,$(ECO_RTL_INCLUDES),include $(folder)) -- $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-047\|FLOW-063" $(@D)/synth.log
	cat $(@D)/counts.txt

eco-synth: $(ECO_SYNTH_NETLIST)

# Prove that netlist equal to the patched RTL
eco-eq: $(ECO_SYNTH_NETLIST)
	INCLUDES="$(ECO_RTL_INCLUDES)" tools/eqcheck/job.sh 5 $(ECO_SYNTH_NETLIST) \
	  $(ECO_SYNTH_ROOT)/LANES5/hints $(ECO_BUILD)/eq/LANES5 -- $(ECO_RTL_FILES)
	cd $$(realpath $(ECO_BUILD)/eq/LANES5) || exit 1; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" run.log || tail -5 run.log; \
	  echo "eq: eqcheck exit $$status"; exit $$status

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

eco-final-eq: $(ECO_SYNTH_NETLIST)
	BUDGET_S=600 PYTHON=$(PYTHON) INCLUDES="$(ECO_RTL_INCLUDES)" tools/eqcheck/final.sh $(ECO_FINAL_NETLIST) \
	  $(ECO_SPARES) $(RELEASE_HINTS) $(ECO_SYNTH_ROOT)/LANES5/hints $(ECO_FINAL_EQ_ROOT) \
	  $(ECO_REGISTERS) -- $(ECO_RTL_FILES)
