HANDOFF_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(HANDOFF_FLOW)/..)
ifndef LANE_FLOW
include $(PROJECT_ROOT)/flow/lane/lane.mk
endif
ifndef TOP_FLOW
include $(PROJECT_ROOT)/flow/top/top.mk
endif

HANDOFF := $(PRODUCT_BUILD)/handoff
HIER_BUILD := $(PRODUCT_BUILD)/hier
HANDOFF_CORNERS := slow typical fast
HANDOFF_SHIFT_CORNERS := slow fast
HANDOFF_MODES := func shift
LANE_INSTANCES := $(addprefix u_lane,0 1 2 3 4 5 6 7)
TOP_FUNC_SDC := $(PROJECT_ROOT)/constraints/cfr_top.func.sdc
LANE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(PROJECT_ROOT)/constraints/cfr_lane.$(mode).sdc)
SRAM_VIEW := $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib
# Both products read the same constraint files, named after release 2.0's
# levels.
SDC_STEM_$(LANE_DESIGN) := cfr_lane
SDC_STEM_$(TOP_DESIGN) := cfr_top

.PHONY: product-views views-timing product-views-check views-check-selftest integration-tables flat-timing flat-timing-selftest \
  target-check target-check-selftest

# TOPS
# Each name is a folder of views, written from the routed database, the final
# layout and the constraints of that top.
HANDOFF_TOPS ?= $(TOP_DESIGN)
HANDOFF_RESULTS_$(TOP_DESIGN) := $(TOP_RESULTS)
HANDOFF_FINAL_$(TOP_DESIGN) := $(TOP_FINAL)
HANDOFF_CONSTRAINTS_$(TOP_DESIGN) := $(PROJECT_ROOT)/constraints

# HAND-OFF VIEWS
# For each level: the routed DEF, the merged GDS, the LEF abstract, Liberty
# for each corner in func mode and for SS and FF in shift mode, SPEF for each
# corner, the final netlist and the constraints of each mode. ASAP7 has one
# set of extraction rules, so each corner's SPEF is the same extraction.
# The constraints are written by the timer from the project's, with every
# port budget as a number against its clock, so that they read without the
# sign-off command's helper. The LEF is copied last and stands for the whole
# folder.
product-views:

VIEWS_WORK := $(PRODUCT_BUILD)/handoff_work
HANDOFF_SCRIPTS := $(HANDOFF_FLOW)/handoff.tcl $(HANDOFF_FLOW)/write_sdc.tcl
LANE_BLOCK_VIEWS := $(SRAM_VIEW)
TOP_BLOCK_VIEWS := $(LANE_VIEWS)/$(LANE_DESIGN)_CORNER.lib

# $(call handoff_session,script,design,work folder,log,database folder,block views,other settings)
define handoff_session
HANDOFF_DESIGN=$(2) HANDOFF_OUT=$(3) HANDOFF_DB=$(5)/6_final.odb HANDOFF_SPEF=$(5)/6_final.spef \
  HANDOFF_BLOCK_VIEWS='$(6)' PLATFORM_DIR=$(PLATFORM_DIR) $(7) \
  $(PNR) $(1) > $(3)/$(4).log 2>&1 || { tail $(3)/$(4).log; exit 1; }
endef

# $(call write_libraries,design,work folder,database folder,block views,mode,corners,constraints folder):
# one session a corner.
define write_libraries
for corner in $(6); do \
  $(call handoff_session,$(HANDOFF_FLOW)/handoff.tcl,$(1),$(2),$(5)_$$corner,$(3),$(4),HANDOFF_MODE=$(5) \
    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(7)/$(SDC_STEM_$(1)).$(5).sdc); \
done
endef

# The plain constraints are written for SS (LEVEL.MODE.sdc) and for FF
# (LEVEL.MODE.fast.sdc).
HANDOFF_SDC_CORNERS := slow fast

# $(call write_constraints,design,work folder,database folder,block views,constraints folder)
define write_constraints
for mode in $(HANDOFF_MODES); do \
  for corner in $(HANDOFF_SDC_CORNERS); do \
    $(call handoff_session,$(HANDOFF_FLOW)/write_sdc.tcl,$(1),$(2),sdc_$${mode}_$$corner,$(3),$(4),HANDOFF_MODE=$$mode \
      HANDOFF_CORNER=$$corner HANDOFF_SDC=$(5)/$(SDC_STEM_$(1)).$$mode.sdc); \
  done; \
done
endef

# The lane's func views and abstract come from the lane's flow. Its shift
# views are written here from its routed database, as the top's are.
product-views: $(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN).lef
$(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN).lef: $(LANE_VIEWS)/$(LANE_DESIGN).lef $(LANE_FINAL)/$(LANE_DESIGN).gds $(LANE_SDCS) $(HANDOFF_SCRIPTS)
	rm -rf $(VIEWS_WORK)/views/$(LANE_DESIGN) $(@D)
	mkdir -p $(VIEWS_WORK)/views/$(LANE_DESIGN) $(@D)
	$(call write_libraries,$(LANE_DESIGN),$(VIEWS_WORK)/views/$(LANE_DESIGN),$(LANE_RESULTS),$(LANE_BLOCK_VIEWS),shift,$(HANDOFF_SHIFT_CORNERS),$(PROJECT_ROOT)/constraints)
	$(call write_constraints,$(LANE_DESIGN),$(VIEWS_WORK)/views/$(LANE_DESIGN),$(LANE_RESULTS),$(LANE_BLOCK_VIEWS),$(PROJECT_ROOT)/constraints)
	cp $(VIEWS_WORK)/views/$(LANE_DESIGN)/*.lib $(VIEWS_WORK)/views/$(LANE_DESIGN)/*.sdc $(@D)/
	cp $(LANE_FINAL)/$(LANE_DESIGN).def $(LANE_FINAL)/$(LANE_DESIGN).gds $(@D)/
	cp $(LANE_RESULTS)/6_final.v $(@D)/$(LANE_DESIGN).v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(LANE_VIEWS)/$(LANE_DESIGN)_$$corner.lib $(@D)/ && \
	  cp $(LANE_RESULTS)/6_final.spef $(@D)/$(LANE_DESIGN)_$$corner.spef || exit 1; \
	done
	cp $(LANE_VIEWS)/$(LANE_DESIGN).lef $@

# Each top's views are written from its routed database, one corner a
# session, with the lanes timed by their views of the same corner.
# $(call top_views,views folder name,database folder,final layout folder,constraints folder)
define top_views
product-views: $(HANDOFF)/$(1)/$(TOP_DESIGN).lef
$(HANDOFF)/$(1)/$(TOP_DESIGN).lef: $(3)/$(TOP_DESIGN).gds $(LANE_VIEWS)/$(LANE_DESIGN).lef $(foreach mode,$(HANDOFF_MODES),$(4)/$(SDC_STEM_$(TOP_DESIGN)).$(mode).sdc) $(HANDOFF_SCRIPTS)
	rm -rf $(VIEWS_WORK)/views/$(1) $$(@D)
	mkdir -p $(VIEWS_WORK)/views/$(1) $$(@D)
	$$(call write_libraries,$(TOP_DESIGN),$(VIEWS_WORK)/views/$(1),$(2),$(TOP_BLOCK_VIEWS),func,$(HANDOFF_CORNERS),$(4))
	$$(call write_libraries,$(TOP_DESIGN),$(VIEWS_WORK)/views/$(1),$(2),$(TOP_BLOCK_VIEWS),shift,$(HANDOFF_SHIFT_CORNERS),$(4))
	$$(call write_constraints,$(TOP_DESIGN),$(VIEWS_WORK)/views/$(1),$(2),$(TOP_BLOCK_VIEWS),$(4))
	cp $(VIEWS_WORK)/views/$(1)/*.lib $(VIEWS_WORK)/views/$(1)/*.sdc $$(@D)/
	for corner in $(HANDOFF_CORNERS); do cp $(2)/6_final.spef $$(@D)/$(TOP_DESIGN)_$$$$corner.spef || exit 1; done
	cp $(3)/$(TOP_DESIGN).def $(3)/$(TOP_DESIGN).gds $$(@D)/
	cp $(2)/6_final.v $$(@D)/$(TOP_DESIGN).v
	cp $(VIEWS_WORK)/views/$(1)/$(TOP_DESIGN).lef $$@
endef
$(foreach top,$(HANDOFF_TOPS),$(eval $(call top_views,$(top),$(HANDOFF_RESULTS_$(top)),$(HANDOFF_FINAL_$(top)),$(HANDOFF_CONSTRAINTS_$(top)))))

# VIEW CHECKS
# Each view against its source: pins of the Liberty, LEF and DEF against the
# netlist's ports, arcs on every port that the mode times, each Liberty
# against the routed database timed at its corner and in its mode, SPEF
# against the netlist, GDS against the LEF and the kit, the notch left
# empty, and the constraints of each mode against the project's. The port
# figures of each level come from its routed database, with every output
# loaded by VIEWS_LOAD, and the view may differ from them by
# VIEWS_TOLERANCE, which covers the view's interpolation between its load
# points. The constraints are timed at SS and at FF, the project's with the
# helper and each corner's plain file in a session without it, and must agree
# within VIEWS_SDC_TOLERANCE, the rounding of the written numbers.
VIEWS_LEVELS = $(LANE_DESIGN) $(HANDOFF_TOPS)
VIEWS_LOAD := 5
VIEWS_TOLERANCE := 2
VIEWS_SDC_TOLERANCE := 0.01
# The top's func constraints bound the resets by a maximum delay and take
# setup off the scan inputs. Its views keep those exceptions and the port
# figures do not, so these ports are left out of the func comparison.
VIEWS_TOP_EXCEPTIONS := rst_n apb_presetn scan_in*
# The shift views are written with scan_en and test_mode free, so both pins
# and the scan ports need arcs there, and the shift port figures are taken
# with both pins free as well.
VIEWS_SHIFT_ARCS := scan_en test_mode scan_in* scan_out*
VIEWS_KIT_GDS = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds)

# $(call port_timing,corner,database,parasitics,macro views,clocks,case,table,other settings)
define port_timing
PORTS_CORNER=$(1) PORTS_DB=$(2) PORTS_SPEF=$(3) PORTS_MACRO_VIEWS='$(4)' PORTS_CLOCKS='$(5)' \
  PORTS_CASE='$(6)' PORTS_LOAD=$(VIEWS_LOAD) PORTS_OUT=$(7) PLATFORM_DIR=$(PLATFORM_DIR) $(8) \
  $(PNR) $(PROJECT_ROOT)/scripts/port_timing.tcl > $(7).log 2>&1 || { tail $(7).log; exit 1; }
endef

# $(call sdc_timing,database folder,macro views,constraints,project or plain,credit 0 or 1,table,corner)
define sdc_timing
SDC_DB=$(1)/6_final.odb SDC_SPEF=$(1)/6_final.spef SDC_MACRO_VIEWS='$(2)' SDC_FILE=$(3) SDC_KIND=$(4) \
  SDC_CRPR=$(5) SDC_OUT=$(6) SDC_CORNER=$(7) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR) $(PROJECT_ROOT)/scripts/sdc_timing.tcl > $(6).log 2>&1
endef

# $(call plain_timing,level,constraints folder,table folder,modes): the plain
# constraints timed with and without the reconvergence credit. A session
# that fails sets status and leaves its table out.
define plain_timing
for mode in $(4); do \
  mkdir -p $(3)/$$mode && \
  for corner in $(HANDOFF_SDC_CORNERS); do \
    suffix=$$([ $$corner = fast ] && echo .fast); \
    for credit in 0 1; do \
      table=$(3)/$$mode/sdc.plain$$suffix$$([ $$credit = 1 ] && echo .crpr).tsv; \
      $(call sdc_timing,$(VIEWS_RESULTS_$(1)),$(VIEWS_MACROS_$(1)),$(2)/$(VIEWS_DESIGN_$(1)).$$mode$$suffix.sdc,plain,$$credit,$$table,$$corner) \
        || { tail -3 $$table.log; status=1; }; \
    done; \
  done; \
done;
endef

# Settings of each level.
VIEWS_DESIGN_$(LANE_DESIGN) := $(LANE_DESIGN)
VIEWS_CONSTRAINTS_$(LANE_DESIGN) := $(PROJECT_ROOT)/constraints
VIEWS_RESULTS_$(LANE_DESIGN) := $(LANE_RESULTS)
VIEWS_MACROS_$(LANE_DESIGN) := $(LANE_BLOCK_VIEWS)
VIEWS_CLOCKS_$(LANE_DESIGN) := clk
$(foreach top,$(HANDOFF_TOPS),$(eval VIEWS_DESIGN_$(top) := $(TOP_DESIGN)) \
  $(eval VIEWS_CONSTRAINTS_$(top) := $(HANDOFF_CONSTRAINTS_$(top))) \
  $(eval VIEWS_RESULTS_$(top) := $(HANDOFF_RESULTS_$(top))) $(eval VIEWS_MACROS_$(top) := $(TOP_BLOCK_VIEWS)) \
  $(eval VIEWS_CLOCKS_$(top) := clk apb_pclk) \
  $(eval VIEWS_OPTIONS_$(top) = --exceptions $(foreach port,$(VIEWS_TOP_EXCEPTIONS),'$(port)') \
    --notch $$$$(tclsh $(TOP_FLOW)/geometry.tcl notch $(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN).lef $(LANE_DESIGN))))

# $(call level_timing,level): the constrained ports and the port figures of
# each mode, and the tables of the project's and the plain constraints.
define level_timing
.PHONY: views-timing-$(1)
views-timing: views-timing-$(1)
views-timing-$(1): product-views
	mkdir -p $(VIEWS_WORK)/$(1)/func $(VIEWS_WORK)/$(1)/shift
	for mode in $(HANDOFF_MODES); do \
	  $$(call port_timing,slow,$$(VIEWS_RESULTS_$(1))/6_final.odb,$$(VIEWS_RESULTS_$(1))/6_final.spef,$$(VIEWS_MACROS_$(1)),$$(VIEWS_CLOCKS_$(1)),,$(VIEWS_WORK)/$(1)/$$$$mode/constrained.txt,PORTS_SDC=$$(VIEWS_CONSTRAINTS_$(1))/$$(SDC_STEM_$$(VIEWS_DESIGN_$(1))).$$$$mode.sdc) || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  $$(call port_timing,$$$$corner,$$(VIEWS_RESULTS_$(1))/6_final.odb,$$(VIEWS_RESULTS_$(1))/6_final.spef,$$(VIEWS_MACROS_$(1)),$$(VIEWS_CLOCKS_$(1)),scan_en 0 test_mode 0,$(VIEWS_WORK)/$(1)/func/$$$$corner.tsv) || exit 1; \
	done
	for corner in $(HANDOFF_SHIFT_CORNERS); do \
	  $$(call port_timing,$$$$corner,$$(VIEWS_RESULTS_$(1))/6_final.odb,$$(VIEWS_RESULTS_$(1))/6_final.spef,$$(VIEWS_MACROS_$(1)),$$(VIEWS_CLOCKS_$(1)),,$(VIEWS_WORK)/$(1)/shift/$$$$corner.tsv) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_SDC_CORNERS); do \
	    suffix=$$$$([ $$$$corner = fast ] && echo .fast); \
	    for credit in 0 1; do \
	      table=$(VIEWS_WORK)/$(1)/$$$$mode/sdc.project$$$$suffix$$$$([ $$$$credit = 1 ] && echo .crpr).tsv; \
	      $$(call sdc_timing,$$(VIEWS_RESULTS_$(1)),$$(VIEWS_MACROS_$(1)),$$(VIEWS_CONSTRAINTS_$(1))/$$(SDC_STEM_$$(VIEWS_DESIGN_$(1))).$$$$mode.sdc,project,$$$$credit,$$$$table,$$$$corner) \
	        || { tail $$$$table.log; exit 1; }; \
	    done; \
	  done; \
	done
	status=0; $$(call plain_timing,$(1),$(HANDOFF)/$(1),$(VIEWS_WORK)/$(1),$(HANDOFF_MODES)) exit $$$$status
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call level_timing,$(level))))

# $(call check_views,level,views folder,plain tables folder)
check_views = $(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/check_views.py --design $(VIEWS_DESIGN_$(1)) --views $(2) \
  --corners $(HANDOFF_CORNERS) --shift-corners $(HANDOFF_SHIFT_CORNERS) --modes $(HANDOFF_MODES) \
  --kit-libs $(PLATFORM_DIR)/lib/NLDM --kit-gds $(VIEWS_KIT_GDS) --timing $(VIEWS_WORK)/$(1) --plain-timing $(3) \
  --load $(VIEWS_LOAD) --tolerance $(VIEWS_TOLERANCE) --sdc-tolerance $(VIEWS_SDC_TOLERANCE) \
  --shift-arcs $(foreach port,$(VIEWS_SHIFT_ARCS),'$(port)') $(VIEWS_OPTIONS_$(1))

product-views-check: views-timing
	status=0; \
	$(foreach level,$(VIEWS_LEVELS),$(call check_views,$(level),$(HANDOFF)/$(level),$(VIEWS_WORK)/$(level)) \
	  > $(VIEWS_WORK)/$(level).check.log 2>&1 || status=1;) \
	cat $(foreach level,$(VIEWS_LEVELS),$(VIEWS_WORK)/$(level).check.log); exit $$status

# Each bad copy of the lane's views must fail under the item it breaks.
# The copies link to the good views but for the one file that is broken.
# A copy of the constraints gets tables of its own, which its check reads
# for every mode.
VIEWS_BAD := $(VIEWS_WORK)/bad

# $(call views_refuses,case,failing item)
define views_refuses
$(call check_views,$(LANE_DESIGN),$(VIEWS_BAD)/$(1),$(VIEWS_BAD)/$(1).timing) > $(VIEWS_BAD)/$(1).log 2>&1; status=$$?; \
grep '^FAIL  $(2):' $(VIEWS_BAD)/$(1).log \
  || { echo "FAIL  the views check passed the $(1) copy"; cat $(VIEWS_BAD)/$(1).log; exit 1; }; \
[ $$status -ne 0 ] || { echo "FAIL  the views check ended with 0 on the $(1) copy"; exit 1; }
endef

# $(call bad_copy,case,file)
define bad_copy
rm -rf $(VIEWS_BAD)/$(1) $(VIEWS_BAD)/$(1).timing && mkdir -p $(VIEWS_BAD)/$(1) && \
for view in $(HANDOFF)/$(LANE_DESIGN)/*; do ln -s $$view $(VIEWS_BAD)/$(1)/; done && \
ln -s $(VIEWS_WORK)/$(LANE_DESIGN) $(VIEWS_BAD)/$(1).timing && \
rm $(VIEWS_BAD)/$(1)/$(2)
endef

# $(call bad_constraints,case,mode): the plain tables of the broken copy.
define bad_constraints
rm $(VIEWS_BAD)/$(1).timing && mkdir -p $(VIEWS_BAD)/$(1).timing && \
for mode in $(HANDOFF_MODES); do \
  [ $$mode = $(2) ] || ln -s $(VIEWS_WORK)/$(LANE_DESIGN)/$$mode $(VIEWS_BAD)/$(1).timing/; done
status=0; $(call plain_timing,$(LANE_DESIGN),$(VIEWS_BAD)/$(1),$(VIEWS_BAD)/$(1).timing,$(2)) true
endef

views-check-selftest: views-timing
	mkdir -p $(VIEWS_BAD)
	$(call bad_copy,lef_pin,$(LANE_DESIGN).lef)
	awk '/^  PIN rot_valid$$/ { skip = 1 } !skip { print } /^  END rot_valid$$/ { skip = 0 }' \
	  $(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN).lef > $(VIEWS_BAD)/lef_pin/$(LANE_DESIGN).lef
	$(call bad_copy,corner,$(LANE_DESIGN)_slow.lib)
	cp $(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN)_typical.lib $(VIEWS_BAD)/corner/$(LANE_DESIGN)_slow.lib
	$(call bad_copy,shift_view,$(LANE_DESIGN)_shift_slow.lib)
	cp $(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN)_slow.lib $(VIEWS_BAD)/shift_view/$(LANE_DESIGN)_shift_slow.lib
	$(call bad_copy,spef_net,$(LANE_DESIGN)_slow.spef)
	awk '/^\*D_NET/ { net++; skip = net == 100 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN)_slow.spef > $(VIEWS_BAD)/spef_net/$(LANE_DESIGN)_slow.spef
	$(call bad_copy,kit_cell,$(LANE_DESIGN).gds)
	$(KLAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = next(cell for cell in layout.each_cell() if "_ASAP7_75t_" in cell.name); \
	  copies = [(layer, db.Shapes()) for layer in layout.layer_indexes()]; \
	  [copy.insert(cell.shapes(layer)) for layer, copy in copies]; \
	  [cell.shapes(layer).insert(copy) for layer, copy in copies]; layout.write(sys.argv[2])' \
	  $(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN).gds $(VIEWS_BAD)/kit_cell/$(LANE_DESIGN).gds
	$(call bad_copy,sdc_output,$(LANE_DESIGN).func.sdc)
	awk '!done && /^set_output_delay .* -max / { $$2 = sprintf("%.4f", $$2 + 5); done = 1 } { print }' \
	  $(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN).func.sdc > $(VIEWS_BAD)/sdc_output/$(LANE_DESIGN).func.sdc
	$(call bad_constraints,sdc_output,func)
	$(call bad_copy,sdc_fast,$(LANE_DESIGN).func.fast.sdc)
	awk '!done && /^set_output_delay .* -min / { $$2 = sprintf("%.4f", $$2 - 5); done = 1 } { print }' \
	  $(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN).func.fast.sdc > $(VIEWS_BAD)/sdc_fast/$(LANE_DESIGN).func.fast.sdc
	$(call bad_constraints,sdc_fast,func)
	$(call bad_copy,sdc_source,$(LANE_DESIGN).func.sdc)
	{ cat $(HANDOFF)/$(LANE_DESIGN)/$(LANE_DESIGN).func.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(VIEWS_BAD)/sdc_source/$(LANE_DESIGN).func.sdc
	$(call bad_constraints,sdc_source,func)
	grep -q 'the plain constraints source /opt/signoff/sdc.tcl' $(VIEWS_BAD)/sdc_source.timing/func/sdc.plain.tsv.log \
	  || { echo "FAIL  the plain session ran the source line"; exit 1; }
	for copy in lef_pin/$(LANE_DESIGN).lef corner/$(LANE_DESIGN)_slow.lib shift_view/$(LANE_DESIGN)_shift_slow.lib \
	  spef_net/$(LANE_DESIGN)_slow.spef sdc_output/$(LANE_DESIGN).func.sdc sdc_fast/$(LANE_DESIGN).func.fast.sdc \
  sdc_source/$(LANE_DESIGN).func.sdc; do \
	  ! cmp -s $(VIEWS_BAD)/$$copy $(HANDOFF)/$(LANE_DESIGN)/$$(basename $$copy) || exit 1; done
	@$(call views_refuses,lef_pin,pins/lef)
	@$(call views_refuses,corner,timing/slow)
	@$(call views_refuses,shift_view,arcs/shift/slow)
	@$(call views_refuses,spef_net,spef/slow)
	@$(call views_refuses,kit_cell,gds/kit_cells)
	@$(call views_refuses,sdc_output,sdc/func/timing)
	@$(call views_refuses,sdc_fast,sdc/func/FF/timing)
	@$(call views_refuses,sdc_source,sdc/func/standalone)
	@echo "every bad copy refused"

# INTEGRATION TABLES
# The bump list of the top's floorplan and the port figures of the latest
# release's Liberty views, written into the integration notes with a first
# line that names their source. RUN names the layout of the views. Release
# 3.0's tables have names of their own.
DOC_TABLE_SUFFIX := $(if $(filter 1,$(PARITY)),_parity)
integration-tables: $(TOP_BUILD)/bumps.toml product-views
	$(if $(RUN),,$(error name the layout of the views in the environment, as in RUN=T4 make integration-tables))
	{ echo '# Generated by make integration-tables from $(patsubst $(PROJECT_ROOT)/%,%,$(TOP_BUILD))/bumps.txt (scripts/bumps.tcl on the floorplan); not edited by hand,,'; \
	  echo 'net,x (um),y (um)'; awk 'NR > 1 { print $$1 "," $$2 "," $$3 }' $(TOP_BUILD)/bumps.txt; } > $(PROJECT_ROOT)/doc/bumps$(DOC_TABLE_SUFFIX).csv
	python3 $(PROJECT_ROOT)/scripts/port_table.py --design $(TOP_DESIGN) --views $(HANDOFF)/$(lastword $(HANDOFF_TOPS)) \
	  --corners $(HANDOFF_CORNERS) --load $(VIEWS_LOAD) \
	  --note '# Generated by make integration-tables from the Liberty views of run $(RUN), with no input slew and $(VIEWS_LOAD) fF on each output; not edited by hand' \
	  > $(PROJECT_ROOT)/doc/port_timing$(DOC_TABLE_SUFFIX).csv

# FLAT TIMING
# The top's routed netlist with the lane's linked into every copy, each with
# its own SPEF, one session for each corner and mode. A session fails on
# negative slack, a skew over the limit, a missing input or a loaded net
# without parasitics.
# The top's final layout and sign-off report. Release 1.1's are given as
# CHECK_* overrides, which leave the stage stamps alone (see the Makefile).
CHECK_TOP_RESULTS ?= $(TOP_RESULTS)
CHECK_TOP_FINAL ?= $(TOP_FINAL)
CHECK_TOP_REPORT ?= $(SIGNOFF_OUT)/$(TOP_DESIGN)/report.json
CHECK_OUT ?= $(HIER_BUILD)
FLAT_OUT = $(CHECK_OUT)/flat
FLAT_CORNERS := slow fast
CHECK_TOP_CONSTRAINTS ?= $(PROJECT_ROOT)/constraints
FLAT_SKEW_LIMIT := 100
FLAT_TOP_SPEF = $(CHECK_TOP_RESULTS)/6_final.spef
FLAT_LANE_SPEF = $(LANE_RESULTS)/6_final.spef

# $(call flat_session,corner,mode,constraints,reports,other settings)
define flat_session
rm -rf $(4) && mkdir -p $(4) && \
FLAT_DESIGN=$(TOP_DESIGN) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(3) FLAT_REPORTS=$(4) \
  FLAT_NETLIST=$(CHECK_TOP_RESULTS)/6_final.v FLAT_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BLOCK_NETLIST=$(LANE_RESULTS)/6_final.v FLAT_BLOCK_SPEF=$(FLAT_LANE_SPEF) \
  FLAT_BLOCK_INSTANCES='$(LANE_INSTANCES)' FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) PLATFORM_DIR=$(PLATFORM_DIR) $(5) \
  $(PNR) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(4)/session.log 2>&1
endef

flat-timing: $(LANE_FINAL)/$(LANE_DESIGN).gds $(CHECK_TOP_FINAL)/$(TOP_DESIGN).gds $(foreach mode,$(HANDOFF_MODES),$(CHECK_TOP_CONSTRAINTS)/$(SDC_STEM_$(TOP_DESIGN)).$(mode).sdc)
	mkdir -p $(FLAT_OUT)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    $(call flat_session,$$corner,$$mode,$(CHECK_TOP_CONSTRAINTS)/$(SDC_STEM_$(TOP_DESIGN)).$$mode.sdc,$(FLAT_OUT)/$${mode}_$$corner) \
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

flat-timing-selftest: $(LANE_FINAL)/$(LANE_DESIGN).gds $(TOP_FINAL)/$(TOP_DESIGN).gds
	mkdir -p $(FLAT_BAD)
	awk '/^\*D_NET/ { net++; skip = net % 50 == 0 } !skip { print } /^\*END/ { skip = 0 }' \
	  $(TOP_RESULTS)/6_final.spef > $(FLAT_BAD)/cfr_top.partial.spef
	sed 's/-period 833.33 /-period 650 /' $(TOP_FUNC_SDC) > $(FLAT_BAD)/cfr_top.fast_clock.sdc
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
  --lane-design $(LANE_DESIGN) --sram $(SRAM_MACRO) \
  --lane-metrics $(LANE_WORK)/logs/asap7/$(LANE_DESIGN)/base/2_1_floorplan.json \
  --lane-def $(LANE_FINAL)/$(LANE_DESIGN).def --top-def $(CHECK_TOP_FINAL)/$(TOP_DESIGN).def \
  --lane-lef $(LANE_VIEWS)/$(LANE_DESIGN).lef --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  --geometry $(PROJECT_ROOT)/flow/top/geometry.tcl \
  --lane-report $(SIGNOFF_OUT)/$(LANE_DESIGN)/report.json --top-report $(CHECK_TOP_REPORT)
SIGNOFF_OUT ?= $(PRODUCT_BUILD)/signoff

target-check: $(LANE_FINAL)/$(LANE_DESIGN).gds $(CHECK_TOP_FINAL)/$(TOP_DESIGN).gds $(LANE_VIEWS)/$(LANE_DESIGN).lef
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

target-check-selftest: $(LANE_FINAL)/$(LANE_DESIGN).gds $(TOP_FINAL)/$(TOP_DESIGN).gds $(LANE_VIEWS)/$(LANE_DESIGN).lef
	mkdir -p $(TARGET_BAD)
	sed 's/"floorplan__design__instance__utilization": [0-9][0-9.]*/"floorplan__design__instance__utilization": 0.62/' \
	  $(LANE_WORK)/logs/asap7/$(LANE_DESIGN)/base/2_1_floorplan.json > $(TARGET_BAD)/2_1_floorplan.json
	perl -pe 's/^(    - u_lane1 $(LANE_DESIGN) \+ FIXED \( )(\d+) /$$1 . ($$2 + 10000) . " "/e' $(TOP_FINAL)/$(TOP_DESIGN).def > $(TARGET_BAD)/channel.def
	sed 's/^\(    - u_lane5 $(LANE_DESIGN) + FIXED ( [0-9]* [0-9]* ) \)FS ;/\1N ;/' $(TOP_FINAL)/$(TOP_DESIGN).def > $(TARGET_BAD)/orient.def
	awk '/^    - rot_turn\[0\] / { pin = 1 } pin && sub(/PLACED \( [0-9]+ [0-9]+ \)/, "PLACED ( 59436 42 )") { pin = 0 } { print }' \
	  $(LANE_FINAL)/$(LANE_DESIGN).def > $(TARGET_BAD)/pin.def
	awk '/^NETS/ { nets = 1 } nets && !done && sub(/ROUTED M5 /, "ROUTED M7 ") { done = 1 } { print }' \
	  $(LANE_FINAL)/$(LANE_DESIGN).def > $(TARGET_BAD)/layer.def
	awk '/^COMPONENTS/ { cells = 1 } /^END COMPONENTS/ { cells = 0 } cells && !/FILLER|DECAP|TAPCELL/ { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' \
	  $(LANE_FINAL)/$(LANE_DESIGN).def > $(TARGET_BAD)/slvt.def
	sed 's/"ir_drop_pct": [0-9][0-9.]*/"ir_drop_pct": 1.1/' $(SIGNOFF_OUT)/$(LANE_DESIGN)/report.json > $(TARGET_BAD)/report.json
	for copy in channel orient; do ! cmp -s $(TARGET_BAD)/$$copy.def $(TOP_FINAL)/$(TOP_DESIGN).def || exit 1; done
	for copy in pin layer slvt; do ! cmp -s $(TARGET_BAD)/$$copy.def $(LANE_FINAL)/$(LANE_DESIGN).def || exit 1; done
	@$(call target_refuses,utilization,utilization,utilization,--lane-metrics $(TARGET_BAD)/2_1_floorplan.json)
	@$(call target_refuses,channel,channels,channels,--top-def $(TARGET_BAD)/channel.def)
	@$(call target_refuses,pin,pins,pins/lane,--lane-def $(TARGET_BAD)/pin.def)
	@$(call target_refuses,layer,layers,layers/lane,--lane-def $(TARGET_BAD)/layer.def)
	@$(call target_refuses,orient,orientations,orientations/lanes,--top-def $(TARGET_BAD)/orient.def)
	@$(call target_refuses,slvt,slvt,slvt/lane,--lane-def $(TARGET_BAD)/slvt.def)
	@$(call target_refuses,ir,ir,ir/lane,--lane-report $(TARGET_BAD)/report.json)
	@$(call target_refuses,ir_goal,ir,ir/goal,--lane-report $(TARGET_BAD)/report.json)
	@$(call target_refuses,missing,utilization,utilization,--lane-metrics $(TARGET_BAD)/missing.json)
	@echo "every bad copy refused"
