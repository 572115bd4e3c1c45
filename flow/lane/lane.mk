LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LANE_FLOW)/../..)
include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/products.mk

LANE_BUILD := $(PRODUCT_BUILD)/lane
export LANE_BUILD
LANE_CONFIG := $(LANE_FLOW)/config.mk
LANE_WORK := $(LANE_BUILD)/flow
LANE_RESULTS := $(LANE_WORK)/results/asap7/$(LANE_DESIGN)/base
LANE_REPORTS := $(LANE_WORK)/reports/asap7/$(LANE_DESIGN)/base
LANE_VIEWS := $(LANE_BUILD)/views
LANE_FINAL := $(LANE_BUILD)/final
LANE_STAMPS := $(LANE_BUILD)/stamps

LANE_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/$(LANE_DESIGN).json))
LANE_NETLIST := $(LANE_BUILD)/synth/$(LANE_DESIGN).v
LANE_FLOW_SDC := $(PROJECT_ROOT)/constraints/cfr_lane.flow.sdc
LANE_FUNC_SDC := $(PROJECT_ROOT)/constraints/cfr_lane.func.sdc
LANE_SHIFT_SDC := $(PROJECT_ROOT)/constraints/cfr_lane.shift.sdc

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-views \
  lane-picture lane-final-picture lane-congestion lane-check lane-early lane-ci lane-equiv \
  lane-equiv-selftest FORCE

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds the hashes of the inputs, the tool versions and the settings
# given on make's command line, and is rewritten only when these differ.
LANE_STAMP_synth = $(LANE_RTL) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(LANE_FLOW_SDC)
LANE_STAMP_floorplan = $(LANE_NETLIST) $(LANE_FLOW_SDC) $(LANE_CONFIG) $(LAYOUT_TOOL_FILES) \
  $(addprefix $(LANE_FLOW)/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan_swap.tcl floorplan_report.tcl) \
  $(PROJECT_ROOT)/flow/spares.tcl
LANE_STAMP_place = $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc $(LANE_CONFIG) \
  $(addprefix $(LANE_FLOW)/,scan_stitch.tcl detail_place.tcl place_report.tcl)
LANE_STAMP_cts = $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc $(LANE_FLOW_SDC) $(LANE_CONFIG) \
  $(addprefix $(LANE_FLOW)/,cts_prepare.tcl cts_repair.tcl timing_report.tcl)
LANE_STAMP_grt = $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc $(LANE_CONFIG) \
  $(addprefix $(LANE_FLOW)/,global_route_report.tcl timing_report.tcl)
LANE_STAMP_route = $(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc $(LANE_CONFIG)
LANE_STAMP_final = $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc $(LANE_CONFIG) \
  $(addprefix $(LANE_FLOW)/,final_report.tcl timing_report.tcl)
LANE_STAMP_views = $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef $(LANE_FUNC_SDC) $(LANE_FLOW)/views.tcl
# Settings that live in this file or the product switch rather than in the
# design's settings.
LANE_SETTINGS_floorplan = LANE_CORE_SIZE=$(LANE_CORE_SIZE)
LANE_SETTINGS_cts = $(LANE_CLOCK_BUFFERS) $(LANE_CLOCK_SKEW) SKIP_VT_SWAP=$(LANE_SKIP_VT_SWAP)
LANE_SETTINGS_grt = SKIP_VT_SWAP=$(LANE_SKIP_VT_SWAP)
LANE_SETTINGS_synth = SYNTH_AIM=$(LANE_SYNTH_AIM)

$(LANE_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(LANE_STAMP_$*); echo '$(TOOL_VERSIONS)'; echo '$(filter-out PARITY=% SIGNOFF_ARGS=% DFT_% CHECK_% HANDOFF_%,$(MAKEOVERRIDES))'; \
	  $(if $(LANE_SETTINGS_$*),echo '$(LANE_SETTINGS_$*)';) } \
	  | sed 's| $(PROJECT_ROOT)/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(LANE_STAMPS)/place.sha: $(LANE_RESULTS)/2_floorplan.odb
$(LANE_STAMPS)/cts.sha: $(LANE_RESULTS)/3_place.odb
$(LANE_STAMPS)/grt.sha: $(LANE_RESULTS)/4_cts.odb
$(LANE_STAMPS)/route.sha: $(LANE_RESULTS)/5_1_grt.odb
$(LANE_STAMPS)/final.sha: $(LANE_RESULTS)/5_route.odb
$(LANE_STAMPS)/views.sha: $(LANE_FINAL)/$(LANE_DESIGN).gds
$(LANE_STAMPS)/floorplan.sha: $(LANE_NETLIST)

# SYNTHESIS
# Synthesis aims at 1.09 times the period, about the 1.1 GHz clock at which
# the lane's outline was frozen at 54% utilization. Built for 833 ps the lane
# grew to 55.5% and, after repair, 31% SLVT; the layout's repair closes the
# last 9% of the period instead (run W3).
LANE_SYNTH_AIM := 1.09
lane-synth: $(LANE_NETLIST)
$(LANE_NETLIST): export SYNTH_AIM := $(LANE_SYNTH_AIM)
$(LANE_NETLIST): $(LANE_STAMPS)/synth.sha
	$(call synthesize,$(LANE_DESIGN),$(LANE_RTL),$(LANE_FLOW_SDC),$@,$(LANE_BUILD)/synth,,)
	python3 $(LANE_FLOW)/cell_table.py $(LANE_BUILD)/synth/cells_by_module.txt \
	  > $(LANE_BUILD)/synth/cell_table.txt

# FLOORPLAN
# The stock flow takes the netlist as its first result and starts from there.
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sha
	mkdir -p $(LANE_RESULTS)
	cp $(LANE_NETLIST) $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_FLOW_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-1_synth do-floorplan)

# PLACEMENT
lane-place: $(LANE_RESULTS)/3_place.odb
$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/place.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-place)

# CLOCK TREE
# LVT buffers alone, so that every leaf keeps the root's polarity. The tree
# builder's skew is bounded, since it is otherwise spent on timing.
LANE_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
LANE_CLOCK_SKEW := 30
lane-cts: $(LANE_RESULTS)/4_cts.odb
$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-cts \
	  $(call tree_options,$(LANE_CLOCK_BUFFERS),$(LANE_CLOCK_SKEW)))
	grep -E '^(tns|wns|worst slack)' $(LANE_REPORTS)/4_cts_timing.rpt

# GLOBAL ROUTE
# The stage stops on any overflow.
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_STAMPS)/grt.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-5_1_grt)
	grep -E '^(tns|wns|worst slack)' $(LANE_REPORTS)/5_1_grt_timing.rpt

# DETAILED ROUTE AND FILL
lane-route: $(LANE_RESULTS)/5_route.odb
$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/route.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# FINAL REPORT, DEF AND GDS
# Sign-off reads the DEF and the merged GDS from the final folder.
lane-final: $(LANE_FINAL)/$(LANE_DESIGN).gds
$(LANE_FINAL)/$(LANE_DESIGN).gds: $(LANE_STAMPS)/final.sha
	$(call layout,$(LANE_CONFIG),$(LANE_WORK),do-finish do-gds)
	mkdir -p $(LANE_FINAL)
	cp $(LANE_RESULTS)/6_final.def $(LANE_FINAL)/$(LANE_DESIGN).def
	cp $(LANE_RESULTS)/6_final.gds $@
	grep -E '^(tns|wns|worst slack)' $(LANE_REPORTS)/6_final_timing.rpt

# TIMING VIEWS
# From the routed lane and its extracted wires, one session a corner, so that
# no view takes another corner's delays.
lane-views: $(LANE_VIEWS)/$(LANE_DESIGN).lef
$(LANE_VIEWS)/$(LANE_DESIGN).lef: $(LANE_STAMPS)/views.sha
	mkdir -p $(LANE_VIEWS)
	for corner in slow typical fast; do \
	  LANE_CORNER=$$corner LANE_DB=$(LANE_RESULTS)/6_final.odb LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
	  LANE_VIEWS=$(LANE_VIEWS) LANE_SDC=$(LANE_FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(LANE_FLOW)/views.tcl > $(LANE_VIEWS)/$$corner.log 2>&1 || { tail $(LANE_VIEWS)/$$corner.log; exit 1; }; \
	done

# PICTURE
lane-picture: $(LANE_RESULTS)/3_place.odb
	LANE_DEF=$(LANE_RESULTS)/3_place.def LANE_PICTURE=$(LANE_REPORTS)/3_place.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) $(LANE_FLOW)/picture.py
lane-final-picture: $(LANE_FINAL)/$(LANE_DESIGN).gds
	LANE_DEF=$(LANE_RESULTS)/6_final.def LANE_PICTURE=$(LANE_REPORTS)/6_final.png \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT_PYTHON) $(LANE_FLOW)/picture.py

# FLOORPLAN AND SCAN TARGETS
# The check must also refuse a copy of the settings that routes up to M7.
LANE_CHECK = $(OPENROAD_PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py \
  --design $(LANE_DESIGN) --sram $(SRAM_MACRO) --netlist $(LANE_NETLIST) --def $(LANE_RESULTS)/3_place.def
lane-check: $(LANE_RESULTS)/3_place.odb
	mkdir -p $(LANE_BUILD)/check
	$(LANE_CHECK) --settings $(LANE_CONFIG) > $(LANE_BUILD)/check/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|failed|met$$' $(LANE_BUILD)/check/check.log; exit $$status
	mkdir -p $(LANE_BUILD)/check_wrong
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M7/' $(LANE_CONFIG) \
	  > $(LANE_BUILD)/check_wrong/config.mk
	if $(LANE_CHECK) --settings $(LANE_BUILD)/check_wrong/config.mk > $(LANE_BUILD)/check_wrong/check.log 2>&1; then \
	  echo "the check passed a wrong settings copy"; exit 1; fi
	grep FAIL $(LANE_BUILD)/check_wrong/check.log

# EARLY SIGN-OFF
lane-early: $(LANE_RESULTS)/3_place.odb
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$(LANE_DESIGN).toml --early $(LANE_RESULTS)/3_place.def

# CI
# The flow from the netlist through global placement in a folder of its own,
# then the checks in every mode: SDC warnings, unconstrained endpoints, macro
# placement and supply pins. Any finding fails.
LANE_CI_WORK := $(LANE_BUILD)/ci
LANE_CI_RESULTS := $(LANE_CI_WORK)/results/asap7/$(LANE_DESIGN)/base
lane-ci: $(LANE_NETLIST)
	mkdir -p $(LANE_CI_RESULTS)
	cp $(LANE_NETLIST) $(LANE_CI_RESULTS)/1_2_yosys.v
	cp $(LANE_FLOW_SDC) $(LANE_CI_RESULTS)/1_2_yosys.sdc
	$(call layout,$(LANE_CONFIG),$(LANE_CI_WORK),do-1_synth do-floorplan \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp) > $(LANE_CI_WORK)/flow.log 2>&1 \
	  || { tail -30 $(LANE_CI_WORK)/flow.log; exit 1; }
	for sdc in $(LANE_FLOW_SDC) $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC); do \
	  LANE_DB=$(LANE_CI_RESULTS)/3_3_place_gp.odb LANE_SDC=$$sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) $(LANE_FLOW)/ci_checks.tcl > $(LANE_CI_WORK)/checks_$$(basename $$sdc .sdc).log 2>&1; \
	  status=$$?; grep -E 'FAIL|findings' $(LANE_CI_WORK)/checks_$$(basename $$sdc .sdc).log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# EQUIVALENCE
# The last netlist of lane-ci (scan flops, stitched chains, port and repair
# buffers, at global placement) against the RTL. scan_en is held low, and the
# scan outputs are left out on both sides, because the RTL ties them low.
LANE_EQUIV := $(LANE_BUILD)/equiv
LANE_SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib
lane_equivalence = $(call check_equivalence,$(LANE_DESIGN),$(LANE_RTL),$(1),$(LANE_BUILD)/synth/stages,$(2), \
  clk,scan_out,scan_en=0,$(LANE_SRAM_LIB))

lane-equiv: lane-ci
	mkdir -p $(LANE_EQUIV)
	LANE_DB=$(LANE_CI_RESULTS)/3_3_place_gp.odb LANE_NETLIST=$(LANE_EQUIV)/$(LANE_DESIGN).v \
	  LANE_CHECK_NETLIST=$(LANE_EQUIV)/$(LANE_DESIGN).check.v LANE_DROP_PORTS='scan_out*' \
	  $(PNR) $(LANE_FLOW)/netlist.tcl > $(LANE_EQUIV)/netlist.log 2>&1 \
	  || { tail $(LANE_EQUIV)/netlist.log; exit 1; }
	$(call lane_equivalence,$(LANE_EQUIV)/$(LANE_DESIGN).check.v,$(LANE_EQUIV)/check)

# The check must also refuse a copy in which one AND gate became an OR gate,
# and with a difference, not with no answer.
lane-equiv-selftest: lane-equiv
	mkdir -p $(LANE_EQUIV)/broken
	awk '!done && sub(/^ AND2x2_ASAP7_75t_R /, " OR2x2_ASAP7_75t_R ") { done = 1 } { print }' \
	  $(LANE_EQUIV)/$(LANE_DESIGN).check.v > $(LANE_EQUIV)/broken/$(LANE_DESIGN).v
	! cmp -s $(LANE_EQUIV)/$(LANE_DESIGN).check.v $(LANE_EQUIV)/broken/$(LANE_DESIGN).v
	status=0; $(call lane_equivalence,$(LANE_EQUIV)/broken/$(LANE_DESIGN).v,$(LANE_EQUIV)/broken/check) \
	  || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL  the broken copy ended with status $$status"; exit 1; fi

# CONGESTION
lane-congestion: $(LANE_RESULTS)/3_place.odb
	LANE_DB=$< LANE_CONGESTION=$(LANE_REPORTS)/3_place_congestion.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 \
	  $(PNR) $(LANE_FLOW)/congestion.tcl > $(LANE_REPORTS)/3_place_congestion.log 2>&1 \
	  || { tail $(LANE_REPORTS)/3_place_congestion.log; exit 1; }
	grep -A12 'Routing resources analysis\|usage' $(LANE_REPORTS)/3_place_congestion.log | head -30
