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
define synthesize
mkdir -p $(5)
SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
SYNTH_REPORTS='$(5)' SYNTH_MACROS='$(6)' SYNTH_MACRO_LIBS='$(7)' \
SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
$(SYNTH_BIN) $(TOOLS_DIR)/synth.tcl > $(5)/synth.log 2>&1 || { tail -20 $(5)/synth.log; exit 1; }
endef

# LAYOUT
# $(call layout,design config,work folder,targets): steps of the stock flow,
# run on the place-and-route tool.
define layout
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
  WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(PNR_BIN) NUM_CORES=$(THREADS) $(3)
endef
