# Sidelink detector build

SHELL := /bin/bash
CONFIG := signoff/sidelink_detector.toml
SIGNOFF_CORES ?= 8

.PHONY: all cases cases-check selftest unit bench mutants coverage regression early ci signoff clean \
  power-sources psfch-bound

all: bench

# reference model and vectors
cases:
	python3 model/generate_cases.py

selftest:
	python3 model/selftest.py

# Regenerate the vectors and stop if they differ from the committed ones
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# unit benches
unit:
	scripts/run_unit_benches.sh

# testbench and mutants on the RTL
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/mutants

# coverage joined the regression at RTL freeze
coverage:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,coverage --out build/signoff/coverage

regression:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/regression

# PSFCH record time against the interface's bound, NUM_LANES 2 to 8
PSFCH_BOUND_ARGS ?=

psfch-bound:
	bash scripts/psfch_bound.sh $(PSFCH_BOUND_ARGS)

-include flow/flow.mk

# hand-off views from the final database
-include flow/handoff.mk

# constraints and taps on the placed database
EARLY_ODB = $(FLOW_WORK)/results/asap7/sidelink_detector/base/3_3_place_gp.odb

early: global_place
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(EARLY_ODB)

# the project's own sign-off scripts
# Each runs on a database of CHECK_RESULTS and ends with one PASS or FAIL line.
CHECK_RESULTS ?= build/flow/results/asap7/sidelink_detector/base
CHECK_BUILD ?= build/checks
SCAN_SHIFT_ODB ?= 6_final.odb
VT_MIX_ODB ?= 6_final.odb
VT_MIX_SPEF ?= 6_final.spef
VT_MIX_BEFORE_ODB ?= 5_4_route_eco.odb
VT_MIX_BEFORE_SPEF ?= 5_4_route_eco-after.spef
VT_MIX_LABEL ?= final
UTILIZATION_ODB ?= 6_final.odb
CLOCK_SKEW_ODB ?= 6_final.odb
FOUR_STATE_RTL ?= rtl
CHECK_RUN = $(FLOW_MAKE) run SIDELINK_BUILD=$(abspath $(CHECK_BUILD))/$@

.PHONY: scan-shift four-state vt-mix utilization clock-skew clock-roots floorplan-scan

# scan shift of the netlist through every chain
scan-shift:
	@$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/scan_shift.tcl RUN_LOG_NAME_STEM=scan_shift \
	  SIDELINK_DB=$(abspath $(CHECK_RESULTS))/$(SCAN_SHIFT_ODB)

# control outputs known after reset in a four-state simulation of the RTL
four-state:
	@FOUR_STATE_BUILD=$(abspath $(CHECK_BUILD))/$@ scripts/four_state.sh $(FOUR_STATE_RTL)

# threshold voltage mix, before and after recovery
vt-mix:
	@$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/vt_mix.tcl RUN_LOG_NAME_STEM=vt_mix \
	  SIDELINK_DB=$(abspath $(CHECK_RESULTS))/$(VT_MIX_ODB) \
	  SIDELINK_SPEF=$(abspath $(CHECK_RESULTS))/$(VT_MIX_SPEF) \
	  SIDELINK_BEFORE_DB=$(abspath $(CHECK_RESULTS))/$(VT_MIX_BEFORE_ODB) \
	  SIDELINK_BEFORE_SPEF=$(abspath $(CHECK_RESULTS))/$(VT_MIX_BEFORE_SPEF) \
	  SIDELINK_LABEL='$(VT_MIX_LABEL)'

# outline as specified, and utilization
utilization:
	@$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/utilization.tcl RUN_LOG_NAME_STEM=utilization \
	  SIDELINK_DB=$(abspath $(CHECK_RESULTS))/$(UTILIZATION_ODB)

# clock insertion delay by group, and the macros' clock pins against the port skew limit
clock-skew:
	@$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_skew.tcl RUN_LOG_NAME_STEM=clock_skew \
	  SIDELINK_DB=$(abspath $(CHECK_RESULTS))/$(CLOCK_SKEW_ODB)

# supply feed points at the bumps, from the final database
# The committed file must match the database, so a changed grid or outline shows here.
POWER_SOURCES_ODB ?= 6_final.odb
power-sources:
	@mkdir -p $(CHECK_BUILD)
	@$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/power_sources.tcl RUN_LOG_NAME_STEM=power_sources \
	  POWER_SOURCES=$(abspath $(CHECK_BUILD))/power_sources.toml \
	  POWER_SOURCES_ODB=$(abspath $(CHECK_RESULTS))/$(POWER_SOURCES_ODB)
	@cmp -s $(CHECK_BUILD)/power_sources.toml signoff/power_sources.toml || \
	  { echo "FAIL: signoff/power_sources.toml differs from the database; copy $(CHECK_BUILD)/power_sources.toml"; exit 1; }
	@echo "PASS: signoff/power_sources.toml matches the database"

# Clock branches: each register's and macro's clock pin keeps the clock branch root (clock port,
# gate or inverter output) that it had after placement, through the tree and every later edit.
CLOCK_ROOTS_ODB ?= 6_final.odb
CLOCK_ROOTS_PLACE_RESULTS ?= $(CHECK_RESULTS)
clock-roots:
	@mkdir -p $(CHECK_BUILD)
	@$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_roots_check.tcl RUN_LOG_NAME_STEM=clock_roots_place \
	  CLOCK_ROOTS_ODB=$(abspath $(CLOCK_ROOTS_PLACE_RESULTS))/3_place.odb \
	  CLOCK_ROOTS_OUT=$(abspath $(CHECK_BUILD))/clock_roots_place.txt CLOCK_ROOTS_REFERENCE=
	@$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/scripts/clock_roots_check.tcl RUN_LOG_NAME_STEM=clock_roots \
	  CLOCK_ROOTS_ODB=$(abspath $(CHECK_RESULTS))/$(CLOCK_ROOTS_ODB) \
	  CLOCK_ROOTS_OUT=$(abspath $(CHECK_BUILD))/clock_roots.txt \
	  CLOCK_ROOTS_REFERENCE=$(abspath $(CHECK_BUILD))/clock_roots_place.txt \
	  || { echo "FAIL: clock pins changed branch in $(CLOCK_ROOTS_ODB)"; exit 1; }
	@echo "PASS: every clock pin of $(CLOCK_ROOTS_ODB) keeps its branch from placement"

# Floorplan and scan targets on the final database
# The check reads the database of its flow variant's results folder.
FLOORPLAN_VARIANT ?= base
floorplan-scan:
	@$(FLOW_MAKE) FLOW_VARIANT=$(FLOORPLAN_VARIANT) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_final FLOW_CHECK_ODB=6_final.odb > /dev/null; \
	  status=$$?; \
	  log=$(FLOW_WORK)/logs/asap7/sidelink_detector/$(FLOORPLAN_VARIANT)/check_floorplan_final.log; \
	  grep -E "^(FAIL|Error)" $$log; \
	  grep -E "^(Floorplan|PASS scan)" $$log || status=1; \
	  exit $$status

# continuous integration
# The regression and the flow share the machine: the signoff command's benches on six cores and
# the flow through global placement on nine, whose checks and early sign-off then run side by
# side. Each step prints its time.
# CI's global placement leaves out the timing-driven and routability passes, which took 29 of the
# flow's 40 minutes, and the stages' metrics reports: the checks that it feeds (constraints,
# macros, supplies, floorplan and scan) do not depend on them. It works in a folder of its own.
CI_SIGNOFF_CORES ?= 6
CI_FLOW_THREADS ?= 9
CI_FLOW = FLOW_THREADS=$(CI_FLOW_THREADS) FLOW_WORK=$(CURDIR)/build/ci_flow \
  FLOW_SETTINGS='GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1'
CI_TIMED = start=$$(date +%s); $(1); status=$$?; \
  echo "CI: $(2) took $$(( $$(date +%s) - start )) s"; exit $$status

ci:
	@$(call CI_TIMED,$(MAKE) --no-print-directory selftest cases-check,model self-test and vectors)
	@$(call CI_TIMED,$(MAKE) --no-print-directory -j 3 --output-sync=target regression flow-ci early \
	  SIGNOFF_CORES=$(CI_SIGNOFF_CORES) $(CI_FLOW),regression with flow and early sign-off)

# the whole flow to GDS, the whole sign-off and the own scripts
OWN_CHECKS = scan-shift four-state vt-mix utilization clock-skew clock-roots floorplan-scan
signoff: final
	$(MAKE) --no-print-directory power-sources; \
	  status=$$?; \
	  signoff run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	  for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	  exit $$status

clean:
	rm -rf build/signoff build/flow build/ci_flow
