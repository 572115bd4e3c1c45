TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/products.mk

TOP_BUILD := $(PRODUCT_BUILD)/top
LANE_VIEWS := $(PRODUCT_BUILD)/lane/views
export TOP_BUILD LANE_VIEWS
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/$(TOP_DESIGN)/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_FLOW_REPORTS := $(TOP_WORK)/reports/asap7/$(TOP_DESIGN)/base
TOP_FINAL := $(TOP_BUILD)/final
STAMPS := $(TOP_BUILD)/stamps

TOP_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/$(TOP_DESIGN).json))
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP_DESIGN).v
FLOW_SDC := $(PROJECT_ROOT)/constraints/cfr_top.flow.sdc
FUNC_SDC := $(PROJECT_ROOT)/constraints/cfr_top.func.sdc
LANE_LEF := $(LANE_VIEWS)/$(LANE_DESIGN).lef
LANE_LIBS := $(addprefix $(LANE_VIEWS)/$(LANE_DESIGN)_,slow.lib typical.lib fast.lib)

TOP_DEF := $(TOP_BUILD)/place/$(TOP_DESIGN).def
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) $(LANE_LEF)

# The open tools draw the picture and check the floorplan.
OPENROAD ?= openroad -no_init -exit
OPENROAD_PYTHON ?= openroad -no_init -python -exit

.PHONY: top-synth top-floorplan top-place top-report top-picture top-bumps top-check top-early FORCE \
  top-cts top-grt top-route top-final top-signoff-bumps top-timing-signoff

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of the inputs, the tool versions and the settings
# given on make's command line, and is rewritten only when these differ.
FLOORPLAN_HOOKS := $(addprefix $(TOP_FLOW)/,geometry.tcl pins.tcl floorplan.tcl notch.tcl macros.tcl rows.tcl pdn.tcl pdn_clip.tcl) \
  $(PROJECT_ROOT)/flow/lane/scan_swap.tcl $(PROJECT_ROOT)/flow/spares.tcl
STAMP_synth = $(TOP_RTL) $(FLOW_SDC) $(LANE_LIBS) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
STAMP_floorplan = $(TOP_NETLIST) $(FLOW_SDC) $(LANE_LEF) $(LANE_LIBS) $(TOP_CONFIG) $(FLOORPLAN_HOOKS) $(LAYOUT_TOOL_FILES)
STAMP_place = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) \
  $(addprefix $(TOP_FLOW)/,regions.tcl global_place.tcl unfence.tcl scan_stitch.tcl place_repair.tcl)
STAMP_report = $(TOP_RESULTS)/3_place.odb $(FUNC_SDC) $(addprefix $(TOP_FLOW)/,place_report.tcl write_def.tcl)
STAMP_bumps = $(TOP_RESULTS)/2_floorplan.odb $(PROJECT_ROOT)/scripts/bumps.tcl
STAMP_picture = $(TOP_DEF) $(TOP_FLOW)/picture.tcl
TIMING_HOOKS := $(TOP_FLOW)/timing_report.tcl $(PROJECT_ROOT)/flow/lane/timing_report.tcl
STAMP_cts = $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(FLOW_SDC) $(TOP_CONFIG) \
  $(addprefix $(TOP_FLOW)/,cts_prepare.tcl cts_repair.tcl) $(TIMING_HOOKS)
STAMP_grt = $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_CONFIG) \
  $(addprefix $(TOP_FLOW)/,global_route_prepare.tcl global_route_report.tcl) $(TIMING_HOOKS)
STAMP_route = $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_CONFIG)
LANE_GDS := $(PRODUCT_BUILD)/lane/final/$(LANE_DESIGN).gds
STAMP_final = $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_CONFIG) $(LANE_GDS) \
  $(addprefix $(TOP_FLOW)/,final_prepare.tcl final_report.tcl lane_gds.py) $(TIMING_HOOKS)
# Settings that live in this file or the product switch rather than in the
# design's settings.
SETTINGS_floorplan = TOP_HUB_WEST=$(TOP_HUB_WEST)
SETTINGS_place = TOP_HUB_WEST=$(TOP_HUB_WEST)
SETTINGS_cts = $(TOP_CLOCK_BUFFERS) $(TOP_CLOCK_SKEW)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(STAMP_$*); echo '$(TOOL_VERSIONS)'; echo '$(filter-out PARITY=% SIGNOFF_ARGS=% DFT_% CHECK_% HANDOFF_%,$(MAKEOVERRIDES))'; \
	  $(if $(SETTINGS_$*),echo '$(SETTINGS_$*)';) } \
	  | sed 's| $(PROJECT_ROOT)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/floorplan.sha: $(TOP_NETLIST)
$(STAMPS)/place.sha: $(TOP_RESULTS)/2_floorplan.odb
$(STAMPS)/report.sha: $(TOP_RESULTS)/3_place.odb
$(STAMPS)/bumps.sha: $(TOP_RESULTS)/2_floorplan.odb
$(STAMPS)/picture.sha: $(TOP_REPORTS)/place_timing.rpt
$(STAMPS)/cts.sha: $(TOP_RESULTS)/3_place.odb
$(STAMPS)/grt.sha: $(TOP_RESULTS)/4_cts.odb
$(STAMPS)/route.sha: $(TOP_RESULTS)/5_1_grt.odb
$(STAMPS)/final.sha: $(TOP_RESULTS)/5_route.odb

# SYNTHESIS
# The lanes are black boxes, timed by their slow view.
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(STAMPS)/synth.sha
	$(call synthesize,$(TOP_DESIGN),$(TOP_RTL),$(FLOW_SDC),$@,$(TOP_BUILD)/synth,$(LANE_DESIGN),$(LANE_VIEWS)/$(LANE_DESIGN)_slow.lib)

# FLOORPLAN
# The stock flow takes the netlist as its first result and starts from there.
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
$(TOP_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),do-1_synth do-floorplan)

# PLACEMENT
top-place: $(TOP_RESULTS)/3_place.odb
$(TOP_RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),do-place)

# REPORTS
# Timing at SS and the global-route congestion of the placed top, and the
# placed layout as DEF for the open tools and sign-off.
top-report: $(TOP_REPORTS)/place_timing.rpt
$(TOP_REPORTS)/place_timing.rpt: $(STAMPS)/report.sha
	mkdir -p $(TOP_REPORTS)
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_SDC=$(FUNC_SDC) TOP_REPORTS=$(TOP_REPORTS) \
	LANE_VIEWS=$(LANE_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) $(TOP_FLOW)/place_report.tcl > $(TOP_REPORTS)/place_report.log 2>&1 || { tail $(TOP_REPORTS)/place_report.log; exit 1; }
	TOP_DB=$(TOP_RESULTS)/3_place.odb TOP_DEF=$(TOP_DEF) \
	$(PNR) $(TOP_FLOW)/write_def.tcl > $(TOP_REPORTS)/write_def.log 2>&1 || { tail $(TOP_REPORTS)/write_def.log; exit 1; }

# CLOCK TREE
# LVT buffers alone, so that every leaf keeps the root's polarity. The tree
# builder's skew is bounded, since it is otherwise spent on timing.
TOP_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
TOP_CLOCK_SKEW := 40
top-cts: $(TOP_RESULTS)/4_cts.odb
$(TOP_RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),do-cts \
	  $(call tree_options,$(TOP_CLOCK_BUFFERS),$(TOP_CLOCK_SKEW)))
	grep -E '^(tns|wns|worst slack)' $(TOP_FLOW_REPORTS)/4_cts_timing.rpt

# GLOBAL ROUTE
top-grt: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),do-5_1_grt)
	grep -E '^(tns|wns|worst slack)' $(TOP_FLOW_REPORTS)/5_1_grt_timing.rpt

# DETAILED ROUTE AND FILL
top-route: $(TOP_RESULTS)/5_route.odb
$(TOP_RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# FINAL REPORT, DEF AND GDS
# The GDS holds the lanes' own layout, merged from a copy whose kit cells
# are empty, so that the kit's cells are not drawn twice. The lane's GDS is
# read, not made, here. Sign-off reads the DEF and the merged GDS from the
# final folder.
top-final: $(TOP_FINAL)/$(TOP_DESIGN).gds
$(TOP_FINAL)/$(TOP_DESIGN).gds: $(STAMPS)/final.sha
	mkdir -p $(TOP_BUILD)/lane_gds
	$(KLAYOUT_PYTHON) $(TOP_FLOW)/lane_gds.py $(LANE_GDS) $(TOP_BUILD)/lane_gds/$(LANE_DESIGN).gds
	$(call layout,$(TOP_CONFIG),$(TOP_WORK),do-finish do-gds)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/$(TOP_DESIGN).def
	cp $(TOP_RESULTS)/6_final.gds $@
	grep -E '^(tns|wns|worst slack)' $(TOP_FLOW_REPORTS)/6_final_timing.rpt

# TIMING SIGN-OFF
# Timing, limits, clocks and routing of the final layout, between layouts.
top-timing-signoff: $(TOP_FINAL)/$(TOP_DESIGN).gds
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(TOP_DESIGN).toml --only slack,electrical,clocks,routing \
	  --out $(PRODUCT_BUILD)/signoff/top_timing -j $(THREADS)

# BUMPS
# Bump positions and their feed points on M9, for the [power] sources of the
# sign-off configuration.
top-bumps: $(TOP_BUILD)/bumps.toml
$(TOP_BUILD)/bumps.toml: $(STAMPS)/bumps.sha
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_OUT=$@ BUMPS_TABLE=$(TOP_BUILD)/bumps.txt \
	$(PNR) $(PROJECT_ROOT)/scripts/bumps.tcl > $(TOP_BUILD)/bumps.log 2>&1 || { tail $(TOP_BUILD)/bumps.log; exit 1; }

# The sign-off configuration includes the same sources from a file that is
# kept with the sources and written again whenever the floorplan changes.
top-signoff-bumps: $(PROJECT_ROOT)/signoff/$(TOP_DESIGN).bumps.toml
$(PROJECT_ROOT)/signoff/$(TOP_DESIGN).bumps.toml: $(TOP_BUILD)/bumps.toml
	{ echo '# Generated by scripts/bumps.tcl from the floorplan (make top-signoff-bumps), not edited by hand.'; \
	  grep '^#' $<; echo '[power]'; grep -v '^#' $<; } > $@

# PICTURE
top-picture: $(TOP_BUILD)/$(TOP_DESIGN)_placed.png
$(TOP_BUILD)/$(TOP_DESIGN)_placed.png: $(STAMPS)/picture.sha
	PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$(TOP_DEF) PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1 || { tail $(TOP_BUILD)/picture.log; exit 1; }

# CHECKS
# The floorplan's targets on the placed layout, and the early sign-off of
# the constraints.
top-check: $(TOP_REPORTS)/place_timing.rpt
	$(OPENROAD_PYTHON) $(PROJECT_ROOT)/scripts/check_top_floorplan.py --settings $(TOP_CONFIG) \
	  --def $(TOP_DEF) --lane-lef $(LANE_LEF) --lane $(LANE_DESIGN)

top-early: $(TOP_REPORTS)/place_timing.rpt
	cd $(PROJECT_ROOT) && signoff run signoff/$(TOP_DESIGN).toml --early $(TOP_DEF)
