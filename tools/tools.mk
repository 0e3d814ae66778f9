# Tool commands of the Terceira-ENC flow
#
# make synth [LANES=5]      gatesyn netlist in build/synth/LANES<N>/
# make synth-lanes          netlists at LANES 3, 4 and 5
# make eq [LANES=5]         eqcheck of that netlist against the RTL
# make eq-place [OUTLINE=..] eqcheck of the outline's placed netlist against the RTL
# make eq-place-fault      the same on a copy with one flop on its scan input, which must fail

LANES ?= 5
THREADS ?= 4
SYNTH_THREADS ?= $(THREADS)
SYNTH_TOP := terceira_enc
SYNTH_SDC := constraints/terceira_enc.sdc

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# RTL files and include folders from design.json, else the modules in rtl/
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(filter %.v %.sv,$(shell jq -r '.files[]' design.json))
RTL_INCLUDES ?= $(shell jq -r '(.inc // [])[]' design.json)
else
RTL_FILES ?= $(wildcard rtl/*.v)
RTL_INCLUDES ?= rtl
endif

include flow/stamps.mk

SYNTH_ROOT ?= build/synth
EQ_ROOT ?= build/eq
SYNTH_NETLIST = $(SYNTH_ROOT)/LANES$(LANES)/$(SYNTH_TOP).synth.v

.PHONY: synth synth-lanes eq eq-place eq-place-fault

synth: $(SYNTH_NETLIST)

synth-lanes: $(foreach lanes,3 4 5,$(SYNTH_ROOT)/LANES$(lanes)/$(SYNTH_TOP).synth.v)

# Synthesize at the slow corner, one netlist per lane count
# gatesyn keeps the better of two efforts. On the RTL since release 1.3 the
# medium build stands, whose attention products leave about 70 registers
# undecided in sign-off's equivalence. Release 1.2's RTL is therefore built
# again from its commit to write its choices, and every netlist is built like
# it (synthesize -like), which keeps the high-effort operators where they are
# unchanged.
RTL_HEADERS = $(wildcard $(addsuffix /*.vh,$(RTL_INCLUDES)))
SYNTH_LIKE_COMMIT ?= b3f9546
SYNTH_LIKE_ROOT = $(SYNTH_ROOT)/like
SYNTH_CHOICES = $(SYNTH_LIKE_ROOT)/choices.txt

$(SYNTH_CHOICES): $(call stamp,$(SYNTH_SDC) tools/synth.tcl tools/synth_like.tcl)
	rm -rf $(SYNTH_LIKE_ROOT)
	mkdir -p $(SYNTH_LIKE_ROOT)/src $(SYNTH_LIKE_ROOT)/LANES5
	git archive $(SYNTH_LIKE_COMMIT) rtl design.json | tar -x -C $(SYNTH_LIKE_ROOT)/src
	cd $(SYNTH_LIKE_ROOT)/src && $(GATESYN) $(CURDIR)/tools/synth_like.tcl lanes 5 out ../LANES5 \
	  sdc $(CURDIR)/$(SYNTH_SDC) threads $(SYNTH_THREADS) choices $(abspath $@).tmp include rtl \
	  -- $$(jq -r '.files[]' design.json) > ../synth.log 2>&1 || { tail -20 ../synth.log; exit 1; }
	grep -h "FLOW-047" $(SYNTH_LIKE_ROOT)/synth.log
	mv $@.tmp $@

$(SYNTH_ROOT)/LANES%/$(SYNTH_TOP).synth.v: $(SYNTH_CHOICES) $(call stamp,$(RTL_FILES) $(RTL_HEADERS) $(SYNTH_SDC) tools/synth.tcl tools/synth_like.tcl)
	mkdir -p $(@D)
	$(GATESYN) tools/synth_like.tcl lanes $* out $(@D) sdc $(SYNTH_SDC) like $(SYNTH_CHOICES) \
	  $(foreach folder,$(RTL_INCLUDES),include $(folder)) threads $(SYNTH_THREADS) \
	  -- $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-047\|FLOW-063\|SEQ-011" $(@D)/synth.log
	cat $(@D)/counts.txt

# Prove the netlist equal to the RTL; only exit 0 of eqcheck passes
eq: $(SYNTH_NETLIST)
	INCLUDES="$(RTL_INCLUDES)" tools/eqcheck/job.sh $(LANES) $(SYNTH_NETLIST) \
	  $(SYNTH_ROOT)/LANES$(LANES)/hints $(EQ_ROOT)/LANES$(LANES) -- $(RTL_FILES)
	cd $$(realpath $(EQ_ROOT)/LANES$(LANES)) || exit 1; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" run.log || tail -5 run.log; \
	  echo "eq: eqcheck exit $$status"; exit $$status

# Prove the placed netlist equal to the RTL, with the scan logic held off
# Placement swaps in the scan flops, adds the spares, stitches the chains and
# repairs, so this netlist is the last one of the flow that CI runs. The
# inserted logic is held as sign-off's equivalence holds it.
EQ_PLACE_NETLIST ?= $(abspath $(OUTLINE_DIR)/flow/place.v)
EQ_PLACE_ROOT ?= $(OUTLINE_DIR)/eq-place

eq-place: $(EQ_PLACE_NETLIST) $(SYNTH_NETLIST)
	CONSTANTS="scan_en: 0, test_mode: 0" INCLUDES="$(RTL_INCLUDES)" tools/eqcheck/job.sh $(LANES) \
	  $(EQ_PLACE_NETLIST) $(SYNTH_ROOT)/LANES$(LANES)/hints $(EQ_PLACE_ROOT) -- $(RTL_FILES)
	cd $$(realpath $(EQ_PLACE_ROOT)) || exit 1; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" run.log || tail -5 run.log; \
	  echo "eq-place: eqcheck exit $$status on $(EQ_PLACE_NETLIST)"; exit $$status

# See the placed proof fail on a copy with one flop on its scan input
# Only exit 1 of eqcheck, not equivalent, passes here.
EQ_FAULT_ROOT ?= $(OUTLINE_DIR)/eq-place-fault

eq-place-fault: $(EQ_PLACE_NETLIST) $(SYNTH_NETLIST)
	mkdir -p $(EQ_FAULT_ROOT)
	$(PYTHON) scripts/scan_input_fault.py --netlist $(EQ_PLACE_NETLIST) --out $(EQ_FAULT_ROOT)/place_fault.v
	CONSTANTS="scan_en: 0, test_mode: 0" INCLUDES="$(RTL_INCLUDES)" tools/eqcheck/job.sh $(LANES) \
	  $(EQ_FAULT_ROOT)/place_fault.v $(SYNTH_ROOT)/LANES$(LANES)/hints $(EQ_FAULT_ROOT)/job -- $(RTL_FILES)
	cd $$(realpath $(EQ_FAULT_ROOT)/job) || exit 1; \
	  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "Verdict" run.log || tail -5 run.log; \
	  if [ $$status -ne 1 ]; then echo "eq-place-fault: eqcheck exit $$status where 1 is needed"; exit 1; fi; \
	  echo "eq-place-fault: eqcheck exit 1, the fault is found"
