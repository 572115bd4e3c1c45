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

.PHONY: views views-timing views-check views-check-selftest integration-tables flat-timing flat-timing-selftest \
  target-check target-check-selftest

# HAND-OFF VIEWS
# For each level: the routed DEF, the merged GDS, the LEF abstract, Liberty
# and SPEF for each corner, the final netlist and the constraints of each
# mode. ASAP7 has one set of extraction rules, so each corner's SPEF is the
# same extraction. The LEF is copied last and stands for the whole folder.
views: $(HANDOFF)/cfr_lane/cfr_lane.lef $(HANDOFF)/cfr_top/cfr_top.lef

$(HANDOFF)/cfr_lane/cfr_lane.lef: $(LANE_VIEWS)/cfr_lane.lef $(LANE_FINAL)/cfr_lane.gds $(LANE_SDCS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(LANE_FINAL)/cfr_lane.def $(LANE_FINAL)/cfr_lane.gds $(LANE_SDCS) $(@D)/
	cp $(LANE_RESULTS)/6_final.v $(@D)/cfr_lane.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LANE_VIEWS)/cfr_lane_$$corner.lib $(@D)/ && \
	  cp $(LANE_RESULTS)/6_final.spef $(@D)/cfr_lane_$$corner.spef || exit 1; \
	done
	cp $(LANE_VIEWS)/cfr_lane.lef $@

# The top's views are written from its routed database, one corner a
# session, with the lanes timed by their views of the same corner.
TOP_VIEWS_WORK := $(PROJECT_ROOT)/build/handoff_work/views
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
	cp $(TOP_FINAL)/cfr_top.def $(TOP_FINAL)/cfr_top.gds $(TOP_SDCS) $(@D)/
	cp $(TOP_RESULTS)/6_final.v $(@D)/cfr_top.v
	cp $(TOP_VIEWS_WORK)/cfr_top.lef $@

# VIEW CHECKS
# Each view against its source: pins of the Liberty, LEF and DEF against the
# netlist's ports, arcs on every constrained port, each Liberty against the
# routed database timed at its corner, SPEF against the netlist, GDS against
# the LEF and the kit, and the notch left empty. The port figures of each
# level come from its routed database, with every output loaded by
# VIEWS_LOAD, and the view may differ from them by VIEWS_TOLERANCE, which
# covers the view's interpolation between its load points.
VIEWS_WORK := $(PROJECT_ROOT)/build/handoff_work
VIEWS_LOAD := 5
VIEWS_TOLERANCE := 2
# The top's constraints bound the resets by a maximum delay and take setup
# off the scan inputs. Its views keep those exceptions and the port figures
# do not, so these ports are left out of the timing comparison.
VIEWS_TOP_EXCEPTIONS := rst_n apb_presetn scan_in*
VIEWS_KIT_GDS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds)
SRAM_VIEW := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# $(call port_timing,corner,database,parasitics,macro views,clocks,case,table,other settings)
define port_timing
PORTS_CORNER=$(1) PORTS_DB=$(2) PORTS_SPEF=$(3) PORTS_MACRO_VIEWS='$(4)' PORTS_CLOCKS='$(5)' \
  PORTS_CASE='$(6)' PORTS_LOAD=$(VIEWS_LOAD) PORTS_OUT=$(7) PLATFORM_DIR=$(PLATFORM_DIR) $(8) \
  $(PNR) $(PROJECT_ROOT)/scripts/port_timing.tcl > $(7).log 2>&1 || { tail $(7).log; exit 1; }
endef

# $(call level_timing,design,database,parasitics,macro views,clocks,func constraints): the
# views are written in func mode, so the port figures are too.
define level_timing
mkdir -p $(VIEWS_WORK)/$(1)/func
$(call port_timing,slow,$(2),$(3),$(4),$(5),scan_en 0 test_mode 0,$(VIEWS_WORK)/$(1)/constrained.txt,PORTS_SDC=$(6))
for corner in $(HANDOFF_CORNERS); do \
  $(call port_timing,$$corner,$(2),$(3),$(4),$(5),scan_en 0 test_mode 0,$(VIEWS_WORK)/$(1)/func/$$corner.tsv) || exit 1; \
done
endef

# $(call check_views,design,views folder,other options)
check_views = $(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/check_views.py --design $(1) --views $(2) \
  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --constraints $(PROJECT_ROOT)/constraints \
  --kit-libs $(PLATFORM_DIR)/lib/NLDM --kit-gds $(VIEWS_KIT_GDS) --port-timing $(VIEWS_WORK)/$(1)/func \
  --constrained $(VIEWS_WORK)/$(1)/constrained.txt --load $(VIEWS_LOAD) --tolerance $(VIEWS_TOLERANCE) $(3)

views-timing: views
	$(call level_timing,cfr_lane,$(LANE_RESULTS)/6_final.odb,$(LANE_RESULTS)/6_final.spef,$(SRAM_VIEW),clk,$(LANE_FUNC_SDC))
	$(call level_timing,cfr_top,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef,$(LANE_VIEWS)/cfr_lane_CORNER.lib,clk apb_pclk,$(TOP_FUNC_SDC))

views-check: views-timing
	status=0; \
	$(call check_views,cfr_lane,$(HANDOFF)/cfr_lane) > $(VIEWS_WORK)/cfr_lane.check.log 2>&1 || status=1; \
	$(call check_views,cfr_top,$(HANDOFF)/cfr_top,--exceptions $(foreach port,$(VIEWS_TOP_EXCEPTIONS),'$(port)') \
	  --notch $$(tclsh $(TOP_FLOW)/geometry.tcl notch $(HANDOFF)/cfr_lane/cfr_lane.lef)) \
	  > $(VIEWS_WORK)/cfr_top.check.log 2>&1 || status=1; \
	cat $(VIEWS_WORK)/cfr_lane.check.log $(VIEWS_WORK)/cfr_top.check.log; exit $$status

# Each bad copy of the lane's views must fail under the item it breaks.
# The copies link to the good views but for the one file that is broken.
VIEWS_BAD := $(VIEWS_WORK)/bad

# $(call views_refuses,case,failing item)
define views_refuses
$(call check_views,cfr_lane,$(VIEWS_BAD)/$(1)) > $(VIEWS_BAD)/$(1).log 2>&1; status=$$?; \
grep '^FAIL  $(2):' $(VIEWS_BAD)/$(1).log \
  || { echo "FAIL  the views check passed the $(1) copy"; cat $(VIEWS_BAD)/$(1).log; exit 1; }; \
[ $$status -ne 0 ] || { echo "FAIL  the views check ended with 0 on the $(1) copy"; exit 1; }
endef

# $(call bad_copy,case,file)
define bad_copy
rm -rf $(VIEWS_BAD)/$(1) && mkdir -p $(VIEWS_BAD)/$(1) && \
for view in $(HANDOFF)/cfr_lane/*; do ln -s $$view $(VIEWS_BAD)/$(1)/; done && \
rm $(VIEWS_BAD)/$(1)/$(2)
endef

views-check-selftest: views-timing
	mkdir -p $(VIEWS_BAD)
	$(call bad_copy,lef_pin,cfr_lane.lef)
	awk '/^  PIN rot_valid$$/ { skip = 1 } !skip { print } /^  END rot_valid$$/ { skip = 0 }' \
	  $(HANDOFF)/cfr_lane/cfr_lane.lef > $(VIEWS_BAD)/lef_pin/cfr_lane.lef
	$(call bad_copy,corner,cfr_lane_slow.lib)
	cp $(HANDOFF)/cfr_lane/cfr_lane_typical.lib $(VIEWS_BAD)/corner/cfr_lane_slow.lib
	$(call bad_copy,spef_net,cfr_lane_slow.spef)
	awk '/^\*D_NET/ { net++; skip = net == 100 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(HANDOFF)/cfr_lane/cfr_lane_slow.spef > $(VIEWS_BAD)/spef_net/cfr_lane_slow.spef
	$(call bad_copy,kit_cell,cfr_lane.gds)
	$(KLAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = next(cell for cell in layout.each_cell() if "_ASAP7_75t_" in cell.name); \
	  copies = [(layer, db.Shapes()) for layer in layout.layer_indexes()]; \
	  [copy.insert(cell.shapes(layer)) for layer, copy in copies]; \
	  [cell.shapes(layer).insert(copy) for layer, copy in copies]; layout.write(sys.argv[2])' \
	  $(HANDOFF)/cfr_lane/cfr_lane.gds $(VIEWS_BAD)/kit_cell/cfr_lane.gds
	for copy in lef_pin/cfr_lane.lef corner/cfr_lane_slow.lib spef_net/cfr_lane_slow.spef; do \
	  ! cmp -s $(VIEWS_BAD)/$$copy $(HANDOFF)/cfr_lane/$$(basename $$copy) || exit 1; done
	@$(call views_refuses,lef_pin,pins/lef)
	@$(call views_refuses,corner,timing/slow)
	@$(call views_refuses,spef_net,spef/slow)
	@$(call views_refuses,kit_cell,gds/kit_cells)
	@echo "every bad copy refused"

# INTEGRATION TABLES
# The bump list of the top's floorplan and the port figures of the top's
# Liberty views, written into the integration notes with a first line that
# names their source. RUN names the layout of the views.
integration-tables: $(TOP_BUILD)/bumps.toml views
	$(if $(RUN),,$(error name the layout of the views, as in make integration-tables RUN=T4))
	{ echo '# Generated by make integration-tables from build/top/bumps.txt (scripts/bumps.tcl on the floorplan); not edited by hand,,'; \
	  echo 'net,x (um),y (um)'; awk 'NR > 1 { print $$1 "," $$2 "," $$3 }' $(TOP_BUILD)/bumps.txt; } > $(PROJECT_ROOT)/doc/bumps.csv
	python3 $(PROJECT_ROOT)/scripts/port_table.py --design cfr_top --views $(HANDOFF)/cfr_top \
	  --corners $(HANDOFF_CORNERS) --load $(VIEWS_LOAD) \
	  --note '# Generated by make integration-tables from the Liberty views of run $(RUN), with no input slew and $(VIEWS_LOAD) fF on each output; not edited by hand' \
	  > $(PROJECT_ROOT)/doc/port_timing.csv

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
