# TOOLS
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4

SYNTH_BIN := $(shell command -v gatesyn)
PNR_BIN := $(shell command -v laypnr)
SIM_BIN := $(shell command -v poppy)
EQUIV_BIN := $(shell command -v eqcheck)

TOOL_VERSIONS := $(shell $(SYNTH_BIN) --version; $(PNR_BIN) --version)

# A Tcl script in the place-and-route tool, with the thread count pinned.
PNR := $(PNR_BIN) -no_init -no_splash -threads $(THREADS) -exit

# Open tools: OpenROAD's Python reader, KLayout's Python module and sign-off.
OPENROAD_PYTHON := openroad -no_init -python -exit
KLAYOUT_PYTHON := python3
SIGNOFF := signoff

# SYNTHESIS
# $(call synthesize,top,sources,constraints,netlist,report folder,macros,macro views)
# gatesyn only warns (SDC-002) where a line of the constraints fails, such as
# a selection that stops on nothing, so such a warning fails the step.
define synthesize
mkdir -p $(5)
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
SYNTH_REPORTS='$(5)' SYNTH_MACROS='$(6)' SYNTH_MACRO_LIBS='$(7)' \
SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
$(SYNTH_BIN) $(TOOLS_DIR)/synth.tcl > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
! grep -E '^Warning: \[SDC-002\] [^ ]*\.sdc:' $(5)/synth.log || { rm -f $(4); echo "FAIL  a line of $(3) failed in synthesis"; exit 1; }
endef

# LAYOUT
# $(call layout,design config,work folder,targets): steps of the stock flow,
# run on the place-and-route tool. Every step loads the tool's own settings
# with the platform's wire values. The steps are goals in their order, so
# they run one at a time even under make -j.
LAYOUT_TOOL_FILES := $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/layout_settings.tcl
define layout
LAYER_PARASITICS_FILE=$(TOOLS_DIR)/layout_settings.tcl \
$(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
  WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_BIN) NUM_CORES=$(THREADS) $(3)
endef

# SIMULATION
# BENCH_FILES is the product's file list of the testbench.
BENCH_FILES ?= tb/cfr_tb.f
# $(call simulate_bench,design json,work folder): every run of the testbench in
# the four-state simulator, on the rtl/, model/ and tb/ of the current folder,
# one log a run; fails when any run does not end with BENCH PASS.
define simulate_bench
mkdir -p $(2) && \
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) | \
while read -r args; do \
  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
  $(SIM_BIN) sim -f $(BENCH_FILES) --top cfr_tb --threads $(THREADS) $$args +period_ns=0.83333 \
    > $(2)/$$name.log 2>&1; \
  last=$$(tail -n 1 $(2)/$$name.log); \
  echo "$$name: $$last"; \
  [ "$$last" = "BENCH PASS" ] || exit 1; \
done
endef

# $(call simulate_run,plusargs,log): one run of the testbench in the
# four-state simulator, on the rtl/, model/ and tb/ of the current folder.
simulate_run = $(SIM_BIN) sim -f $(BENCH_FILES) --top cfr_tb --threads $(THREADS) $(1) +period_ns=0.83333 > $(2) 2>&1

# $(call simulate_random_start,seed,module,plusargs,log): one run of the
# testbench as above, with every register of the module drawn at random in
# two states at the start.
simulate_random_start = $(SIM_BIN) sim -f $(BENCH_FILES) --top cfr_tb --threads $(THREADS) --two-state=random:$(1) \
  --two-state-module $(2) $(3) +period_ns=0.83333 > $(4) 2>&1

# $(call simulate_unit,file list,top,parameters as NAME=VALUE,plusargs,log):
# one run of a unit testbench in the four-state simulator.
simulate_unit = $(SIM_BIN) sim -f $(1) --top $(2) --threads $(THREADS) $(foreach parameter,$(3),-G $(parameter)) $(4) > $(5) 2>&1

# CLOCK TREE
# $(call tree_options,buffers,skew limit): the stock flow's arguments for the
# tree builder, whose skew is left free for timing unless -max_skew bounds it.
tree_options = CTS_ARGS='-sink_clustering_enable -repair_clock_nets -buf_list {$(1)} -max_skew $(2)'

# GATE-LEVEL CHECKS
# $(call simulate_netlist,file list,testbench,log): one four-state run of a
# netlist testbench from an unknown start, with the cells' timing left out.
define simulate_netlist
$(SIM_BIN) sim -nospecify --timescale 1ns/1ps --threads $(THREADS) --build-threads $(THREADS) \
  -f $(1) --top $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# EQUIVALENCE CHECK
# The cell libraries that synthesis reads, at the SS corner.
EQUIV_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
EQUIV_WALL_S ?= 300

# $(call check_equivalence,top,sources,netlist,synthesis stages,work folder,clocks,
#   removed outputs,held inputs as name=value,macro views): one command, which
#   fails unless the netlist is proved equal to the RTL.
define check_equivalence
EQUIV_TOP='$(1)' EQUIV_FILES='$(2)' EQUIV_NETLIST='$(3)' EQUIV_STAGES='$(4)' EQUIV_WORK='$(5)' \
  EQUIV_CLOCKS='$(6)' EQUIV_REMOVED='$(7)' EQUIV_HELD='$(8)' EQUIV_MACRO_LIBS='$(9)' \
  EQUIV_LIBS='$(EQUIV_LIBS)' EQUIV_THREADS=$(THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
  SYNTH_BIN='$(SYNTH_BIN)' EQUIV_BIN='$(EQUIV_BIN)' bash $(TOOLS_DIR)/check_equivalence.sh
endef

# $(call compare_netlists,top,golden netlist (may be gzipped),candidate netlist,
#   work folder,clocks,macro and partition views,sed script of renamed
#   instances): one command, which fails unless the two netlists are proved
#   equal register by register.
define compare_netlists
COMPARE_TOP='$(1)' COMPARE_GOLDEN='$(2)' COMPARE_CANDIDATE='$(3)' COMPARE_WORK='$(4)' \
  COMPARE_CLOCKS='$(5)' COMPARE_LIBS='$(EQUIV_LIBS) $(6)' COMPARE_RENAME='$(7)' COMPARE_THREADS=$(THREADS) \
  COMPARE_WALL_S=$(EQUIV_WALL_S) EQUIV_BIN='$(EQUIV_BIN)' bash $(TOOLS_DIR)/compare_netlists.sh
endef
