PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_ROOT)/flow/lane/lane.mk
include $(PROJECT_ROOT)/flow/top/top.mk
include $(PROJECT_ROOT)/flow/top/eco.mk
include $(PROJECT_ROOT)/flow/checks.mk
include $(PROJECT_ROOT)/flow/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := $(PROJECT_ROOT)/build/signoff
SIGNOFF_CORES ?= 8

.PHONY: all sim ci ci-lock ci-function ci-flow ci-early signoff signoff-lane signoff-top signoff-eco signoff-checks views

all: views

# The top's synthesis and flow read the lane's routed views.
$(TOP_BUILD)/stamps/synth.sha $(TOP_NETLIST): | lane-views

# SIMULATION
# Every run of the testbench, as the sign-off configuration lists them.
sim:
	$(call simulate_bench,$(PROJECT_ROOT)/designs/cfr_top.json,$(PROJECT_ROOT)/build/sim)

# CONTINUOUS INTEGRATION
ci: ci-lock ci-function ci-flow ci-early eco-bench-on-base

ci-lock:
	$(SIGNOFF) lock

# The function checks of the two levels and of release 1.3's top run side by
# side, five cores each, and their reports follow one another in the log.
CI_FUNCTION_LEVELS := cfr_lane:cfr_lane cfr_top:cfr_top cfr_top_eco2:cfr_top-eco2
ci-function: eco-sources
	@mkdir -p $(SIGNOFF_OUT)
	@pids=; for level in $(CI_FUNCTION_LEVELS); do \
	  config=$${level%%:*}; name=$${level##*:}; \
	  echo "$(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_$${name}_function -j 5"; \
	  $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/ci_$${name}_function -j 5 > $(SIGNOFF_OUT)/ci_$${name}_function.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(CI_FUNCTION_LEVELS); do cat $(SIGNOFF_OUT)/ci_$${level##*:}_function.log; done; \
	exit $$status

ci-flow: lane-ci lane-equiv lane-place lane-check lane-scan-check lane-reset-check lane-scan-selftest lane-reset-selftest lane-equiv-selftest

ci-early: lane-early top-early top-check

# SIGN-OFF
# Each level is rebuilt to GDS first, the lane before the tops, whose check
# of the levels reads the lane's own run. Release 1.2's top and release 1.3's
# metal-only change of it are signed off next. The project's own checks then
# run on the final netlists of both tops.
SIGNOFF_LEVELS := cfr_lane cfr_top cfr_top-eco2

signoff: signoff-lane signoff-top signoff-eco signoff-checks
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "$$level: sign-off exit $$(cat $(SIGNOFF_OUT)/$$level.exit)"; done
	@! grep -qv '^0$$' $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_OUT)/$(level).exit)

# A level's failure is kept in its exit file, so that the other levels and
# the own checks still run and the whole picture comes out of one run.
# SIGNOFF_ARGS passes --record or --release.
SIGNOFF_ARGS ?=

signoff-lane: lane-final lane-views
	$(SIGNOFF) run signoff/cfr_lane.toml --out $(SIGNOFF_OUT)/cfr_lane -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); \
	  echo $$? > $(SIGNOFF_OUT)/cfr_lane.exit

signoff-top: signoff-lane top-final top-signoff-bumps
	$(SIGNOFF) run signoff/cfr_top.toml --out $(SIGNOFF_OUT)/cfr_top -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); \
	  echo $$? > $(SIGNOFF_OUT)/cfr_top.exit

# Release 1.3's sign-off needs the lane's run and its own layout, not the
# base top's sign-off, so with make -j 2 the two tops are signed off side by
# side.
signoff-eco: signoff-lane eco-final eco-synth top-signoff-bumps
	$(SIGNOFF) run signoff/cfr_top_eco2.toml --out $(SIGNOFF_OUT)/cfr_top-eco2 -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); \
	  echo $$? > $(SIGNOFF_OUT)/cfr_top-eco2.exit

# Overrides named DFT_* and CHECK_* point the checks at a netlist and leave
# the layout stages' stamps alone.
signoff-checks: signoff-top signoff-eco
	status=0; \
	$(MAKE) -k flat-timing target-check cell-counts lane-scan-check lane-reset-check top-scan-check top-reset-check \
	  DFT_LANE_NETLIST=$(LANE_RESULTS)/6_final.v DFT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v || status=1; \
	$(MAKE) -k flat-timing target-check cell-counts top-scan-check top-reset-check eco-selftest eco-bench-on-base \
	  DFT_LANE_NETLIST=$(LANE_RESULTS)/6_final.v DFT_TOP_NETLIST=$(ECO_RESULTS)/6_final.v \
	  DFT_TOP_SCAN_WORK=$(DFT_BUILD)/eco2_top_scan DFT_TOP_RESET_WORK=$(DFT_BUILD)/eco2_top_reset \
	  CHECK_TOP_RESULTS=$(ECO_RESULTS) CHECK_TOP_FINAL=$(ECO_FINAL) \
	  CHECK_TOP_METRICS=$(ECO_WORK)/logs/asap7/cfr_top/base/6_report.json \
	  CHECK_TOP_REPORT=$(SIGNOFF_OUT)/cfr_top-eco2/report.json CHECK_OUT=$(PROJECT_ROOT)/build/hier/eco2 || status=1; \
	exit $$status
