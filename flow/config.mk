# Terceira-ENC layout settings

FLOW_SETTINGS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SETTINGS_DIR)/..)

export DESIGN_NAME = terceira_enc
export DESIGN_NICKNAME = terceira_enc
export PLATFORM = asap7
export NUM_CORES ?= 8

# Netlist and constraints
export LANES ?= 5
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/LANES$(LANES)/terceira_enc.synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/terceira_enc.sdc
# The constraints by a name of their own, which the clock tree hook reads
export TERCEIRA_SDC = $(SDC_FILE)

# Libraries
# LVT comes first, so flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out of repair
# The platform sets this list after the design does, so it is overridden.
# DFFHQx4 has Q and no scan twin. Scan flops and clock gates come only from
# the scan swap and the netlist.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan
# The floorplan hook replaces this first outline by the outline's exact die
# at the same utilization. The outline's own settings give its aspect, die
# height, pins and strap phase.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export OUTLINE ?= wide
include $(FLOW_SETTINGS_DIR)/outline_$(OUTLINE).mk

# Monitor keep-out grid
# The keep-out's lower-left corner stands nearest its nominal place on a grid
# of 0.432 by 2.16 um (whole sites and M1 to M6 tracks across, whole row pairs
# and M1 to M5 tracks up) in the block's phase, the x and y of the
# block's keep-out modulo the grid. A monitor drawn for one outline then
# meets the same tracks and rails in the other.
export KEEPOUT_STEP = 0.432 2.16
export KEEPOUT_PHASE = 0.06 1.68
export FOOTPRINT_TCL = $(FLOW_SETTINGS_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SETTINGS_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SETTINGS_DIR)/post_pdn.tcl

# Monitor route
# The block gives up M5 over the keep-out and over a strip of 24 tracks from
# it to the north edge: 16 wires of the monitor and four free tracks at each
# side. North has no ports and carries less of the block's M5 wiring than
# south, where the AHB, clock and test ports enter.
export MONITOR_ROUTE_TRACKS = 24
export MONITOR_ROUTE_EDGE = north

# Spare cells
# Clusters of spare cells for metal-only changes are fixed after the power
# grid and the scan swap, ahead of placement. Every point of the rows lies
# within the reach (um) of a cluster's centre. Clusters start on a grid of
# tiles of 28.1 by 22.2 um, whose half diagonal of 17.9 um leaves room for a
# cluster pushed off its tile's centre by a macro. More are added where
# points are still out of reach, and those that others cover are dropped.
export SPARE_PREFIX = spare_
export SPARE_REACH = 20
export SPARE_TILES = 8 5
export SPARE_TIE = TIELOx1_ASAP7_75t_L
# Cells of one cluster, master and count
# The 2:1 multiplexer is the netlist's own, an AO32 with two inputs joined
# and an inverter on the select. The flop, clock gate and clock buffer are
# the design's own masters, in LVT, and the logic is in RVT like most of the
# netlist's.
export SPARE_CELLS = \
  INVx1_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 1 \
  NAND3x1_ASAP7_75t_R 1 NOR3x1_ASAP7_75t_R 1 AOI21x1_ASAP7_75t_R 1 \
  OAI21x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 OAI22x1_ASAP7_75t_R 1 \
  XOR2x2_ASAP7_75t_R 1 XNOR2x2_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 2 \
  BUFx12_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1 ICGx2_ASAP7_75t_L 1 \
  TIEHIx1_ASAP7_75t_L 1

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/post_global_place.tcl
# Ready copies
# Each stall region's copy of the ready register stands in a column this far
# (um) west of the wr_ready pin, and every copy must stay within the reach of
# the pin, where the port's budget at 769 ps reaches.
export READY_COPY_PATTERN = u_out_port.ready_copy*
export READY_COPY_OFFSET = 10
export READY_COPY_REACH = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_SETTINGS_DIR)/place_repair.tcl

# Clock tree
# Leaves of 24 sinks on buffers from BUFx4f up, with wires estimated on M5.
# Leaves of twelve sinks on BUFx12 and up took 6.4 mW of clock power at the
# workload's activity after the tree; these took 4.0 mW, with 28 ps of skew
# against 24 and as many hold buffers. Options of the router's own tree
# builder come in CTS_TOOL_ARGS from the tool settings.
export PRE_CTS_TCL = $(FLOW_SETTINGS_DIR)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_size 24 $(CTS_TOOL_ARGS)
# Timing is repaired after the tree from the project's constraints, with the
# tree counted as built, so that port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SETTINGS_DIR)/post_cts.tcl
export SCAN_REORDER_TCL = $(FLOW_SETTINGS_DIR)/scan_reorder.tcl
# Setup is repaired to 10 ps ahead of routing, so that the slack lost to
# detailed routing leaves the slow corner above its target.
export SETUP_SLACK_MARGIN = 10
# Hold is repaired to just under zero ahead of routing. With any margin
# above zero the router also pads ends that meet hold narrowly, which took
# 1,107 hold buffers against 897 in two runs of the same netlist. Hold is
# brought to its margin once, on extracted wires, by the repair stage on the
# routed database.
export HOLD_SLACK_MARGIN = -0.01

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Repair on the routed database
# Hold is repaired to 2 ps on extracted wires at both corners. Sign-off's own
# extraction read the fast corner's worst hold 1.6 ps below the flow's in the
# last run with a 20 ps margin.
export ECO_HOLD_MARGIN = 2
# Setup is repaired to 25 ps on the same wires, so that the slow corner
# keeps its target's margin at sign-off
export ECO_SETUP_MARGIN = 25

# Vt swap on the routed database
# An SLVT cell goes to its LVT twin only where the worst setup slack through
# it at SS stays at or above this margin (ps), so that the swapped paths end
# above the repair stage's 25 ps and sign-off's extraction has room below.
export VT_SETUP_MARGIN = 40
# Cells swapped between two checks of setup and hold
export VT_BATCH = 250

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SETTINGS_DIR)/final_report.tcl
