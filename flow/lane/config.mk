LANE_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)
include $(PROJECT_ROOT)/flow/products.mk
LANE_BUILD ?= $(PRODUCT_BUILD)/lane

export DESIGN_NAME = $(LANE_DESIGN)
export DESIGN_NICKNAME = $(LANE_DESIGN)
export PLATFORM = asap7
export FLOW_VARIANT = base
export NUM_CORES = 4

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(LANE_BUILD)/synth/$(LANE_DESIGN).v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/cfr_lane.flow.sdc

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
# The platform sets this list after the design's settings are read, so only an
# override holds. DFFHQx4 has no scan twin. Scan flops may change size, which
# repair needs on the port registers, but stay RVT.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* \
  SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL

# FLOORPLAN
# Utilization counts the cells as synthesized and the SRAMs, over the core.
# Margin, SRAM keep-out and the half-density strip at the SRAM pins are 8, 4
# and 16 rows.
export LANE_UTILIZATION = 54
# The core of the frozen outline holds 54% of the lane as synthesized at RTL
# freeze. Five lanes of width w and two rows of height h with 5 um channels
# and 2 um edges make a 1.6:1 die with a 50 um spine when the core's w / h is
# about 0.75. The spine height is set by the top's congestion map. Each
# product has its own core (flow/products.mk).
export LANE_CORE_SIZE
export LANE_CORE_MARGIN = 2.16
export LANE_MACRO_HALO = 1.08
export LANE_SRAM_BUFFER_ROOM = 4.32
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(LANE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = $(LANE_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(LANE_MACRO_HALO)
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# SPARE CELLS
# Groups of ten cells and a tie on a 16 um grid, about 1% of the logic cells,
# placed and fixed once the grid is in (flow/spares.tcl, from the hook below).
export SPARE_PITCH = 16
export SPARE_MARGIN = 1.08
export SPARE_CELLS = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R \
  NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R
export POST_PDN_TCL = $(LANE_FLOW)/floorplan_report.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
# Chains are ordered in bands of 8 rows. A synchronizer's first stage (meta)
# never ends a chain.
export LANE_SCAN_CHAINS = 4
export LANE_SCAN_BAND = 2.16
export LANE_SCAN_NO_END = *.meta*
export LANE_PORT_BUFFER = BUFx2_ASAP7_75t_R A Y
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(LANE_FLOW)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/place_report.tcl

# CLOCK TREE
# Each SRAM is clocked through its own clock gate and a clock buffer at its
# pin. The gates are off the clock while the tree is built and join the
# register tree after it, two levels above the leaves. The stock repair after
# the tree is skipped, because the port budgets count from the tree's mean
# arrival. The hook reads the
# constraints again and repairs setup and hold at both corners. The hold
# buffers for the SRAM inputs (50 ps at each corner) go into the room beside
# the SRAM pins. The hold margin covers the top's flat timing, which reads
# hold inside a block some 5 ps worse.
export LANE_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(LANE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(LANE_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_TIMING_SDC = $(PROJECT_ROOT)/constraints/cfr_lane.flow.sdc
export SETUP_SLACK_MARGIN = 0
# The product's choice (flow/products.mk).
export SKIP_VT_SWAP = $(LANE_SKIP_VT_SWAP)
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route_report.tcl

# FINISH
export POST_FINAL_REPORT_TCL = $(LANE_FLOW)/final_report.tcl
