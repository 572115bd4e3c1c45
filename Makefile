PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(PROJECT_ROOT)/flow/lane/lane.mk
include $(PROJECT_ROOT)/flow/top/top.mk
include $(PROJECT_ROOT)/flow/checks.mk
include $(PROJECT_ROOT)/flow/handoff.mk
include $(PROJECT_ROOT)/flow/release.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := $(PRODUCT_BUILD)/signoff
COMMA := ,
SIGNOFF_CORES ?= 8

.PHONY: all sim product-ci ci-lock ci-function ci-flow ci-early product-signoff signoff-lane signoff-top signoff-checks

all: views

# PRODUCTS
# PARITY on the command line picks one product (flow/products.mk). Without
# it, each of these targets runs for release 2.0 and then for release 3.0,
# each in a make of its own, and fails when either fails.
# CI runs the two products side by side, each into a log of its own that is
# printed when both have ended.
BOTH_PRODUCTS := signoff views views-check
.PHONY: $(BOTH_PRODUCTS) ci
ifeq ($(origin PARITY),command line)
$(BOTH_PRODUCTS) ci: %: product-%
else
$(BOTH_PRODUCTS):
	status=0; for parity in $(PRODUCTS); do $(MAKE) --no-print-directory PARITY=$$parity $@ || status=1; done; exit $$status

ci:
	@mkdir -p $(PROJECT_ROOT)/build
	@pids=; for parity in $(PRODUCTS); do \
	  $(MAKE) --no-print-directory -k PARITY=$$parity ci > $(PROJECT_ROOT)/build/ci_product$$parity.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for parity in $(PRODUCTS); do echo "== product PARITY=$$parity"; cat $(PROJECT_ROOT)/build/ci_product$$parity.log; done; \
	exit $$status
endif

# The top's synthesis and flow read the lane's routed views.
$(TOP_BUILD)/stamps/synth.sha $(TOP_NETLIST): | lane-views

# SIMULATION
# Every run of the testbench, as the sign-off configuration lists them.
sim:
	cd $(PROJECT_ROOT) && $(call simulate_bench,$(PROJECT_ROOT)/designs/$(TOP_DESIGN).json,$(PRODUCT_BUILD)/sim)

# CONTINUOUS INTEGRATION
# The sign-off command's function checks run in the background beside the
# lane's flow and the early runs, whose own order is kept; the top's mutant
# check is the longest of them (run C5: 824 s of the 1,317 s that the two
# parts took one after the other). The function checks' report comes after
# the rest, and either part's failure fails CI.
product-ci: ci-lock
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory ci-function > $(SIGNOFF_OUT)/ci_function.log 2>&1 & function=$$!; \
	status=0; $(MAKE) --no-print-directory ci-flow ci-early || status=1; \
	wait $$function || { status=1; echo "ci-function failed"; }; \
	cat $(SIGNOFF_OUT)/ci_function.log; \
	exit $$status

ci-lock:
	$(SIGNOFF) lock

# $(call function_items,config:checks pairs): sign-off runs side by side,
# CI_CORES_<config> cores each (four unless set), with their reports one
# after another in the log.
CI_CORES_$(TOP_DESIGN) := 6
define function_items
@mkdir -p $(SIGNOFF_OUT)
@pids=; for item in $(1); do \
  config=$${item%%:*}; checks=$${item##*:}; \
  cores=4; $(foreach config,$(filter CI_CORES_%,$(.VARIABLES)),[ "$$config" = "$(config:CI_CORES_%=%)" ] && cores=$($(config));) \
  echo "$(SIGNOFF) run signoff/$$config.toml --only $$checks --out $(SIGNOFF_OUT)/ci_$$config -j $$cores"; \
  $(SIGNOFF) run signoff/$$config.toml --only $$checks --out $(SIGNOFF_OUT)/ci_$$config -j $$cores \
    > $(SIGNOFF_OUT)/ci_$$config.log 2>&1 & \
  pids="$$pids $$!"; \
done; \
status=0; \
for pid in $$pids; do wait $$pid || status=1; done; \
for item in $(1); do cat $(SIGNOFF_OUT)/ci_$${item%%:*}.log; done; \
exit $$status
endef

ci-function:
	$(call function_items,$(LANE_DESIGN):lock$(COMMA)design$(COMMA)bench$(COMMA)coverage$(COMMA)mutants \
	  $(TOP_DESIGN):lock$(COMMA)design$(COMMA)bench$(COMMA)coverage$(COMMA)mutants)

ci-flow: lane-ci lane-equiv lane-place lane-check lane-scan-check lane-reset-check lane-scan-selftest lane-reset-selftest lane-equiv-selftest

# The constraints are read on the synthesized netlists of both levels once
# the top's exist, and the check's self-test must see them stop.
# Release 2.0's netlists against R12's, and the product modules against
# release 2.0's, are checked with release 2.0's CI.
CI_RELEASE2 := $(if $(filter 0,$(PARITY)),release2-equiv release2-equiv-selftest product-diff product-diff-selftest)
ci-early: lane-early top-early top-check constraints-check constraints-check-selftest status-wait status-wait-selftest \
  $(CI_RELEASE2)

# SIGN-OFF
# Each level is rebuilt to GDS first, the lane before the top, whose check
# of the levels reads the lane's own run. The project's own checks then run
# on the final netlists.
SIGNOFF_LEVELS := $(LANE_DESIGN) $(TOP_DESIGN)

product-signoff: signoff-lane signoff-top signoff-checks
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "$$level: sign-off exit $$(cat $(SIGNOFF_OUT)/$$level.exit)"; done
	@echo "own checks: exit $$(cat $(SIGNOFF_OUT)/own_checks.exit)"
	@for file in $(foreach level,$(SIGNOFF_LEVELS),$(SIGNOFF_OUT)/$(level).exit) $(SIGNOFF_OUT)/own_checks.exit; do \
	  [ "$$(cat $$file 2>/dev/null)" = 0 ] || { echo "not passed: $$file"; exit 1; }; done

# A level's failure is kept in its exit file, so that the other levels and
# the own checks still run and the whole picture comes out of one run.
# SIGNOFF_ARGS passes --record or --release.
SIGNOFF_ARGS ?=

signoff-lane: lane-final lane-views
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$(LANE_DESIGN).toml --out $(SIGNOFF_OUT)/$(LANE_DESIGN) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); \
	  echo $$? > $(SIGNOFF_OUT)/$(LANE_DESIGN).exit

signoff-top: signoff-lane top-final top-signoff-bumps
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml --out $(SIGNOFF_OUT)/$(TOP_DESIGN) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); \
	  echo $$? > $(SIGNOFF_OUT)/$(TOP_DESIGN).exit

# Overrides named DFT_* point the checks at the final netlists and leave the
# layout stages' stamps alone. Their exit is kept like a level's, so that
# make signoff still prints every verdict when one of them fails.
signoff-checks: signoff-top
	$(MAKE) -k flat-timing target-check cell-counts lane-scan-check lane-reset-check top-scan-check top-reset-check \
	  reset-random reset-times reset-times-selftest status-wait status-wait-selftest \
	  DFT_LANE_NETLIST=$(LANE_RESULTS)/6_final.v DFT_TOP_NETLIST=$(TOP_RESULTS)/6_final.v; \
	  echo $$? > $(SIGNOFF_OUT)/own_checks.exit

# SUSTAINED WORKLOAD POWER
# The power check alone, with the bench's sustained workload in place of the
# virus, on the lane and on the top of the last make signoff. The top counts
# each lane with the power of the lane's own sign-off run, so the slice is
# the top's logic plus eight lanes on the workload.
.PHONY: workload-power
workload-power: $(LANE_FINAL)/$(LANE_DESIGN).gds $(TOP_FINAL)/$(TOP_DESIGN).gds
	@[ -f $(SIGNOFF_OUT)/$(LANE_DESIGN)/report.json ] || { echo "FAIL  no lane sign-off report: run make signoff first"; exit 1; }
	$(SIGNOFF) run signoff/$(LANE_DESIGN).toml --only power -D workload=workload \
	  --out $(SIGNOFF_OUT)/$(LANE_DESIGN)-workload -j $(SIGNOFF_CORES) > $(SIGNOFF_OUT)/$(LANE_DESIGN)-workload.log 2>&1 & lane=$$!; \
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml --only power -D workload=workload \
	  --out $(SIGNOFF_OUT)/$(TOP_DESIGN)-workload -j $(SIGNOFF_CORES) > $(SIGNOFF_OUT)/$(TOP_DESIGN)-workload.log 2>&1; top=$$?; \
	wait $$lane; lane=$$?; cat $(SIGNOFF_OUT)/$(LANE_DESIGN)-workload.log $(SIGNOFF_OUT)/$(TOP_DESIGN)-workload.log; \
	[ $$lane = 0 ] && [ $$top = 0 ] || exit 1
	python3 -c 'import json, sys; \
	lane = json.load(open(sys.argv[1]))["figures"]["power_mw"]; top = json.load(open(sys.argv[2]))["figures"]; \
	logic = top["power_mw"] - top["macro_power_mw"]; \
	print("workload power: lane %.2f mW, top logic %.2f mW, slice %.2f mW" % (lane, logic, logic + 8 * lane))' \
	  $(SIGNOFF_OUT)/$(LANE_DESIGN)-workload/report.json $(SIGNOFF_OUT)/$(TOP_DESIGN)-workload/report.json
