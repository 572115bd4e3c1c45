CHECKS_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CHECKS_FLOW)/..)
include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/flow/products.mk

DFT_BUILD ?= $(PRODUCT_BUILD)/dft
DFT_SCRIPTS := $(PROJECT_ROOT)/scripts
SRAM_MODEL := $(PROJECT_ROOT)/tb/$(SRAM_MACRO).sv

.PHONY: lane-scan-check lane-reset-check top-scan-check top-reset-check \
  lane-scan-selftest lane-reset-selftest dft-lane-netlist dft-top-netlist

# NETLISTS
# Each check takes its netlist from a variable. By default the netlist is
# written from the placed database, whose chains are stitched. A routed or
# final netlist is given as DFT_LANE_NETLIST or DFT_TOP_NETLIST. The databases
# are not prerequisites, to avoid starting the layout flow from here, so a
# missing one fails the check.
DFT_LANE_DB ?= $(PRODUCT_BUILD)/lane/flow/results/asap7/$(LANE_DESIGN)/base/3_place.odb
DFT_LANE_CHAINS ?= $(PRODUCT_BUILD)/lane/flow/reports/asap7/$(LANE_DESIGN)/base/scan_chains.txt
DFT_LANE_PLACED := $(DFT_BUILD)/lane/$(LANE_DESIGN)_place.v
DFT_LANE_NETLIST ?= $(DFT_LANE_PLACED)

DFT_TOP_DB ?= $(PRODUCT_BUILD)/top/flow/results/asap7/$(TOP_DESIGN)/base/3_place.odb
DFT_TOP_CHAINS ?= $(PRODUCT_BUILD)/top/flow/reports/asap7/$(TOP_DESIGN)/base/scan_chains.txt
DFT_TOP_PLACED := $(DFT_BUILD)/top/$(TOP_DESIGN)_place.v
DFT_TOP_NETLIST ?= $(DFT_TOP_PLACED)
# The lanes are read as netlists. Left empty, the scan check shifts through
# stand-ins of the lane chain report's lengths, and the reset check fails.
DFT_TOP_LANE_NETLIST ?= $(DFT_LANE_NETLIST)

# $(call write_netlist,database,netlist)
define write_netlist
test -f $(1) || { echo "FAIL  no database at $(1)"; exit 1; }
mkdir -p $(dir $(2))
printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2) > $(basename $(2)).tcl
$(PNR) $(basename $(2)).tcl > $(basename $(2)).log 2>&1 || { tail $(basename $(2)).log; exit 1; }
endef

dft-lane-netlist:
	$(call write_netlist,$(DFT_LANE_DB),$(DFT_LANE_PLACED))

dft-top-netlist:
	$(call write_netlist,$(DFT_TOP_DB),$(DFT_TOP_PLACED))

LANE_NETLIST_STEP = $(if $(filter $(DFT_LANE_PLACED),$(DFT_LANE_NETLIST) $(DFT_TOP_LANE_NETLIST)),dft-lane-netlist)
TOP_NETLIST_STEP = $(if $(filter $(DFT_TOP_PLACED),$(DFT_TOP_NETLIST)),dft-top-netlist)

# SCAN SHIFT
# $(call scan_check,work folder,top module,options)
define scan_check
mkdir -p $(1)
python3 $(DFT_SCRIPTS)/scan_shift_check.py build --work $(1) --top $(2) --model $(SRAM_MODEL) $(3)
$(call simulate_netlist,$(1)/files.f,scan_shift_tb,$(1)/sim.log)
python3 $(DFT_SCRIPTS)/scan_shift_check.py judge --work $(1)
endef

DFT_LANE_SCAN_WORK ?= $(DFT_BUILD)/lane_scan
lane-scan-check: $(LANE_NETLIST_STEP)
	$(call scan_check,$(DFT_LANE_SCAN_WORK),$(LANE_DESIGN),--netlist $(DFT_LANE_NETLIST) \
	  --chains $(DFT_LANE_CHAINS) --high rst_n)

# The top's chain report counts the top's own flops, and a chain that only
# passes through a lane may be left out of it. An empty DFT_TOP_CHAINS skips
# the comparison.
DFT_TOP_SCAN_WORK ?= $(DFT_BUILD)/top_scan
top-scan-check: $(LANE_NETLIST_STEP) $(TOP_NETLIST_STEP)
	$(call scan_check,$(DFT_TOP_SCAN_WORK),$(TOP_DESIGN),--netlist $(DFT_TOP_NETLIST) \
	  $(if $(DFT_TOP_LANE_NETLIST),--netlist $(DFT_TOP_LANE_NETLIST),--black-box $(LANE_DESIGN)=$(DFT_LANE_CHAINS)) \
	  $(if $(DFT_TOP_CHAINS),--chains $(DFT_TOP_CHAINS)) --high rst_n --high apb_presetn)

# RESET
# $(call reset_check,work folder,top module,options)
define reset_check
mkdir -p $(1)
python3 $(DFT_SCRIPTS)/reset_x_check.py build --work $(1) --top $(2) --model $(SRAM_MODEL) $(3)
$(call simulate_netlist,$(1)/files.f,reset_x_tb,$(1)/sim.log)
python3 $(DFT_SCRIPTS)/reset_x_check.py judge --work $(1)
endef

# Resets are held for their minimum length. The data buses may stay unknown,
# and apb_prdata is checked only in the reads. From release 1.1 out_data is
# zero in reset, so its check leaves out_data off the list.
DFT_TOP_RESET_DATA ?= out_data apb_prdata
# Release 3.0's PARITY must also read as known after both resets.
PARITY_REGISTER := $(if $(filter 1,$(PARITY)),0x028)
LANE_RESET_OPTIONS := --clock clk:0.833 --reset rst_n:clk:40 --data srch_data --data tx_data --cycles 200
TOP_RESET_OPTIONS = --clock clk:0.833 --clock apb_pclk:4.0 --reset rst_n:clk:40 --reset apb_presetn:apb_pclk:4 \
  $(addprefix --data ,$(DFT_TOP_RESET_DATA)) --cycles 400 \
  $(addprefix --read ,0x000 0x004 0x008 0x00C 0x010 0x014 0x018 0x01C 0x020 0x024 0x030 0x034 $(PARITY_REGISTER))

DFT_LANE_RESET_WORK ?= $(DFT_BUILD)/lane_reset
lane-reset-check: $(LANE_NETLIST_STEP)
	$(call reset_check,$(DFT_LANE_RESET_WORK),$(LANE_DESIGN),--netlist $(DFT_LANE_NETLIST) $(LANE_RESET_OPTIONS))

DFT_TOP_RESET_WORK ?= $(DFT_BUILD)/top_reset
top-reset-check: $(LANE_NETLIST_STEP) $(TOP_NETLIST_STEP)
	$(call reset_check,$(DFT_TOP_RESET_WORK),$(TOP_DESIGN),--netlist $(DFT_TOP_NETLIST) \
	  $(if $(DFT_TOP_LANE_NETLIST),--netlist $(DFT_TOP_LANE_NETLIST)) $(TOP_RESET_OPTIONS))

# SELF TESTS
# Each check must refuse a bad copy of the lane: two scan inputs on different
# chains exchanged, and the reset of the search pass's active flag cut.
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(CHECKS_FLOW)/checks.mk

lane-scan-selftest: $(LANE_NETLIST_STEP)
	mkdir -p $(DFT_BUILD)/lane_scan_bad
	python3 $(DFT_SCRIPTS)/scan_shift_check.py swap --netlist $(DFT_LANE_NETLIST) --top $(LANE_DESIGN) \
	  --model $(SRAM_MODEL) --out $(DFT_BUILD)/lane_scan_bad/$(LANE_DESIGN).v
	if $(CHECKS_MAKE) lane-scan-check DFT_LANE_NETLIST=$(DFT_BUILD)/lane_scan_bad/$(LANE_DESIGN).v \
	  DFT_LANE_SCAN_WORK=$(DFT_BUILD)/lane_scan_bad; then \
	  echo "FAIL  the scan check passed a lane with two scan inputs exchanged"; exit 1; fi
	@echo "PASS  the scan check refused a lane with two scan inputs exchanged"

lane-reset-selftest: $(LANE_NETLIST_STEP)
	mkdir -p $(DFT_BUILD)/lane_reset_bad
	python3 $(DFT_SCRIPTS)/reset_x_check.py cut --netlist $(DFT_LANE_NETLIST) --top $(LANE_DESIGN) \
	  --model $(SRAM_MODEL) --reset-port rst_n --flop 'u_seq.active[[]0]*' --out $(DFT_BUILD)/lane_reset_bad/$(LANE_DESIGN).v
	if $(CHECKS_MAKE) lane-reset-check DFT_LANE_NETLIST=$(DFT_BUILD)/lane_reset_bad/$(LANE_DESIGN).v \
	  DFT_LANE_RESET_WORK=$(DFT_BUILD)/lane_reset_bad; then \
	  echo "FAIL  the reset check passed a lane with a cut reset"; exit 1; fi
	@echo "PASS  the reset check refused a lane with a cut reset"

.PHONY: cell-counts cell-counts-selftest

# CELL COUNTS
# The placed cells of each level's final layout by kind, and the slice's total
# of its lanes and the top. The layouts are not prerequisites, to avoid
# starting the flow from here, so a missing one fails the count.
CELLS_OUT = $(CHECK_OUT)/cells
CELL_KINDS = python3 $(PROJECT_ROOT)/scripts/cell_kinds.py \
  --lane-def $(LANE_RESULTS)/6_final.def --lane-synth $(LANE_NETLIST) --lane-netlist $(LANE_RESULTS)/6_final.v \
  --lane-metrics $(LANE_WORK)/logs/asap7/$(LANE_DESIGN)/base/6_report.json \
  --top-def $(CHECK_TOP_RESULTS)/6_final.def --top-synth $(TOP_NETLIST) --top-netlist $(CHECK_TOP_RESULTS)/6_final.v \
  --top-metrics $(CHECK_TOP_METRICS) \
  --lane-goal $(CELLS_LANE_GOAL) --top-goal $(CELLS_TOP_GOAL)
# Release 2.0's goals: at most 5% above release 1.4's placed cells (25,886
# in the lane, 50,826 in the top). Release 3.0's by the same rule from
# release 2.0's (26,503 and 51,918, run R12).
CHECK_TOP_METRICS ?= $(TOP_WORK)/logs/asap7/$(TOP_DESIGN)/base/6_report.json
CELLS_LANE_GOAL := $(if $(filter 1,$(PARITY)),27828,27180)
CELLS_TOP_GOAL := $(if $(filter 1,$(PARITY)),54513,53370)

cell-counts:
	mkdir -p $(CELLS_OUT)
	$(CELL_KINDS) > $(CELLS_OUT)/cells.txt 2>&1; status=$$?; cat $(CELLS_OUT)/cells.txt; exit $$status

# The count must fail on a hold buffer renamed to no rule and on a missing
# synthesized netlist.
CELLS_BAD := $(CELLS_OUT)/bad

# $(call cells_refuse,case,expected failure,bad input option)
define cells_refuse
$(CELL_KINDS) $(3) > $(CELLS_BAD)/$(1).log 2>&1; status=$$?; \
grep '^FAIL  $(2)' $(CELLS_BAD)/$(1).log \
  || { echo "FAIL  the cell count passed the $(1) case"; cat $(CELLS_BAD)/$(1).log; exit 1; }; \
[ $$status -ne 0 ] || { echo "FAIL  the cell count ended with 0 on the $(1) case"; exit 1; }
endef

cell-counts-selftest:
	mkdir -p $(CELLS_BAD)
	awk '/^COMPONENTS/ { cells = 1 } /^END COMPONENTS/ { cells = 0 } cells && !done && sub(/^    - hold/, "    - gain") { done = 1 } { print }' \
	  $(LANE_RESULTS)/6_final.def > $(CELLS_BAD)/unknown_name.def
	! cmp -s $(CELLS_BAD)/unknown_name.def $(LANE_RESULTS)/6_final.def
	@$(call cells_refuse,unknown_name,$(LANE_DESIGN): no rule for 1 cells named gainN,--lane-def $(CELLS_BAD)/unknown_name.def)
	@$(call cells_refuse,missing,missing input,--top-synth $(CELLS_BAD)/missing.v)
	@$(call cells_refuse,over_goal,$(TOP_DESIGN): .* placed cells.*(at most 1),--top-goal 1)
	@echo "every bad input refused"

.PHONY: reset-random reset-times reset-times-selftest

# RESETS FROM A RANDOM START
# The reset runs of the testbench, each at the resets' minimum lengths, from
# three random two-state starts of the top's registers.
RESET_BUILD := $(PRODUCT_BUILD)/resets
RESET_RANDOM_RUNS := core_reset apb_reset both_resets reset_in_traffic reset_in_access reset_in_bist core_down_access
RESET_RANDOM_SEEDS := 1 2 3
# Every run goes on after a failure, and the target fails at the end.
reset-random:
	rm -rf $(RESET_BUILD)/random
	mkdir -p $(RESET_BUILD)/random
	cd $(PROJECT_ROOT) && status=0; for test in $(RESET_RANDOM_RUNS); do for seed in $(RESET_RANDOM_SEEDS); do \
	  log=$(RESET_BUILD)/random/$${test}_$$seed.log; \
	  $(call simulate_random_start,$$seed,$(TOP_DESIGN),+test=$$test +seed=$$seed,$$log); \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); echo "$$test from random start $$seed: $${last:-no verdict}"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status

# TIMES FROM THE RESET PINS
# The specification states the time from each reset pin to its gated port,
# from the sign-off timing at SS. Sign-off holds the bounds; this gives the
# figures, with the sign-off run's own extraction.
# $(call reset_times,constraints)
define reset_times
RESET_DB=$(TOP_RESULTS)/6_final.odb PLATFORM_DIR=$(PLATFORM_DIR) RESET_BLOCK_VIEWS=$(LANE_VIEWS)/$(LANE_DESIGN)_CORNER.lib \
  RESET_SDC='$(1)' RESET_PARASITICS=$(SIGNOFF_OUT)/$(TOP_DESIGN)/parasitics \
  $(PNR) $(PROJECT_ROOT)/scripts/reset_times.tcl
endef

reset-times:
	mkdir -p $(RESET_BUILD)
	$(call reset_times,$(FUNC_SDC)) > $(RESET_BUILD)/reset_times.log 2>&1 \
	  || { tail -3 $(RESET_BUILD)/reset_times.log; exit 1; }
	grep -E ' ps, slack |crossing at slow: slack ' $(RESET_BUILD)/reset_times.log

# The times must fail on constraints that leave rst_n to sym_ready untimed.
reset-times-selftest:
	mkdir -p $(RESET_BUILD)/bad
	echo 'set_false_path -from [get_ports rst_n] -to [get_ports sym_ready]' > $(RESET_BUILD)/bad/untimed.sdc
	@if $(call reset_times,$(FUNC_SDC) $(RESET_BUILD)/bad/untimed.sdc) > $(RESET_BUILD)/bad/reset_times.log 2>&1; then \
	  echo "FAIL  the reset times passed with rst_n to sym_ready untimed"; exit 1; fi; \
	grep -q '0 paths from rst_n to sym_ready' $(RESET_BUILD)/bad/reset_times.log \
	  || { echo "FAIL  the reset times failed for another reason"; tail -3 $(RESET_BUILD)/bad/reset_times.log; exit 1; }; \
	echo "refused untimed constraints: $$(grep -m1 -o '0 paths from rst_n to sym_ready.*' $(RESET_BUILD)/bad/reset_times.log)"

.PHONY: bench-core-down-access bench-reset-in-traffic

# BENCH RUNS FOR FAULTS
# The two bench runs that hold the reset checks, as the sign-off bench runs
# them, for the [[fault]] entries whose failure must come from one check. A
# run prints its errors and its verdict, or its last lines where it has no
# verdict, and fails as the bench does.
# BENCH_PERIOD_NS comes first on the line, and the first +period_ns wins.
BENCH_RUN_BUILD := $(PRODUCT_BUILD)/bench_runs
BENCH_PERIOD_NS ?= 0.83333

# $(call bench_run,plusargs,log)
define bench_run
mkdir -p $(dir $(2))
cd $(PROJECT_ROOT) && { $(call simulate_run,$(1) +period_ns=$(BENCH_PERIOD_NS),$(2)); status=$$?; \
  grep -E '^(ERROR|BENCH) ' $(2) || tail -n 5 $(2); exit $$status; }
endef

bench-core-down-access:
	@$(call bench_run,+test=backtoback +then=core_down_access,$(BENCH_RUN_BUILD)/core_down_access.log)

bench-reset-in-traffic:
	@$(call bench_run,+test=core_reset +then=reset_in_traffic,$(BENCH_RUN_BUILD)/reset_in_traffic.log)

.PHONY: constraints-check constraints-check-selftest

# CONSTRAINTS BY NAME
# Every mode's constraints of both levels, each in a session of its own, on
# the synthesized netlists: the lane with its SRAMs, the top with the lanes
# as black boxes, as its own layout and sign-off see them, and the top with
# the lane's netlist linked into each copy, as flat timing sees it. A name
# that selects nothing stops the read and fails the check. The netlists are
# not prerequisites, to avoid starting the flow from here.
CONSTRAINTS_OUT := $(PRODUCT_BUILD)/constraints
CONSTRAINTS_LANE_NETLIST ?= $(PRODUCT_BUILD)/lane/synth/$(LANE_DESIGN).v
CONSTRAINTS_TOP_NETLIST ?= $(PRODUCT_BUILD)/top/synth/$(TOP_DESIGN).v
CONSTRAINTS_SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib

# $(call read_constraints,label,design,netlists,libraries,constraints,lanes linked,other settings):
# prints the session's verdict, or its last lines where it has none.
define read_constraints
CHECK_LABEL=$(1) CHECK_DESIGN=$(2) CHECK_NETLISTS='$(3)' CHECK_LIBS='$(4)' CHECK_SDC=$(5) CHECK_LINKED=$(6) \
  PLATFORM_DIR=$(PLATFORM_DIR) $(7) $(PNR) $(DFT_SCRIPTS)/constraints_check.tcl > $(CONSTRAINTS_OUT)/$(1).log 2>&1; \
  session=$$?; grep -E '^(PASS|FAIL)  ' $(CONSTRAINTS_OUT)/$(1).log \
  || { echo "FAIL  $(1): no verdict"; tail -3 $(CONSTRAINTS_OUT)/$(1).log; session=1; }; [ $$session -eq 0 ]
endef

constraints-check:
	mkdir -p $(CONSTRAINTS_OUT)
	status=0; for mode in flow func shift; do \
	  $(call read_constraints,lane_$$mode,$(LANE_DESIGN),$(CONSTRAINTS_LANE_NETLIST),$(CONSTRAINTS_SRAM_LIB),$(PROJECT_ROOT)/constraints/cfr_lane.$$mode.sdc,0) || status=1; \
	  $(call read_constraints,top_$$mode,$(TOP_DESIGN),$(CONSTRAINTS_TOP_NETLIST),,$(PROJECT_ROOT)/constraints/cfr_top.$$mode.sdc,0) || status=1; \
	  $(call read_constraints,flat_$$mode,$(TOP_DESIGN),$(CONSTRAINTS_LANE_NETLIST) $(CONSTRAINTS_TOP_NETLIST),$(CONSTRAINTS_SRAM_LIB),$(PROJECT_ROOT)/constraints/cfr_top.$$mode.sdc,1) || status=1; \
	done; exit $$status

# The check must stop on each of these: the lane's SRAM derate and the flat
# top's with the other product's macro, which the libraries read and the
# netlists do not hold, and the top's constraints on a copy of its netlist
# whose status request register has another name.
CONSTRAINTS_BAD := $(CONSTRAINTS_OUT)/bad
OTHER_SRAM_MACRO := $(SRAM_MACRO_$(filter-out $(PARITY),$(PRODUCTS)))

# $(call constraints_refuse,case,expected message,read_constraints arguments from the design on)
define constraints_refuse
$(call read_constraints,bad/$(1),$(3),$(4),$(5),$(6),$(7),$(8)) \
  && { echo "FAIL  the constraints read in the $(1) case"; exit 1; }; \
grep -q '$(2)' $(CONSTRAINTS_BAD)/$(1).log \
  || { echo "FAIL  the $(1) case stopped for another reason"; exit 1; }
endef

constraints-check-selftest:
	mkdir -p $(CONSTRAINTS_BAD)
	sed 's/u_status_xfer\.request/u_status_xfer.renamed/' $(CONSTRAINTS_TOP_NETLIST) \
	  > $(CONSTRAINTS_BAD)/$(TOP_DESIGN).v
	! cmp -s $(CONSTRAINTS_BAD)/$(TOP_DESIGN).v $(CONSTRAINTS_TOP_NETLIST)
	@$(call constraints_refuse,lane_macro,get_lib_cells \*/$(OTHER_SRAM_MACRO) selects nothing,$(LANE_DESIGN),$(CONSTRAINTS_LANE_NETLIST),$(CONSTRAINTS_SRAM_LIB),$(PROJECT_ROOT)/constraints/cfr_lane.func.sdc,0,SRAM_MACRO=$(OTHER_SRAM_MACRO))
	@$(call constraints_refuse,flat_macro,ref_name == $(OTHER_SRAM_MACRO) \* selects nothing,$(TOP_DESIGN),$(CONSTRAINTS_LANE_NETLIST) $(CONSTRAINTS_TOP_NETLIST),$(CONSTRAINTS_SRAM_LIB),$(PROJECT_ROOT)/constraints/cfr_top.func.sdc,1,SRAM_MACRO=$(OTHER_SRAM_MACRO))
	@$(call constraints_refuse,missing_object,unit_cells u_status_xfer.request\* selects nothing,$(TOP_DESIGN),$(CONSTRAINTS_BAD)/$(TOP_DESIGN).v,,$(PROJECT_ROOT)/constraints/cfr_top.func.sdc,0)
	@echo "every bad input refused"

.PHONY: status-wait status-wait-selftest

# STATUS READ AFTER A CORE RESET
# A status read waits at most 3 apb_pclk cycles after the APB side sees the
# core out of reset only while the core reset and the status acknowledge
# reach their synchronizers within a bounded time of each other. The status
# crossing and the APB registers are simulated with either path, or both,
# late by the largest bound that the top's constraints give them, plus the
# clock skew limit at both clocks, since the bounds leave clock latency out.
# Each run sweeps 40 phases of apb_pclk at the core clock's 1.2 GHz grade
# and at 1.1 GHz.
STATUS_WAIT_OUT := $(PRODUCT_BUILD)/status_wait
STATUS_WAIT_LIMIT := 3
STATUS_WAIT_SKEW_PS := 200
STATUS_WAIT_CLOCKS_PS := 833.333 909.091
STATUS_WAIT_SDC := $(foreach mode,func shift flow,$(PROJECT_ROOT)/constraints/cfr_top.$(mode).sdc)
STATUS_WAIT_PATHS := --path 'core_rst_n*' 'u_apb_regs.u_core_up_sync.meta*' \
  --path 'u_status_xfer.acknowledge*' 'u_status_xfer.u_acknowledge_sync.meta*'

# $(call status_wait,constraints,log folder): prints each run's worst figure
# and fails when any run does not pass.
define status_wait
rm -rf $(2) && mkdir -p $(2) && cd $(PROJECT_ROOT) && \
bound=$$(python3 scripts/crossing_bound.py $(STATUS_WAIT_PATHS) $(1)) || exit 1; \
late=$$(python3 -c "print($$bound + $(STATUS_WAIT_SKEW_PS))"); \
echo "largest bound $$bound ps, simulated at $$late ps"; \
status=0; for clock in $(STATUS_WAIT_CLOCKS_PS); do for paths in "$$late 0" "0 $$late" "$$late $$late"; do \
  set -- $$paths; log=$(2)/clk$${clock}_reset$${1}_acknowledge$${2}.log; \
  $(call simulate_unit,tb/cfr_status_wait_tb.f,cfr_status_wait_tb,PARITY=$(PARITY), \
    +clk_ps=$$clock +reset_delay_ps=$$1 +acknowledge_delay_ps=$$2 +limit=$(STATUS_WAIT_LIMIT),$$log); run=$$?; \
  grep -E '^FIGURE clk' $$log || tail -n 5 $$log; \
  if [ $$run -eq 0 ] && grep -q '^STATUS WAIT PASS' $$log; then echo "PASS"; else grep -E 'STATUS WAIT FAIL' $$log || echo "FAIL  no verdict"; status=1; fi; \
done; done; exit $$status
endef

status-wait:
	@$(call status_wait,$(STATUS_WAIT_SDC),$(STATUS_WAIT_OUT))

# The check must fail on constraints that bound both paths by an apb_pclk
# period, which let a refresh reach the APB side before it sees the core
# out of reset.
status-wait-selftest:
	rm -rf $(STATUS_WAIT_OUT)/bad && mkdir -p $(STATUS_WAIT_OUT)/bad
	for mode in func shift flow; do \
	  sed -E '/(core_rst_n|u_status_xfer\.acknowledge)\*/s/-ignore_clock_latency 1000 /-ignore_clock_latency 4000 /' \
	    $(PROJECT_ROOT)/constraints/cfr_top.$$mode.sdc > $(STATUS_WAIT_OUT)/bad/cfr_top.$$mode.sdc; \
	  ! cmp -s $(STATUS_WAIT_OUT)/bad/cfr_top.$$mode.sdc $(PROJECT_ROOT)/constraints/cfr_top.$$mode.sdc || exit 1; done
	@if ( $(call status_wait,$(foreach mode,func shift flow,$(STATUS_WAIT_OUT)/bad/cfr_top.$(mode).sdc),$(STATUS_WAIT_OUT)/bad/runs) ) \
	  > $(STATUS_WAIT_OUT)/bad.log 2>&1; then echo "FAIL  the status wait passed at a 4 ns bound"; cat $(STATUS_WAIT_OUT)/bad.log; exit 1; fi
	@grep -q 'over the limit' $(STATUS_WAIT_OUT)/bad.log \
	  || { echo "FAIL  the status wait failed for another reason"; cat $(STATUS_WAIT_OUT)/bad.log; exit 1; }
	@echo "refused a 4 ns bound: $$(grep -m1 'worst' $(STATUS_WAIT_OUT)/bad.log)"
