# Terceira-ENC layout stages

LAYOUT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

LANES ?= 5
include $(LAYOUT_ROOT)/flow/stamps.mk
include $(LAYOUT_ROOT)/flow/outline.mk
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_BUILD ?= $(LAYOUT_ROOT)/$(OUTLINE_DIR)/flow
# The netlist path matches the synthesis rule's target when make runs in the
# checkout's root
LAYOUT_NETLIST ?= $(if $(filter $(LAYOUT_ROOT),$(CURDIR)),,$(LAYOUT_ROOT)/)build/synth/LANES$(LANES)/terceira_enc.synth.v
LAYOUT_SDC ?= $(LAYOUT_ROOT)/constraints/terceira_enc.sdc
LAYOUT_PICTURE ?= $(LAYOUT_ROOT)/runs/placed$(OUTLINE_SUFFIX).png
PYTHON ?= python3
# Spares that a change has put to use, one instance a line. The checks that
# tell spares apart count them as the design's cells.
SPARES_USED ?=
SPARES_USED_OPTION = $(if $(SPARES_USED),--spares-used $(abspath $(SPARES_USED)))

# Tools
# The place-and-route program comes from tools/, the picture from the open
# OpenROAD build.
-include $(LAYOUT_ROOT)/tools/layout.mk
LAYOUT_PNR ?= $(shell command -v openroad)
LAYOUT_YOSYS ?= $(shell command -v yosys)
LAYOUT_VIEWER ?= $(shell command -v openroad)

LAYOUT_SETTINGS = $(LAYOUT_ROOT)/flow/config.mk
LAYOUT_OUTLINE = $(LAYOUT_ROOT)/flow/outline_$(OUTLINE).mk
LAYOUT_SCRIPTS = $(LAYOUT_SETTINGS) $(LAYOUT_OUTLINE) \
  $(addprefix $(LAYOUT_ROOT)/flow/,floorplan.tcl $(OUTLINE_PINS) pdn.tcl post_pdn.tcl monitor_route.tcl scan_swap.tcl spare_cells.tcl)
LAYOUT_RESULTS = $(LAYOUT_BUILD)/work/results/asap7/terceira_enc/base
# The constraints' layout mode leaves scan_en and test_mode free. Timing
# sessions that follow sign-off source INPUTS_ONE_BY_ONE_TCL.
LAYOUT_MAKE = SIGNOFF_MODE=layout $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_SETTINGS) \
  FLOW_HOME=$(FLOW_HOME) \
  WORK_HOME=$(abspath $(LAYOUT_BUILD))/work \
  LANES=$(LANES) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  OPENROAD_EXE=$(LAYOUT_PNR) \
  CTS_TOOL_ARGS="$(LAYOUT_CTS_ARGS)" \
  INPUTS_ONE_BY_ONE_TCL=$(LAYOUT_INPUTS_ONE_BY_ONE) \
  YOSYS_EXE=$(LAYOUT_YOSYS) \
  NUM_CORES=$(LAYOUT_THREADS)

# Write a stage's DEF from its database
define layout_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(LAYOUT_PNR) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl
endef

.PHONY: synth-netlist floorplan place place-netlist place-check place-timing layout-picture cts cts-timing cts-power
.PHONY: grt grt-timing route eco vt final final-timing routed-picture spare-picture hold-classes

synth-netlist: $(LAYOUT_BUILD)/synth.odb
floorplan: $(LAYOUT_BUILD)/floorplan.def
place: $(LAYOUT_BUILD)/place.def

# Take the synthesized netlist
$(LAYOUT_BUILD)/synth.odb: $(LAYOUT_NETLIST) $(call stamp,$(LAYOUT_SDC) $(LAYOUT_SETTINGS))
	$(LAYOUT_MAKE) do-yosys do-1_synth
	cp $(LAYOUT_RESULTS)/1_synth.odb $@
	$(call layout_def,$@,$(LAYOUT_BUILD)/synth.def)

# Outline, keep-out, macros, pins, power grid and scan flops
$(LAYOUT_BUILD)/floorplan.def: $(LAYOUT_BUILD)/synth.odb $(call stamp,$(LAYOUT_SCRIPTS))
	$(LAYOUT_MAKE) do-floorplan
	cp $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_BUILD)/floorplan.odb
	$(call layout_def,$(LAYOUT_BUILD)/floorplan.odb,$@)

# Global placement, scan stitching, repair and detailed placement
$(LAYOUT_BUILD)/place.def: $(LAYOUT_BUILD)/floorplan.def $(call stamp,$(addprefix $(LAYOUT_ROOT)/flow/,post_global_place.tcl ready_copies.tcl scan_stitch.tcl place_repair.tcl))
	$(LAYOUT_MAKE) do-place
	cp $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_BUILD)/place.odb
	$(call layout_def,$(LAYOUT_BUILD)/place.odb,$@)

# Clock tree, with setup and hold repair behind it
cts: $(LAYOUT_BUILD)/cts.def

$(LAYOUT_BUILD)/cts.def: $(LAYOUT_BUILD)/place.def $(call stamp,$(addprefix $(LAYOUT_ROOT)/flow/,pre_cts.tcl post_cts.tcl scan_reorder.tcl))
	$(LAYOUT_MAKE) do-cts
	cp $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_BUILD)/cts.odb
	$(call layout_def,$(LAYOUT_BUILD)/cts.odb,$@)

# Power after the tree with the activity of a gate-level run
# The activity comes from sign-off's power check run on the tree-built DEF,
# whose simulation ends before its extraction, which finds no routed wire.
# The stated macro power is that of the specification's ten macros.
STAGE_POWER_ACTIVITY ?= build/signoff/power-cts/activity/activity.tcl
STAGE_POWER_MACRO_MW ?= 13.4
STAGE_POWER_PERIOD_PS ?=

cts-power: $(LAYOUT_BUILD)/cts.def
	FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$(LAYOUT_BUILD)/cts.def LAYOUT_STAGE_SDC=$(LAYOUT_RESULTS)/4_cts.sdc \
	  LAYOUT_ACTIVITY=$(abspath $(STAGE_POWER_ACTIVITY)) LAYOUT_STATED_MACRO_MW=$(STAGE_POWER_MACRO_MW) \
	  LAYOUT_CORE_PERIOD_PS=$(STAGE_POWER_PERIOD_PS) \
	  $(LAYOUT_VIEWER) -no_init -exit $(LAYOUT_ROOT)/flow/stage_power.tcl > $(LAYOUT_BUILD)/cts_power.log 2>&1 \
	  || { tail -5 $(LAYOUT_BUILD)/cts_power.log; exit 1; }
	grep "^stage power" $(LAYOUT_BUILD)/cts_power.log

# Report the timing of a stage at both corners
define stage_timing
	LAYOUT_STAGE=$(1) $(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/stage_timing.tcl \
	  RUN_LOG_NAME_STEM=$(1)_timing > $(2).log 2>&1
	sed -n '/^== slow max/,$$p' $(2).log > $(2)
	head -24 $(2)
endef

cts-timing: $(LAYOUT_BUILD)/cts_timing.rpt

$(LAYOUT_BUILD)/cts_timing.rpt: $(LAYOUT_BUILD)/cts.def $(call stamp,$(LAYOUT_ROOT)/flow/stage_timing.tcl $(LAYOUT_INPUTS_ONE_BY_ONE))
	$(call stage_timing,4_cts,$@)

# Global routing, with repair on its wires
grt: $(LAYOUT_BUILD)/grt.def

$(LAYOUT_BUILD)/grt.def: $(LAYOUT_BUILD)/cts.def
	$(LAYOUT_MAKE) do-grt
	cp $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_BUILD)/grt.odb
	$(call layout_def,$(LAYOUT_BUILD)/grt.odb,$@)
	grep -hi "overflow" $(LAYOUT_BUILD)/work/logs/asap7/terceira_enc/base/5_1_grt.log | tail -4

grt-timing: $(LAYOUT_BUILD)/grt_timing.rpt

$(LAYOUT_BUILD)/grt_timing.rpt: $(LAYOUT_BUILD)/grt.def $(call stamp,$(LAYOUT_ROOT)/flow/stage_timing.tcl $(LAYOUT_INPUTS_ONE_BY_ONE))
	$(call stage_timing,5_1_grt,$@)

# Detailed routing and filler cells
route: $(LAYOUT_BUILD)/route.def

$(LAYOUT_BUILD)/route.def: $(LAYOUT_BUILD)/grt.def
	$(LAYOUT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_BUILD)/route.odb
	$(call layout_def,$(LAYOUT_BUILD)/route.odb,$@)

# Timing repair on the routed database, with extracted wires
eco: $(LAYOUT_BUILD)/eco.def

$(LAYOUT_BUILD)/eco.def: $(LAYOUT_BUILD)/route.def $(call stamp,$(LAYOUT_ROOT)/flow/eco_repair.tcl)
	mkdir -p $(LAYOUT_BUILD)/eco
	cp $(LAYOUT_BUILD)/route.odb $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_MAKE) ECO_DIR=$(LAYOUT_BUILD)/eco run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/eco_repair.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco > $(LAYOUT_BUILD)/eco/eco.log 2>&1 \
	  || { tail -20 $(LAYOUT_BUILD)/eco/eco.log; exit 1; }
	grep "^eco" $(LAYOUT_BUILD)/eco/eco.log
	cp $(LAYOUT_BUILD)/eco/eco.odb $(LAYOUT_BUILD)/eco.odb
	$(call layout_def,$(LAYOUT_BUILD)/eco.odb,$@)

# SLVT cells with slack swapped to their LVT twins on the routed database
# The swap keeps every footprint, pin and wire, so the placement and the
# wiring of the DEF must equal the repaired layout's once the flavors are
# read alike.
vt: $(LAYOUT_BUILD)/vt.def

$(LAYOUT_BUILD)/vt.def: $(LAYOUT_BUILD)/eco.def $(call stamp,$(LAYOUT_ROOT)/flow/vt_swap.tcl $(LAYOUT_SETTINGS))
	mkdir -p $(LAYOUT_BUILD)/vt
	cp $(LAYOUT_BUILD)/eco.odb $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_MAKE) VT_DIR=$(LAYOUT_BUILD)/vt run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/vt_swap.tcl \
	  RUN_LOG_NAME_STEM=5_5_vt > $(LAYOUT_BUILD)/vt/vt.log 2>&1 \
	  || { grep -E "^vt|ERROR" $(LAYOUT_BUILD)/vt/vt.log | tail -20; exit 1; }
	grep "^vt" $(LAYOUT_BUILD)/vt/vt.log
	$(call layout_def,$(LAYOUT_BUILD)/vt/vt.odb,$(LAYOUT_BUILD)/vt/vt.def)
	for section in COMPONENTS NETS SPECIALNETS; do \
	  for stage in eco vt/vt; do \
	    sed -n "/^$$section /,/^END $$section/{s/_ASAP7_75t_SL /_ASAP7_75t_L /;p}" $(LAYOUT_BUILD)/$$stage.def \
	      > $(LAYOUT_BUILD)/vt/$$(basename $$stage).$$section; \
	  done; \
	  cmp -s $(LAYOUT_BUILD)/vt/eco.$$section $(LAYOUT_BUILD)/vt/vt.$$section \
	    || { echo "vt: $$section differ from eco.def beyond the cells' flavors"; exit 1; }; \
	  rm $(LAYOUT_BUILD)/vt/eco.$$section $(LAYOUT_BUILD)/vt/vt.$$section; \
	done
	echo "vt: placement, nets and supply wiring as in eco.def"
	cp $(LAYOUT_BUILD)/vt/vt.odb $(LAYOUT_BUILD)/vt.odb
	mv $(LAYOUT_BUILD)/vt/vt.def $@

# Final database, DEF, netlist and GDS
# The flow's own final DEF leaves out the routing obstructions, those of the
# monitor keep-out among them, so the DEF is written again from the final
# database, which keeps them.
LAYOUT_FINAL = $(LAYOUT_BUILD)/final

final: $(LAYOUT_FINAL)/6_final.gds

$(LAYOUT_FINAL)/6_final.gds: $(LAYOUT_BUILD)/vt.def $(call stamp,$(LAYOUT_ROOT)/flow/final_report.tcl)
	cp $(LAYOUT_BUILD)/vt.odb $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_MAKE) do-finish do-gds
	mkdir -p $(LAYOUT_FINAL)
	cp $(addprefix $(LAYOUT_RESULTS)/6_final.,odb v sdc spef) $(LAYOUT_FINAL)/
	cp $(LAYOUT_RESULTS)/6_final.gds $@
	$(call layout_def,$(LAYOUT_FINAL)/6_final.odb,$(LAYOUT_FINAL)/6_final.def)

# Report the routed timing at both corners from extracted wires
final-timing: $(LAYOUT_BUILD)/final_timing.rpt

$(LAYOUT_BUILD)/final_timing.rpt: $(LAYOUT_FINAL)/6_final.gds $(call stamp,$(LAYOUT_ROOT)/flow/stage_timing.tcl $(LAYOUT_INPUTS_ONE_BY_ONE))
	$(call stage_timing,6_final,$@)

routed-picture: $(LAYOUT_ROOT)/runs/routed$(OUTLINE_SUFFIX).png

$(LAYOUT_ROOT)/runs/routed$(OUTLINE_SUFFIX).png: $(LAYOUT_FINAL)/6_final.gds $(call stamp,$(LAYOUT_ROOT)/flow/picture.tcl)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef LAYOUT_DEF=$(LAYOUT_FINAL)/6_final.def \
	  LAYOUT_PICTURE=$@ \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit $(LAYOUT_ROOT)/flow/picture.tcl

# Picture of the spare cell clusters in the routed rows
SPARE_PREFIX ?= $(shell sed -n 's/^export SPARE_PREFIX = //p' $(LAYOUT_SETTINGS))

spare-picture: $(LAYOUT_ROOT)/runs/spares$(OUTLINE_SUFFIX).png

$(LAYOUT_ROOT)/runs/spares$(OUTLINE_SUFFIX).png: $(LAYOUT_FINAL)/6_final.gds $(call stamp,$(LAYOUT_ROOT)/flow/picture.tcl)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef LAYOUT_DEF=$(LAYOUT_FINAL)/6_final.def \
	  LAYOUT_PICTURE=$@ LAYOUT_KEEP_PREFIX=$(SPARE_PREFIX) \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit $(LAYOUT_ROOT)/flow/picture.tcl

# Count the routed design's hold buffers by class of endpoint
HOLD_NETLIST ?= $(LAYOUT_FINAL)/6_final.v
HOLD_REPORT ?= $(if $(SPARES_USED),$(dir $(abspath $(SPARES_USED)))hold_classes.rst,$(LAYOUT_BUILD)/hold_classes.rst)

hold-classes: $(LAYOUT_FINAL)/6_final.gds
	$(PYTHON) $(LAYOUT_ROOT)/scripts/hold_classes.py --netlist $(HOLD_NETLIST) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(HOLD_REPORT) $(SPARES_USED_OPTION)

# Move the block's pins with their edges into the square outline
.PHONY: pins-square

pins-square:
	$(PYTHON) $(LAYOUT_ROOT)/scripts/pin_outline.py --pins $(LAYOUT_ROOT)/flow/pins.tcl --config $(LAYOUT_SETTINGS) \
	  --from-die 226.8 113.4 --to-die 159.84 159.84 --out $(LAYOUT_ROOT)/flow/pins_square.tcl

# A metal-only change leaves the placed design as it was, so this check takes
# no list of used spares.
place-check: $(LAYOUT_BUILD)/place.def
	$(PYTHON) $(LAYOUT_ROOT)/scripts/check_floorplan.py --def $< --config $(LAYOUT_SETTINGS) --outline $(LAYOUT_OUTLINE) \
	  --netlist $(LAYOUT_NETLIST) --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# Write the placed netlist for its proof
# The database is only read, so the layout stays as placed.
place-netlist: $(LAYOUT_BUILD)/place.v

$(LAYOUT_BUILD)/place.v: $(LAYOUT_BUILD)/place.def $(call stamp,$(LAYOUT_ROOT)/flow/write_netlist.tcl)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_ODB=$(LAYOUT_BUILD)/place.odb LAYOUT_NETLIST_OUT=$@.tmp \
	  $(LAYOUT_PNR) -no_init -exit $(LAYOUT_ROOT)/flow/write_netlist.tcl > $(LAYOUT_BUILD)/place_netlist.log 2>&1 \
	  || { tail -5 $(LAYOUT_BUILD)/place_netlist.log; exit 1; }
	grep "^write netlist" $(LAYOUT_BUILD)/place_netlist.log
	mv $@.tmp $@

# Report placed timing at the slow corner
place-timing: $(LAYOUT_BUILD)/place_timing.rpt

$(LAYOUT_BUILD)/place_timing.rpt: $(LAYOUT_BUILD)/place.def $(call stamp,$(LAYOUT_ROOT)/flow/place_timing.tcl)
	$(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/place_timing.tcl RUN_LOG_NAME_STEM=place_timing > $@.log 2>&1
	sed -n '/^worst slack/,$$p' $@.log > $@
	head -4 $@

layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_BUILD)/place.def $(call stamp,$(LAYOUT_ROOT)/flow/picture.tcl)
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen LAYOUT_LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef LAYOUT_DEF=$< LAYOUT_PICTURE=$@ \
	  $(LAYOUT_VIEWER) -no_init -no_splash -exit $(LAYOUT_ROOT)/flow/picture.tcl

# Count setup misses by class of path at placement, after the tree and routed
.PHONY: place-classes cts-classes final-classes

define setup_classes
	LAYOUT_STAGE=$(1) $(LAYOUT_MAKE) run RUN_SCRIPT=$(LAYOUT_ROOT)/flow/setup_classes.tcl \
	  RUN_LOG_NAME_STEM=$(1)_classes > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
	grep -E "^setup |^worst slack|^tns" $(2).log > $(2)
	grep -E "^setup (classes|class)" $(2)
endef

place-classes: $(LAYOUT_BUILD)/place.def
	$(call setup_classes,3_place,$(LAYOUT_BUILD)/place_classes.rpt)

cts-classes: $(LAYOUT_BUILD)/cts.def
	$(call setup_classes,4_cts,$(LAYOUT_BUILD)/cts_classes.rpt)

final-classes: $(LAYOUT_FINAL)/6_final.gds
	$(call setup_classes,6_final,$(LAYOUT_BUILD)/final_classes.rpt)
