# RELEASE 1.4: SECOND METAL-ONLY CHANGE OF THE TOP
# Release 1.4 is release 1.3 with the patches of eco/release_1_4 applied on
# top of release 1.3's, and its layout is release 1.3's routed top with more
# spare gates reconnected by flow/top/eco_reset.tcl. Release 1.2 stays the
# frozen base of both. Stamps and stages work as in top.mk.
ECO3_PATCHES := $(ECO_PATCHES) $(sort $(wildcard $(PROJECT_ROOT)/eco/release_1_4/*.patch))
ECO3_BUILD := $(PROJECT_ROOT)/build/eco3
ECO3_SOURCES := $(ECO3_BUILD)/src
ECO3_DESIGN := $(PROJECT_ROOT)/designs/cfr_top_eco3.json
ECO3_RTL = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO3_DESIGN)))
ECO3_NETLIST := $(ECO3_BUILD)/synth/cfr_top.v
ECO3_WORK := $(ECO3_BUILD)/flow
ECO3_RESULTS := $(ECO3_WORK)/results/asap7/cfr_top/base
ECO3_FLOW_REPORTS := $(ECO3_WORK)/reports/asap7/cfr_top/base
ECO3_REPORTS := $(ECO3_BUILD)/reports
ECO3_FINAL := $(ECO3_BUILD)/final
ECO3_BAD := $(ECO3_BUILD)/bad

# Release 1.4's func constraints are release 1.2's and the lines that bound
# the resets' way to the ready ports.
ECO3_SDC_EXTRA := $(PROJECT_ROOT)/constraints/cfr_top.func.release_1_4.sdc
ECO3_SDC := $(FUNC_SDC) $(ECO3_SDC_EXTRA)

# The checks and views that read one file a mode take release 1.4's func
# constraints joined into one file.
ECO3_CONSTRAINTS := $(ECO3_BUILD)/constraints
$(ECO3_CONSTRAINTS)/cfr_top.func.sdc: $(ECO3_SDC)
	mkdir -p $(@D)
	cat $(ECO3_SDC) > $@
$(ECO3_CONSTRAINTS)/cfr_top.shift.sdc: $(PROJECT_ROOT)/constraints/cfr_top.shift.sdc
	mkdir -p $(@D)
	cp $< $@

.PHONY: eco3-sources eco3-sim eco3-synth eco3-layout eco3-final eco3-selftest eco3-bench-on-1-3 eco3-reset-random \
  eco3-reset-times

STAMP_eco3_sources = $(ECO3_PATCHES) $(wildcard $(addprefix $(PROJECT_ROOT)/,rtl/* model/* tb/*))
STAMP_eco3_synth = $(ECO3_SOURCES)/applied.txt $(ECO3_RTL) $(FLOW_SDC) $(LANE_LIBS) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
STAMP_eco3_layout = $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.spef $(ECO3_SDC) \
  $(LANE_LIBS) $(addprefix $(TOP_FLOW)/,eco_reset.tcl eco_common.tcl top_corners.tcl)
STAMP_eco3_final = $(ECO3_RESULTS)/5_route.odb $(ECO3_RESULTS)/5_route.sdc $(TOP_CONFIG) $(LANE_GDS) \
  $(addprefix $(TOP_FLOW)/,final_prepare.tcl final_report.tcl lane_gds.py) $(TIMING_HOOKS) \
  $(PROJECT_ROOT)/scripts/rerouted_nets.py $(ECO_FINAL)/cfr_top.def
SETTINGS_eco3_layout = ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_SUBSTITUTE_COST=$(ECO_SUBSTITUTE_COST) ECO_LONG_NET=$(ECO_LONG_NET)

$(STAMPS)/eco3_synth.sha: $(ECO3_SOURCES)/applied.txt | lane-views
$(STAMPS)/eco3_layout.sha: $(ECO_FINAL)/cfr_top.gds
$(STAMPS)/eco3_final.sha: $(ECO3_RESULTS)/5_route.odb

# SOURCES
eco3-sources: $(ECO3_SOURCES)/applied.txt
$(ECO3_SOURCES)/applied.txt: $(STAMPS)/eco3_sources.sha
	$(call apply_patches,$(ECO3_SOURCES),$(ECO3_PATCHES))

# SIMULATION
eco3-sim: $(ECO3_SOURCES)/applied.txt
	cd $(ECO3_SOURCES) && $(call simulate_bench,$(ECO3_DESIGN),$(ECO3_BUILD)/sim)

# RESETS FROM A RANDOM START
# The reset runs of release 1.4's bench, each at the resets' minimum
# lengths, from three random two-state starts of the top's registers.
ECO3_RANDOM_RUNS := core_reset apb_reset both_resets reset_in_traffic reset_in_access reset_in_bist core_down_access
ECO3_RANDOM_SEEDS := 1 2 3
eco3-reset-random: $(ECO3_SOURCES)/applied.txt
	rm -rf $(ECO3_BUILD)/random
	mkdir -p $(ECO3_BUILD)/random
	cd $(ECO3_SOURCES) && for test in $(ECO3_RANDOM_RUNS); do for seed in $(ECO3_RANDOM_SEEDS); do \
	  log=$(ECO3_BUILD)/random/$${test}_$$seed.log; \
	  $(call simulate_random_start,$$seed,cfr_top,+test=$$test +seed=$$seed,$$log); \
	  last=$$(tail -n 1 $$log); echo "$$test from random start $$seed: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || exit 1; \
	done; done

# SYNTHESIS
eco3-synth: $(ECO3_NETLIST)
$(ECO3_NETLIST): $(STAMPS)/eco3_synth.sha | lane-views
	$(call synthesize,cfr_top,$(ECO3_RTL),$(FLOW_SDC),$@,$(ECO3_BUILD)/synth,cfr_lane,$(LANE_VIEWS)/cfr_lane_slow.lib)

# LAYOUT CHANGE
# Release 1.3's final top is the base. The flow's constraints of the finishing
# steps get release 1.4's lines, after the helper that names cells in them.
eco3-layout: $(ECO3_RESULTS)/5_route.odb
$(ECO3_RESULTS)/5_route.odb: $(STAMPS)/eco3_layout.sha
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS)
	ECO_BASE_DB=$(ECO_RESULTS)/6_final.odb ECO_BASE_SPEF=$(ECO_RESULTS)/6_final.spef ECO_SDC='$(ECO3_SDC)' \
	ECO_BLOCK_VIEWS=$(LANE_VIEWS)/cfr_lane_CORNER.lib ECO_REPORTS=$(ECO3_REPORTS) \
	ECO_CONNECTED_DB=$(ECO3_BUILD)/eco_connected.odb ECO_ROUTED_DB=$@.new ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_SUBSTITUTE_COST=$(ECO_SUBSTITUTE_COST) ECO_LONG_NET=$(ECO_LONG_NET) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) $(TOP_FLOW)/eco_reset.tcl > $(ECO3_REPORTS)/eco.log 2>&1 || { grep -E '^ECO' $(ECO3_REPORTS)/eco.log; tail -5 $(ECO3_REPORTS)/eco.log; exit 1; }
	{ cat $(ECO_RESULTS)/6_final.sdc; sed -n '/^proc unit_cells/,/^}/p' $(FUNC_SDC); cat $(ECO3_SDC_EXTRA); } > $(ECO3_RESULTS)/5_route.sdc
	mv $@.new $@
	grep '^ECO: ' $(ECO3_REPORTS)/eco.log

# FINAL REPORT, DEF AND GDS
# The nets routed differently from release 1.3 are counted from the two
# final DEFs.
eco3-final: $(ECO3_FINAL)/cfr_top.gds
$(ECO3_FINAL)/cfr_top.gds: $(STAMPS)/eco3_final.sha
	$(call layout,$(TOP_CONFIG),$(ECO3_WORK),do-finish do-gds)
	mkdir -p $(ECO3_FINAL)
	cp $(ECO3_RESULTS)/6_final.def $(ECO3_FINAL)/cfr_top.def
	cd $(PROJECT_ROOT) && python3 scripts/rerouted_nets.py build/eco2/final/cfr_top.def build/eco3/final/cfr_top.def \
	  > $(ECO3_REPORTS)/rerouted_vs_1_3.txt
	tail -1 $(ECO3_REPORTS)/rerouted_vs_1_3.txt
	cp $(ECO3_RESULTS)/6_final.gds $@
	grep -E '^(tns|wns|worst slack)' $(ECO3_FLOW_REPORTS)/6_final_timing.rpt

# TIMES FROM THE RESET PINS
# The specification states the time from each reset pin to its gated port,
# from the sign-off timing at SS. Sign-off holds the bounds; this gives the
# figures, with the sign-off run's own extraction.
# $(call reset_times,database)
define reset_times
RESET_DB=$(1) PLATFORM_DIR=$(PLATFORM_DIR) RESET_BLOCK_VIEWS=$(LANE_VIEWS)/cfr_lane_CORNER.lib \
  RESET_SDC='$(ECO3_SDC)' RESET_PARASITICS=$(SIGNOFF_OUT)/cfr_top-eco3/parasitics \
  $(PNR) $(PROJECT_ROOT)/scripts/reset_times.tcl
endef

eco3-reset-times: $(ECO3_FINAL)/cfr_top.gds
	$(call reset_times,$(ECO3_RESULTS)/6_final.odb) > $(ECO3_REPORTS)/reset_times.log 2>&1 \
	  || { tail -3 $(ECO3_REPORTS)/reset_times.log; exit 1; }
	grep ' ps, slack ' $(ECO3_REPORTS)/reset_times.log

# SELF-TEST
# The stage must stop, and say why, on a base whose ready register has
# another name and on a reach that holds no spare. The reset times must fail
# on release 1.3's top, which has no path from rst_n to sym_ready.
eco3-selftest: $(ECO_FINAL)/cfr_top.gds
	mkdir -p $(ECO3_BAD)/renamed
	printf 'read_db %s\n[[ord::get_db_block] findInst {%s}] rename u_distributor.ready_held\nwrite_db %s\n' \
	  $(ECO_RESULTS)/6_final.odb 'u_distributor.sym_ready$$_DFF_P_' $(ECO3_BAD)/renamed/6_final.odb > $(ECO3_BAD)/rename.tcl
	ln -sf $(ECO_RESULTS)/6_final.spef $(ECO3_BAD)/renamed/6_final.spef
	$(PNR) $(ECO3_BAD)/rename.tcl > $(ECO3_BAD)/rename.log 2>&1 || { tail $(ECO3_BAD)/rename.log; exit 1; }
	@$(call eco_refuses,renamed_register,$(TOP_FLOW)/eco_reset.tcl,$(ECO3_BAD)/renamed,$(ECO3_SDC),$(ECO_SPARE_REACH),register u_distributor.sym_ready matches 0 cells,$(ECO3_BAD))
	@$(call eco_refuses,no_spare_in_reach,$(TOP_FLOW)/eco_reset.tcl,$(ECO_RESULTS),$(ECO3_SDC),1,nearest spare,$(ECO3_BAD))
	@if $(call reset_times,$(ECO_RESULTS)/6_final.odb) > $(ECO3_BAD)/reset_times.log 2>&1; then \
	  echo "FAIL  the reset times passed release 1.3's top"; exit 1; fi; \
	grep -q '0 paths from rst_n to sym_ready' $(ECO3_BAD)/reset_times.log \
	  || { echo "FAIL  the reset times failed on release 1.3's top for another reason"; tail -3 $(ECO3_BAD)/reset_times.log; exit 1; }; \
	echo "refused release 1.3's top: $$(grep -m1 -o '0 paths from rst_n to sym_ready.*' $(ECO3_BAD)/reset_times.log)"

# BENCH ON RELEASE 1.3
# Release 1.4's testbench on release 1.3's RTL. The runs that hold the new
# checks must fail, and each new check must be among the errors. The error
# limits are raised so that no check hides behind an earlier one.
# CHECK_ON_1_3_RTL=build/eco3/src/rtl gives release 1.4's RTL, on which this
# check must fail.
ECO3_ON_1_3 := $(ECO3_BUILD)/on_1_3
CHECK_ON_1_3_RTL ?= $(ECO_SOURCES)/rtl
ECO3_ON_1_3_LOGS := reset_in_traffic reset_in_access core_down_access
ECO3_ON_1_3_ERRORS := 'word transferred at a clk edge with rst_n low' \
  '4 words transferred in a core reset at word 255' \
  'APB access completed at an apb_pclk edge with apb_presetn low' \
  'completed at apb_pclk edge -3 counted from apb_presetn rising' \
  'CLIP_LEVEL read with its access phase after edge E completed at edge E+1, expected E+2' \
  'STATUS read with its access phase after edge E ended without pslverr' \
  'BIST start with its access phase after edge E ran after the core reset'

eco3-bench-on-1-3: $(ECO3_SOURCES)/applied.txt $(ECO_SOURCES)/applied.txt
	rm -rf $(ECO3_ON_1_3)
	mkdir -p $(ECO3_ON_1_3)
	cp -r $(CHECK_ON_1_3_RTL) $(ECO3_SOURCES)/model $(ECO3_SOURCES)/tb $(ECO3_ON_1_3)/
	cd $(ECO3_ON_1_3) && { \
	  $(call simulate_run,+test=core_reset +then=reset_in_traffic +max_errors=1000 +max_bad_frames=1000,reset_in_traffic.log); \
	  $(call simulate_run,+test=both_resets +seed=1 +then=reset_in_access +max_errors=1000 +max_bad_frames=1000,reset_in_access.log); \
	  $(call simulate_run,+test=backtoback +then=core_down_access +max_errors=1000 +max_bad_frames=1000,core_down_access.log); \
	  true; }
	@for log in $(ECO3_ON_1_3_LOGS); do \
	  grep -q '^BENCH FAIL' $(ECO3_ON_1_3)/$$log.log || { echo "FAIL  $$log did not fail on release 1.3's RTL"; exit 1; }; \
	done
	@for error in $(ECO3_ON_1_3_ERRORS); do \
	  grep -q "$$error" $(ECO3_ON_1_3)/*.log || { echo "FAIL  no error '$$error' on release 1.3's RTL"; exit 1; }; \
	  echo "failed on release 1.3: $$(grep -h -m1 "$$error" $(ECO3_ON_1_3)/*.log | head -1)"; \
	done
