HANDOFF_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(HANDOFF_FLOW)/..)
ifndef LANE_FLOW
include $(PROJECT_ROOT)/flow/lane/lane.mk
endif
ifndef TOP_FLOW
include $(PROJECT_ROOT)/flow/top/top.mk
endif

HANDOFF := $(PROJECT_ROOT)/build/handoff
HIER_BUILD := $(PROJECT_ROOT)/build/hier
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
LANE_INSTANCES := $(addprefix u_lane,0 1 2 3 4 5 6 7)
TOP_FUNC_SDC := $(PROJECT_ROOT)/constraints/cfr_top.func.sdc
TOP_SDCS := $(foreach mode,$(HANDOFF_MODES),$(PROJECT_ROOT)/constraints/cfr_top.$(mode).sdc)
LANE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(PROJECT_ROOT)/constraints/cfr_lane.$(mode).sdc)

.PHONY: views flat-timing flat-timing-selftest target-check target-check-selftest

# HAND-OFF VIEWS
# For each level: the merged GDS, the LEF abstract, Liberty and SPEF for each
# corner, the final netlist and the constraints of each mode. ASAP7 has one
# set of extraction rules, so each corner's SPEF is the same extraction. The
# LEF is copied last and stands for the whole folder.
views: $(HANDOFF)/cfr_lane/cfr_lane.lef $(HANDOFF)/cfr_top/cfr_top.lef

$(HANDOFF)/cfr_lane/cfr_lane.lef: $(LANE_VIEWS)/cfr_lane.lef $(LANE_FINAL)/cfr_lane.gds $(LANE_SDCS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(LANE_FINAL)/cfr_lane.gds $(LANE_SDCS) $(@D)/
	cp $(LANE_RESULTS)/6_final.v $(@D)/cfr_lane.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LANE_VIEWS)/cfr_lane_$$corner.lib $(@D)/ && \
	  cp $(LANE_RESULTS)/6_final.spef $(@D)/cfr_lane_$$corner.spef || exit 1; \
	done
	cp $(LANE_VIEWS)/cfr_lane.lef $@

# The top's views are written from its routed database, one corner a
# session, with the lanes timed by their views of the same corner.
TOP_VIEWS_WORK := $(HIER_BUILD)/views
$(HANDOFF)/cfr_top/cfr_top.lef: $(TOP_FINAL)/cfr_top.gds $(LANE_VIEWS)/cfr_lane.lef $(TOP_SDCS) $(HANDOFF_FLOW)/handoff.tcl
	rm -rf $(TOP_VIEWS_WORK) $(@D)
	mkdir -p $(TOP_VIEWS_WORK) $(@D)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DESIGN=cfr_top HANDOFF_CORNER=$$corner HANDOFF_OUT=$(TOP_VIEWS_WORK) \
	  HANDOFF_DB=$(TOP_RESULTS)/6_final.odb HANDOFF_SPEF=$(TOP_RESULTS)/6_final.spef \
	  HANDOFF_SDC=$(TOP_FUNC_SDC) HANDOFF_BLOCK_VIEWS=$(LANE_VIEWS)/cfr_lane_CORNER.lib \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) $(HANDOFF_FLOW)/handoff.tcl > $(TOP_VIEWS_WORK)/$$corner.log 2>&1 \
	    || { tail $(TOP_VIEWS_WORK)/$$corner.log; exit 1; }; \
	  cp $(TOP_VIEWS_WORK)/cfr_top_$$corner.lib $(@D)/ && \
	  cp $(TOP_RESULTS)/6_final.spef $(@D)/cfr_top_$$corner.spef || exit 1; \
	done
	cp $(TOP_FINAL)/cfr_top.gds $(TOP_SDCS) $(@D)/
	cp $(TOP_RESULTS)/6_final.v $(@D)/cfr_top.v
	cp $(TOP_VIEWS_WORK)/cfr_top.lef $@

# FLAT TIMING
# The top's routed netlist with the lane's linked into every copy, each with
# its own SPEF, one session for each corner and mode. A session fails on
# negative slack, a skew over the limit, a missing input or a loaded net
# without parasitics.
FLAT_OUT := $(HIER_BUILD)/flat
FLAT_CORNERS := slow fast
FLAT_SKEW_LIMIT := 100
FLAT_TOP_SPEF = $(TOP_RESULTS)/6_final.spef
FLAT_LANE_SPEF = $(LANE_RESULTS)/6_final.spef

# $(call flat_session,corner,mode,constraints,reports,other settings)
define flat_session
rm -rf $(4) && mkdir -p $(4) && \
FLAT_DESIGN=cfr_top FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(3) FLAT_REPORTS=$(4) \
  FLAT_NETLIST=$(TOP_RESULTS)/6_final.v FLAT_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BLOCK_NETLIST=$(LANE_RESULTS)/6_final.v FLAT_BLOCK_SPEF=$(FLAT_LANE_SPEF) \
  FLAT_BLOCK_INSTANCES='$(LANE_INSTANCES)' FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
  $(PNR) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(4)/session.log 2>&1
endef

flat-timing: $(LANE_FINAL)/cfr_lane.gds $(TOP_FINAL)/cfr_top.gds
	mkdir -p $(FLAT_OUT)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    $(call flat_session,$$corner,$$mode,$(PROJECT_ROOT)/constraints/cfr_top.$$mode.sdc,$(FLAT_OUT)/$${mode}_$$corner) \
	      || status=1; \
	    sed -n '/^\(PASS\|FAIL\)  /,$$p' $(FLAT_OUT)/$${mode}_$$corner/session.log; \
	  done; \
	done > $(FLAT_OUT)/summary.txt; \
	cat $(FLAT_OUT)/summary.txt; exit $$status

# Each bad input must end its session with a failure that names it.
FLAT_BAD := $(HIER_BUILD)/bad/flat

# $(call flat_refuses,name,constraints,expected failure,other settings)
define flat_refuses
if $(call flat_session,slow,func,$(2),$(FLAT_BAD)/$(1),$(4)); then \
  echo "FAIL  flat timing passed the $(1) case"; exit 1; fi; \
grep -q '$(3)' $(FLAT_BAD)/$(1)/session.log \
  || { echo "FAIL  flat timing failed the $(1) case for another reason"; tail -3 $(FLAT_BAD)/$(1)/session.log; exit 1; }; \
echo "refused $(1): $$(grep -m1 '$(3)' $(FLAT_BAD)/$(1)/session.log | sed 's/^ *//')"
endef

flat-timing-selftest: $(LANE_FINAL)/cfr_lane.gds $(TOP_FINAL)/cfr_top.gds
	mkdir -p $(FLAT_BAD)
	awk '/^\*D_NET/ { net++; skip = net % 50 == 0 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(TOP_RESULTS)/6_final.spef > $(FLAT_BAD)/cfr_top.partial.spef
	sed 's/-period 909.09 /-period 700 /' $(TOP_FUNC_SDC) > $(FLAT_BAD)/cfr_top.fast_clock.sdc
	sed 's/-hold 8 /-hold 40 /' $(TOP_FUNC_SDC) > $(FLAT_BAD)/cfr_top.hold_margin.sdc
	! cmp -s $(FLAT_BAD)/cfr_top.fast_clock.sdc $(TOP_FUNC_SDC)
	! cmp -s $(FLAT_BAD)/cfr_top.hold_margin.sdc $(TOP_FUNC_SDC)
	@$(call flat_refuses,no_lane_spef,$(TOP_FUNC_SDC),missing input,FLAT_BLOCK_SPEF=$(FLAT_BAD)/missing.spef)
	@$(call flat_refuses,partial_top_spef,$(TOP_FUNC_SDC),without parasitics,FLAT_SPEF=$(FLAT_BAD)/cfr_top.partial.spef)
	@$(call flat_refuses,fast_clock,$(FLAT_BAD)/cfr_top.fast_clock.sdc,setup slack -)
	@$(call flat_refuses,hold_margin,$(FLAT_BAD)/cfr_top.hold_margin.sdc,hold slack -)
	@$(call flat_refuses,skew_limit,$(TOP_FUNC_SDC),ps over 10 ps,FLAT_SKEW_LIMIT=10)

# TARGET CHECKS
# Targets that sign-off does not judge, on the final layouts and the
# sign-off reports of both levels.
TARGET_CHECK = python3 $(PROJECT_ROOT)/scripts/target_check.py \
  --lane-metrics $(LANE_WORK)/logs/asap7/cfr_lane/base/2_1_floorplan.json \
  --lane-def $(LANE_FINAL)/cfr_lane.def --top-def $(TOP_FINAL)/cfr_top.def \
  --lane-lef $(LANE_VIEWS)/cfr_lane.lef --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --geometry $(PROJECT_ROOT)/flow/top/geometry.tcl \
  --lane-report $(SIGNOFF_OUT)/cfr_lane/report.json --top-report $(SIGNOFF_OUT)/cfr_top/report.json
SIGNOFF_OUT ?= $(PROJECT_ROOT)/build/signoff

target-check: $(LANE_FINAL)/cfr_lane.gds $(TOP_FINAL)/cfr_top.gds $(LANE_VIEWS)/cfr_lane.lef
	$(TARGET_CHECK)

# Each check must fail on a copy that breaks its target, under its own name.
TARGET_BAD := $(HIER_BUILD)/bad/targets

# $(call target_refuses,case,check,failing item,bad input option)
define target_refuses
$(TARGET_CHECK) --only $(2) $(4) > $(TARGET_BAD)/$(1).log 2>&1; status=$$?; \
grep '^FAIL  $(3):' $(TARGET_BAD)/$(1).log \
  || { echo "FAIL  the $(2) check passed the $(1) copy"; cat $(TARGET_BAD)/$(1).log; exit 1; }; \
[ $$status -ne 0 ] || { echo "FAIL  the $(2) check ended with 0 on the $(1) copy"; exit 1; }
endef

target-check-selftest: $(LANE_FINAL)/cfr_lane.gds $(TOP_FINAL)/cfr_top.gds $(LANE_VIEWS)/cfr_lane.lef
	mkdir -p $(TARGET_BAD)
	sed 's/"floorplan__design__instance__utilization": [0-9][0-9.]*/"floorplan__design__instance__utilization": 0.62/' \
	  $(LANE_WORK)/logs/asap7/cfr_lane/base/2_1_floorplan.json > $(TARGET_BAD)/2_1_floorplan.json
	sed 's/^\(    - u_lane1 cfr_lane + FIXED ( \)86976 /\196976 /' $(TOP_FINAL)/cfr_top.def > $(TARGET_BAD)/channel.def
	sed 's/^\(    - u_lane5 cfr_lane + FIXED ( [0-9]* [0-9]* ) \)FS ;/\1N ;/' $(TOP_FINAL)/cfr_top.def > $(TARGET_BAD)/orient.def
	awk '/^    - rot_turn\[0\] / { pin = 1 } pin && sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 59436 42 )") { pin = 0 } { print }' \
	  $(LANE_FINAL)/cfr_lane.def > $(TARGET_BAD)/pin.def
	awk '/^NETS/ { nets = 1 } nets && !done && sub(/ROUTED M5 /, "ROUTED M7 ") { done = 1 } { print }' \
	  $(LANE_FINAL)/cfr_lane.def > $(TARGET_BAD)/layer.def
	awk '/^COMPONENTS/ { cells = 1 } /^END COMPONENTS/ { cells = 0 } cells && !/FILLER|DECAP|TAPCELL/ { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' \
	  $(LANE_FINAL)/cfr_lane.def > $(TARGET_BAD)/slvt.def
	sed 's/"ir_drop_pct": [0-9][0-9.]*/"ir_drop_pct": 1.1/' $(SIGNOFF_OUT)/cfr_lane/report.json > $(TARGET_BAD)/report.json
	for copy in channel orient; do ! cmp -s $(TARGET_BAD)/$$copy.def $(TOP_FINAL)/cfr_top.def || exit 1; done
	for copy in pin layer slvt; do ! cmp -s $(TARGET_BAD)/$$copy.def $(LANE_FINAL)/cfr_lane.def || exit 1; done
	@$(call target_refuses,utilization,utilization,utilization,--lane-metrics $(TARGET_BAD)/2_1_floorplan.json)
	@$(call target_refuses,channel,channels,channels,--top-def $(TARGET_BAD)/channel.def)
	@$(call target_refuses,pin,pins,pins/lane,--lane-def $(TARGET_BAD)/pin.def)
	@$(call target_refuses,layer,layers,layers/lane,--lane-def $(TARGET_BAD)/layer.def)
	@$(call target_refuses,orient,orientations,orientations/lanes,--top-def $(TARGET_BAD)/orient.def)
	@$(call target_refuses,slvt,slvt,slvt/lane,--lane-def $(TARGET_BAD)/slvt.def)
	@$(call target_refuses,ir,ir,ir/lane,--lane-report $(TARGET_BAD)/report.json)
	@$(call target_refuses,missing,utilization,utilization,--lane-metrics $(TARGET_BAD)/missing.json)
	@echo "every bad copy refused"
