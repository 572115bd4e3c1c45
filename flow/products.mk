PRODUCT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# PRODUCTS
# Release 2.0 builds by default, release 3.0 (parity SRAMs) with PARITY=1.
# Every name and number that differs between them is set here, and the flow,
# the layout hooks, the constraints and the checks take it from the selected
# product's variables below, which are exported to every tool that make
# starts.
PARITY ?= 0
PRODUCTS := 0 1
ifeq ($(filter $(PARITY),$(PRODUCTS)),)
$(error PARITY is 0 for release 2.0 or 1 for release 3.0, not '$(PARITY)')
endif

# release 2.0
LANE_DESIGN_0 := cfr_lane
TOP_DESIGN_0 := cfr_top
SRAM_MACRO_0 := fakeram7_256x32
PRODUCT_BUILD_0 := $(PRODUCT_ROOT)/build
# Lane core at 54% of the lane as synthesized at RTL freeze (3,432 um2 of
# cells and 702 um2 of SRAMs), at the aspect that leaves the top a 50 um spine.
LANE_CORE_SIZE_0 := 75.654 101.250
# West edge of the hub's fence along the spine.
TOP_HUB_WEST_0 := 132

# release 3.0
LANE_DESIGN_1 := cfr_lane_parity
TOP_DESIGN_1 := cfr_top_parity
SRAM_MACRO_1 := fakeram7_256x34
PRODUCT_BUILD_1 := $(PRODUCT_ROOT)/build/parity
# Derived by release 2.0's rules from the parity lane's first synthesis
# (3,494 um2 of cells and 750 um2 of the wider SRAMs): 54.0% on the site and
# row grid, at the aspect whose spine comes nearest 50 um (49.948 um).
LANE_CORE_SIZE_1 := 76.572 102.600
# Gives the hub's fence release 2.0's area (15,950 um2) in the wider die.
TOP_HUB_WEST_1 := 139

# Threshold swaps in the lane's timing repair: allowed in release 2.0,
# whose lane stays at R12's layout, and left out in release 3.0, where the
# repair after the tree swapped 16,900 cells and took the lane from 16.6% to
# 32.8% SLVT, over the 28% ceiling; sizing and buffering alone close its
# timing at 15.1% (run Q3).
LANE_SKIP_VT_SWAP_0 := 0
LANE_SKIP_VT_SWAP_1 := 1

# testbench file lists
BENCH_FILES_0 := tb/cfr_tb.f
BENCH_FILES_1 := tb/cfr_tb_parity.f

# SELECTED PRODUCT
LANE_DESIGN := $(LANE_DESIGN_$(PARITY))
TOP_DESIGN := $(TOP_DESIGN_$(PARITY))
SRAM_MACRO := $(SRAM_MACRO_$(PARITY))
PRODUCT_BUILD := $(PRODUCT_BUILD_$(PARITY))
LANE_CORE_SIZE := $(LANE_CORE_SIZE_$(PARITY))
TOP_HUB_WEST := $(TOP_HUB_WEST_$(PARITY))
BENCH_FILES := $(BENCH_FILES_$(PARITY))
LANE_SKIP_VT_SWAP := $(LANE_SKIP_VT_SWAP_$(PARITY))
export PARITY LANE_DESIGN TOP_DESIGN SRAM_MACRO
