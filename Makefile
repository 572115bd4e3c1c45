PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_ROOT)/flow/lane/lane.mk
include $(PROJECT_ROOT)/flow/top/top.mk
include $(PROJECT_ROOT)/flow/top/eco.mk
include $(PROJECT_ROOT)/flow/top/eco_reset.mk
include $(PROJECT_ROOT)/flow/checks.mk
include $(PROJECT_ROOT)/flow/handoff.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := $(PROJECT_ROOT)/build/signoff
SIGNOFF_CORES ?= 8

.PHONY: all sim ci ci-lock ci-function ci-flow ci-early signoff signoff-lane signoff-top signoff-eco signoff-eco3 \
  signoff-checks views

all: views

# The top's synthesis and flow read the lane's routed views.
$(TOP_BUILD)/stamps/synth.sha $(TOP_NETLIST): | lane-views

# SIMULATION
# Every run of the testbench, as the sign-off configuration lists them.
sim:
	cd $(PROJECT_ROOT) && $(call simulate_bench,$(PROJECT_ROOT)/designs/cfr_top.json,$(PROJECT_ROOT)/build/sim)

# CONTINUOUS INTEGRATION
# The function checks of the lane and of release 1.4's top, and the check
# that release 1.4's new tests fail on release 1.3. Release 1.2's and 1.3's
# tops have their own target, function-earlier, outside CI.
ci: ci-lock ci-function ci-flow ci-early eco3-bench-on-1-3

ci-lock:
	$(SIGNOFF) lock

# $(call function_items,config:name pairs): the function checks of each
# configuration side by side, five cores each, with their reports one after
# another in the log.
define function_items
@mkdir -p $(SIGNOFF_OUT)
@pids=; for level in $(1); do \
  config=$${level%%:*}; name=$${level##*:}; \
  echo "$(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_$${name}_function -j 5"; \
  $(SIGNOFF) run signoff/$$config.toml --only lock,design,bench,coverage,mutants \
    --out $(SIGNOFF_OUT)/ci_$${name}_function -j 5 > $(SIGNOFF_OUT)/ci_$${name}_function.log 2>&1 & \
  pids="$$pids $$!"; \
done; \
status=0; \
for pid in $$pids; do wait $$pid || status=1; done; \
for level in $(1); do cat $(SIGNOFF_OUT)/ci_$${level##*:}_function.log; done; \
exit $$status
endef

.PHONY: function-earlier
ci-function: eco3-sources
	$(call function_items,cfr_lane:cfr_lane cfr_top_eco3:cfr_top-eco3)

function-earlier: eco-sources
	$(call function_items,cfr_top:cfr_top cfr_top_eco2:cfr_top-eco2)
	$(MAKE) eco-bench-on-base

ci-flow: lane-ci lane-equiv lane-place lane-check lane-scan-check lane-reset-check lane-scan-selftest lane-reset-selftest lane-equiv-selftest

ci-early: lane-early top-early top-check

# SIGN-OFF
# Each level is rebuilt to GDS first, the lane before the tops, whose check
# of the levels reads the lane's own run. Release 1.2's top is rebuilt and
# changed by release 1.3's and then release 1.4's stage, and release 1.4's
# top is signed off. The project's own checks then run on the lane and on
# release 1.4's final netlist. Release 1.2's and 1.3's tops keep their
# configurations and are signed off by signoff-earlier.
SIGNOFF_LEVELS := cfr_lane cfr_top-eco3

signoff: signoff-lane signoff-eco3 signoff-checks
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

signoff-eco3: signoff-lane eco3-final eco3-synth top-signoff-bumps
	$(SIGNOFF) run signoff/cfr_top_eco3.toml --out $(SIGNOFF_OUT)/cfr_top-eco3 -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); \
	  echo $$? > $(SIGNOFF_OUT)/cfr_top-eco3.exit

# Overrides named DFT_* and CHECK_* point the checks at a netlist and leave
# the layout stages' stamps alone.
signoff-checks: signoff-eco3 $(ECO3_CONSTRAINTS)/cfr_top.func.sdc $(ECO3_CONSTRAINTS)/cfr_top.shift.sdc
	$(MAKE) -k flat-timing target-check cell-counts lane-scan-check lane-reset-check top-scan-check top-reset-check \
	  eco-selftest eco3-selftest eco3-bench-on-1-3 eco3-reset-random eco3-reset-times \
	  DFT_LANE_NETLIST=$(LANE_RESULTS)/6_final.v DFT_TOP_NETLIST=$(ECO3_RESULTS)/6_final.v \
	  DFT_TOP_SCAN_WORK=$(DFT_BUILD)/eco3_top_scan DFT_TOP_RESET_WORK=$(DFT_BUILD)/eco3_top_reset \
	  CHECK_TOP_RESULTS=$(ECO3_RESULTS) CHECK_TOP_FINAL=$(ECO3_FINAL) CHECK_TOP_CONSTRAINTS=$(ECO3_CONSTRAINTS) \
	  CHECK_TOP_METRICS=$(ECO3_WORK)/logs/asap7/cfr_top/base/6_report.json \
	  CHECK_TOP_REPORT=$(SIGNOFF_OUT)/cfr_top-eco3/report.json CHECK_OUT=$(PROJECT_ROOT)/build/hier/eco3

# EARLIER RELEASES OF THE TOP
# Release 1.2's top and release 1.3's change of it, each signed off by its
# own configuration, with its exit kept as above.
.PHONY: signoff-earlier
signoff-earlier: signoff-top signoff-eco

signoff-top: signoff-lane top-final top-signoff-bumps
	$(SIGNOFF) run signoff/cfr_top.toml --out $(SIGNOFF_OUT)/cfr_top -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); \
	  echo $$? > $(SIGNOFF_OUT)/cfr_top.exit

signoff-eco: signoff-lane eco-final eco-synth top-signoff-bumps
	$(SIGNOFF) run signoff/cfr_top_eco2.toml --out $(SIGNOFF_OUT)/cfr_top-eco2 -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); \
	  echo $$? > $(SIGNOFF_OUT)/cfr_top-eco2.exit
