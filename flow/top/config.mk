TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
include $(PROJECT_DIR)/flow/products.mk
TOP_BUILD ?= $(PRODUCT_BUILD)/top
LANE_VIEWS ?= $(PRODUCT_BUILD)/lane/views

# DESIGN
export DESIGN_NAME = $(TOP_DESIGN)
export DESIGN_NICKNAME = $(TOP_DESIGN)
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(TOP_BUILD)/synth/$(TOP_DESIGN).v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cfr_top.flow.sdc
# The flow drops SDC_FILE after synthesis, and the floorplan hook reads the
# constraints again.
export TOP_FLOW_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(LANE_VIEWS)/$(LANE_DESIGN).lef

# LIBRARIES
# Flops and clock buffers come from the first flavour.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/$(LANE_DESIGN)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/$(LANE_DESIGN)_fast.lib
export ADDITIONAL_LIBS = $(LANE_VIEWS)/$(LANE_DESIGN)_slow.lib
# The platform sets this list after the design's settings are read, so only an
# override holds.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

# FLOORPLAN
# The die width follows from the lane's outline, and the height from the
# 1.6:1 ratio, so the spine takes what the two lane rows leave. The lane's
# aspect is chosen to leave about 50 um. TOP_SPINE is the least spine that
# routing needs, from the overflow of global routing after placement: 36 um
# left 66,000 tracks short on M2, M4 and M6 (5% of the die over capacity),
# 50 um 2,300 (0.5%). The core is the whole die, so that the lanes can sit
# 2 um from its edge, and the hooks below cut the rows down to the spine and
# hub. The hub's logic outgrew the rows under the notch, so its fence reaches
# west along the spine to TOP_HUB_WEST, which each product sets
# (flow/products.mk).
export TOP_SPINE ?= 48
export TOP_HUB_WEST
export DIE_AREA = $(shell tclsh $(TOP_FLOW_DIR)/geometry.tcl die $(LANE_VIEWS)/$(LANE_DESIGN).lef $(LANE_DESIGN))
export CORE_AREA = $(DIE_AREA)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(TOP_FLOW_DIR)/rows.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_clip.tcl

# SPARE CELLS
# Groups of ten cells and a tie on a 22 um grid over the spine and hub rows,
# about 1% of the logic cells, placed and fixed once the grid is in
# (flow/spares.tcl, from the hook above).
export SPARE_PITCH = 22
export SPARE_MARGIN = 1.08
export SPARE_CELLS = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

# SCAN CHAINS
# Stitched after global placement, once the fences are off. Each entry is a
# clock port, the first scan port of its chains and their count: four core
# chains on scan_in[32] to [35] and the APB chain on scan_in[36]. Chains are
# ordered in bands of 8 rows, and a synchronizer's first stage (meta) never
# ends one. The scan pins lie under a lane, so their buffers go into the
# nearest row.
export TOP_SCAN_DOMAINS = clk:32:4 apb_pclk:36:1
export TOP_SCAN_BAND = 2.16
export TOP_SCAN_NO_END = *.meta*
export TOP_SCAN_BUFFER = BUFx2_ASAP7_75t_R A Y

# ROUTING LAYERS
# Signals stay at M7 and below. M8 and M9 carry supply only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# The lanes' clock pins are sinks with the insertion delay of their Liberty
# views (about 190 ps at SS), so the tree clocks each lane that much before
# the top's registers. The stock repair after the tree is skipped, because
# the port budgets count from the tree's mean arrival. The hook reads the
# constraints again and repairs setup and hold at both corners.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_report.tcl

# FINISH
# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis of the final report, so the hook before it gives them one. The
# GDS merge takes the lanes from a copy of their GDS without the kit's cells
# (see top.mk).
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export ADDITIONAL_GDS = $(TOP_BUILD)/lane_gds/$(LANE_DESIGN).gds

export NUM_CORES = 4
