# RELEASE 1.3: METAL-ONLY CHANGE OF THE TOP
# Release 1.2's RTL, testbench and layout scripts stay as they are, and make
# rebuilds its databases from them. The patches in eco/release_1_3 are
# applied to a copy of the sources, and the layout change is a script on
# release 1.2's routed top that reconnects its spare gates. Stamps and stages
# work as in top.mk.
ECO_PATCHES := $(sort $(wildcard $(PROJECT_ROOT)/eco/release_1_3/*.patch))
ECO_BUILD := $(PROJECT_ROOT)/build/eco2
ECO_SOURCES := $(ECO_BUILD)/src
ECO_DESIGN := $(PROJECT_ROOT)/designs/cfr_top_eco2.json
ECO_RTL = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN)))
ECO_NETLIST := $(ECO_BUILD)/synth/cfr_top.v
ECO_WORK := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_WORK)/results/asap7/cfr_top/base
ECO_FLOW_REPORTS := $(ECO_WORK)/reports/asap7/cfr_top/base
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_FINAL := $(ECO_BUILD)/final

.PHONY: eco-sources eco-synth eco-layout eco-final eco-sim

# A new gate takes the nearest free spare that can make it, and fails beyond
# ECO_SPARE_REACH (um): 60 um holds two spare groups on the 22 um grid in
# every direction. A substitute kind (a NOR2 made from an AOI21, say) counts
# as ECO_SUBSTITUTE_COST (um) further away than the named kind.
ECO_SPARE_REACH := 60
ECO_SUBSTITUTE_COST := 8

# A new branch longer than this (um, driver to load) gets a spare buffer
# halfway along it.
ECO_LONG_NET := 30

STAMP_eco2_sources = $(ECO_PATCHES) $(wildcard $(addprefix $(PROJECT_ROOT)/,rtl/* model/* tb/*))
STAMP_eco2_synth = $(ECO_SOURCES)/applied.txt $(ECO_RTL) $(FLOW_SDC) $(LANE_LIBS) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk
STAMP_eco2_layout = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(FUNC_SDC) \
  $(LANE_LIBS) $(addprefix $(TOP_FLOW)/,eco_spares.tcl eco_common.tcl top_corners.tcl)
STAMP_eco2_final = $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc $(TOP_CONFIG) $(LANE_GDS) \
  $(addprefix $(TOP_FLOW)/,final_prepare.tcl final_report.tcl lane_gds.py) $(TIMING_HOOKS)
SETTINGS_eco2_layout = ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_SUBSTITUTE_COST=$(ECO_SUBSTITUTE_COST) ECO_LONG_NET=$(ECO_LONG_NET)

$(STAMPS)/eco2_synth.sha: $(ECO_SOURCES)/applied.txt | lane-views
$(STAMPS)/eco2_layout.sha: $(TOP_FINAL)/cfr_top.gds
$(STAMPS)/eco2_final.sha: $(ECO_RESULTS)/5_route.odb

# SOURCES
# rtl/, model/ and tb/ copied, and every patch applied to the copy.
# $(call apply_patches,source folder,patches)
define apply_patches
rm -rf $(1)
mkdir -p $(1)
cp -r $(PROJECT_ROOT)/rtl $(PROJECT_ROOT)/model $(PROJECT_ROOT)/tb $(1)/
for patch in $(2); do \
  patch -p1 --no-backup-if-mismatch --forward -d $(1) < $$patch || exit 1; \
done
cd $(PROJECT_ROOT) && sha256sum $(2:$(PROJECT_ROOT)/%=%) > $(1)/applied.txt
endef

eco-sources: $(ECO_SOURCES)/applied.txt
$(ECO_SOURCES)/applied.txt: $(STAMPS)/eco2_sources.sha
	$(call apply_patches,$(ECO_SOURCES),$(ECO_PATCHES))

# SIMULATION
# Every run of the patched testbench on the patched RTL.
eco-sim: $(ECO_SOURCES)/applied.txt
	cd $(ECO_SOURCES) && $(call simulate_bench,$(ECO_DESIGN),$(ECO_BUILD)/sim)

# SYNTHESIS
# The patched RTL, synthesized as release 1.2's. Sign-off proves the ECO's
# netlist equal to it.
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco2_synth.sha | lane-views
	$(call synthesize,cfr_top,$(ECO_RTL),$(FLOW_SDC),$@,$(ECO_BUILD)/synth,cfr_lane,$(LANE_VIEWS)/cfr_lane_slow.lib)

# LAYOUT CHANGE
# The spare gates are reconnected and only the nets whose pins changed are
# routed again. The result is the routed database of a second flow folder,
# whose finishing steps then run as release 1.2's did.
eco-layout: $(ECO_RESULTS)/5_route.odb
$(ECO_RESULTS)/5_route.odb: $(STAMPS)/eco2_layout.sha
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_BASE_DB=$(TOP_RESULTS)/6_final.odb ECO_BASE_SPEF=$(TOP_RESULTS)/6_final.spef ECO_SDC=$(FUNC_SDC) \
	ECO_BLOCK_VIEWS=$(LANE_VIEWS)/cfr_lane_CORNER.lib ECO_REPORTS=$(ECO_REPORTS) \
	ECO_CONNECTED_DB=$(ECO_BUILD)/eco_connected.odb ECO_ROUTED_DB=$@.new ECO_SPARE_REACH=$(ECO_SPARE_REACH) ECO_SUBSTITUTE_COST=$(ECO_SUBSTITUTE_COST) ECO_LONG_NET=$(ECO_LONG_NET) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) $(TOP_FLOW)/eco_spares.tcl > $(ECO_REPORTS)/eco.log 2>&1 || { grep -E '^ECO' $(ECO_REPORTS)/eco.log; tail -5 $(ECO_REPORTS)/eco.log; exit 1; }
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.new $@
	grep '^ECO: ' $(ECO_REPORTS)/eco.log

# FINAL REPORT, DEF AND GDS
eco-final: $(ECO_FINAL)/cfr_top.gds
$(ECO_FINAL)/cfr_top.gds: $(STAMPS)/eco2_final.sha
	$(call layout,$(TOP_CONFIG),$(ECO_WORK),do-finish do-gds)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/cfr_top.def
	cp $(ECO_RESULTS)/6_final.gds $@
	grep -E '^(tns|wns|worst slack)' $(ECO_FLOW_REPORTS)/6_final_timing.rpt

# SELF-TEST
# The stage must stop, and say why, on a base whose word_first register has
# another name and on a reach that holds no spare.
ECO_BAD := $(ECO_BUILD)/bad

# $(call eco_refuses,case,stage script,base database folder,constraints,reach,expected failure,folder)
define eco_refuses
mkdir -p $(7)/$(1)
if ECO_BASE_DB=$(3)/6_final.odb ECO_BASE_SPEF=$(3)/6_final.spef ECO_SDC='$(4)' \
  ECO_BLOCK_VIEWS=$(LANE_VIEWS)/cfr_lane_CORNER.lib ECO_REPORTS=$(7)/$(1) \
  ECO_CONNECTED_DB=$(7)/$(1)/connected.odb ECO_ROUTED_DB=$(7)/$(1)/routed.odb \
  ECO_SPARE_REACH=$(5) ECO_SUBSTITUTE_COST=$(ECO_SUBSTITUTE_COST) ECO_LONG_NET=$(ECO_LONG_NET) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) $(2) > $(7)/$(1)/eco.log 2>&1; then \
  echo "FAIL  the ECO stage passed the $(1) case"; exit 1; fi; \
grep -q '^ECO FAILED: $(6)' $(7)/$(1)/eco.log \
  || { echo "FAIL  the ECO stage failed the $(1) case for another reason"; tail -3 $(7)/$(1)/eco.log; exit 1; }; \
echo "refused $(1): $$(grep -m1 '^ECO FAILED' $(7)/$(1)/eco.log)"
endef

.PHONY: eco-selftest
eco-selftest: $(TOP_FINAL)/cfr_top.gds
	mkdir -p $(ECO_BAD)/renamed
	printf 'read_db %s\n[[ord::get_db_block] findInst {%s}] rename u_distributor.word_start\nwrite_db %s\n' \
	  $(TOP_RESULTS)/6_final.odb 'u_distributor.word_first$$_DFF_P_' $(ECO_BAD)/renamed/6_final.odb > $(ECO_BAD)/rename.tcl
	ln -sf $(TOP_RESULTS)/6_final.spef $(ECO_BAD)/renamed/6_final.spef
	$(PNR) $(ECO_BAD)/rename.tcl > $(ECO_BAD)/rename.log 2>&1 || { tail $(ECO_BAD)/rename.log; exit 1; }
	@$(call eco_refuses,renamed_register,$(TOP_FLOW)/eco_spares.tcl,$(ECO_BAD)/renamed,$(FUNC_SDC),$(ECO_SPARE_REACH),register u_distributor.word_first matches 0 cells,$(ECO_BAD))
	@$(call eco_refuses,no_spare_in_reach,$(TOP_FLOW)/eco_spares.tcl,$(TOP_RESULTS),$(FUNC_SDC),1,nearest spare,$(ECO_BAD))

# SUSTAINED WORKLOAD POWER
# Release 1.3's power on the sustained workload instead of the virus, once,
# for the integration notes. Each check is run alone, so its verdict is
# partial. The top's run counts every lane at the power of the lane's own
# sign-off run, so the slice's figure is the top's logic plus eight lanes at
# the workload.
.PHONY: eco-workload-power
eco-workload-power: $(ECO_FINAL)/cfr_top.gds $(ECO_NETLIST)
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/cfr_lane.toml --only power -D workload=workload \
	  --out $(SIGNOFF_OUT)/cfr_lane-workload -j $(SIGNOFF_CORES)
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/cfr_top_eco2.toml --only power -D workload=workload \
	  --out $(SIGNOFF_OUT)/cfr_top-eco2-workload -j $(SIGNOFF_CORES)
	python3 -c 'import json, sys; \
	lane = json.load(open(sys.argv[1]))["figures"]["power_mw"]; top = json.load(open(sys.argv[2]))["figures"]; \
	logic = top["power_mw"] - top["macro_power_mw"]; \
	print("workload power: lane %.2f mW, top logic %.2f mW, slice %.2f mW" % (lane, logic, logic + 8 * lane))' \
	  $(SIGNOFF_OUT)/cfr_lane-workload/report.json $(SIGNOFF_OUT)/cfr_top-eco2-workload/report.json

# BENCH ON RELEASE 1.2
# Release 1.3's testbench on release 1.2's unpatched RTL. The runs that hold
# the new checks must fail, and each new check must be among the errors. The
# error limits are raised so that no check hides behind an earlier one.
# CHECK_ON_BASE_RTL=build/eco2/src/rtl gives the patched RTL, on which this
# check must fail.
ECO_ON_BASE := $(ECO_BUILD)/on_base
CHECK_ON_BASE_RTL ?= $(PROJECT_ROOT)/rtl
ECO_ON_BASE_ERRORS := 'register 000 reads 43465231, expected 43465232' \
  'first access after APB reset: pslverr 0 data 43465231' \
  'read of unused address 028 ended with pslverr' 'write of unused address 02c ended with pslverr' \
  'does not match the model' 'register 00c reads 00000002, expected 00000003' \
  'STATUS shows 0 frames buffered'

.PHONY: eco-bench-on-base
eco-bench-on-base: $(ECO_SOURCES)/applied.txt
	rm -rf $(ECO_ON_BASE)
	mkdir -p $(ECO_ON_BASE)
	cp -r $(CHECK_ON_BASE_RTL) $(PROJECT_ROOT)/model $(ECO_SOURCES)/tb $(ECO_ON_BASE)/
	cd $(ECO_ON_BASE) && { \
	  $(call simulate_run,+test=settings +then=stray +max_errors=1000 +max_bad_frames=1000,settings_stray.log); \
	  $(call simulate_run,+test=apb_reset +then=unused +max_errors=1000 +max_bad_frames=1000,apb_reset_unused.log); \
	  true; }
	@for log in settings_stray apb_reset_unused; do \
	  grep -q '^BENCH FAIL' $(ECO_ON_BASE)/$$log.log || { echo "FAIL  $$log did not fail on release 1.2's RTL"; exit 1; }; \
	done
	@for error in $(ECO_ON_BASE_ERRORS); do \
	  grep -q "$$error" $(ECO_ON_BASE)/*.log || { echo "FAIL  no error '$$error' on release 1.2's RTL"; exit 1; }; \
	  echo "failed on release 1.2: $$(grep -h -m1 "$$error" $(ECO_ON_BASE)/*.log | head -1)"; \
	done
