# RELEASE 1.1: OUTPUT DATA HELD AT ZERO OUTSIDE FRAMES
# Release 1.0's RTL, testbench and layout scripts stay as they are. The
# patches in eco/output_zero are applied to a copy of the sources, and the
# layout change is a script on release 1.0's routed top. Stamps and stages
# work as in top.mk.
ECO_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/output_zero/*.patch))
ECO_BUILD := $(PROJECT_ROOT)/build/eco1
ECO_SOURCES := $(ECO_BUILD)/src
ECO_DESIGN := $(PROJECT_ROOT)/designs/cfr_top_eco1.json
ECO_RTL = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))
ECO_NETLIST := $(ECO_BUILD)/synth/cfr_top.v
ECO_WORK := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/cfr_top/base
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_FINAL := $(ECO_BUILD)/final

.PHONY: eco-sources eco-synth eco-layout eco-final

STAMP_eco1_sources = $(ECO_PATCHES) $(wildcard $(addprefix $(PROJECT_ROOT)/,rtl/* model/* tb/*))
STAMP_eco1_synth = $(ECO_SOURCES)/applied.txt $(ECO_RTL) $(FLOW_SDC) $(LANE_LIBS) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
STAMP_eco1_layout = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(FUNC_SDC) $(LANE_LIBS) \
  $(addprefix $(TOP_FLOW)/,eco_output_zero.tcl global_route_prepare.tcl)
STAMP_eco1_final = $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(TOP_CONFIG) $(LANE_GDS) \
  $(addprefix $(TOP_FLOW)/,final_prepare.tcl final_report.tcl lane_gds.py) $(TIMING_HOOKS)

$(STAMPS)/eco1_synth.sha: $(ECO_SOURCES)/applied.txt | lane-views
$(STAMPS)/eco1_layout.sha: $(TOP_FINAL)/cfr_top.gds
$(STAMPS)/eco1_final.sha: $(ECO_RESULTS)/5_route.odb

# SOURCES
# rtl/, model/ and tb/ copied, and every patch applied to the copy.
eco-sources: $(ECO_SOURCES)/applied.txt
$(ECO_SOURCES)/applied.txt: $(STAMPS)/eco1_sources.sha
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/model $(PROJECT_ROOT)/tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	cd $(PROJECT_ROOT) && sha256sum $(ECO_PATCHES:$(PROJECT_ROOT)/%=%) > $@

# SYNTHESIS
# The patched RTL, synthesized as release 1.0's. Sign-off proves the ECO's
# netlist equal to it.
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco1_synth.sha | lane-views
	$(call synthesize,cfr_top,$(ECO_RTL),$(FLOW_SDC),$@,$(ECO_BUILD)/synth,cfr_lane,$(LANE_VIEWS)/cfr_lane_slow.lib)

# LAYOUT CHANGE
# The gates and buffers of the change are placed on fill and routed on the
# routed top. The result is the routed database of a second flow folder,
# whose finishing steps then run as release 1.0's did.
ECO_CELLS := ECO_OR_CELL=OR2x2_ASAP7_75t_L ECO_BUFFER_CELL=BUFx4f_ASAP7_75t_L
SETTINGS_eco1_layout = $(ECO_CELLS)
eco-layout: $(ECO_RESULTS)/5_route.odb
$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco1_layout.sha
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_BASE_DB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(FUNC_SDC) ECO_BLOCK_VIEWS=$(LANE_VIEWS)/cfr_lane_CORNER.lib \
	ECO_REPORTS=$(ECO_REPORTS) ECO_PLACED_DB=$(ECO_BUILD)/eco_placed.odb ECO_ROUTED_DB=$@.new \
	$(ECO_CELLS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) $(TOP_FLOW)/eco_output_zero.tcl > $(ECO_REPORTS)/eco.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.new $@
	grep '^ECO: ' $(ECO_REPORTS)/eco.log

# FINAL REPORT, DEF AND GDS
eco-final: $(ECO_FINAL)/cfr_top.gds
$(ECO_FINAL)/cfr_top.gds: $(STAMPS)/eco1_final.sha
	$(call layout,$(TOP_CONFIG),$(ECO_WORK),do-finish do-gds)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/cfr_top.def
	cp $(ECO_RESULTS)/6_final.gds $@
	grep -E '^(tns|wns|worst slack)' $(ECO_WORK)/reports/asap7/cfr_top/base/6_final_timing.rpt
