# Hand-off views for chip integration

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_ORFS ?= /opt/orfs/flow
HANDOFF_CONFIG ?= $(HANDOFF_ROOT)/flow/config.mk
HANDOFF_DESIGN ?= sidelink_detector
HANDOFF_SOURCE ?= $(HANDOFF_ROOT)/build/flow/results/asap7/sidelink_detector/base
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_CONSTRAINTS ?= $(HANDOFF_ROOT)/constraints/sidelink_detector.sdc
HANDOFF_MODES ?= func shift
HANDOFF_MODEL_MODE ?= func
HANDOFF_CORNERS ?= slow fast
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Prefix of every session on the routed database
# Each such session holds the routed block in memory, so a shared machine can run them one at a
# time, for example with HANDOFF_LOCK='flock /path/to/lockfile'.
HANDOFF_LOCK ?=

HANDOFF_ODB = $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_SCRIPTS = $(HANDOFF_ROOT)/flow/scripts
HANDOFF_VIEW = $(HANDOFF_OUT)/$(HANDOFF_DESIGN)
HANDOFF_LOGS = $(abspath $(HANDOFF_OUT))/logs
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).spef)
HANDOFF_NETLIST = $(HANDOFF_VIEW).v $(HANDOFF_VIEW)_power.v
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEW)_$(mode).sdc)
HANDOFF_COMMON = $(HANDOFF_SCRIPTS)/handoff_common.tcl

# Time a session into a file beside its log
HANDOFF_TIME = /usr/bin/time -f '%e %M' -o

# Run one script in an OpenROAD session of its own
HANDOFF_RUN = $(MAKE) --no-print-directory --file=$(HANDOFF_ORFS)/Makefile run \
  DESIGN_CONFIG=$(abspath $(HANDOFF_CONFIG)) WORK_HOME=$(abspath $(HANDOFF_OUT))/work \
  LOG_DIR=$(HANDOFF_LOGS) NUM_CORES=$(HANDOFF_THREADS) \
  HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_VIEW=$(abspath $@) \
  HANDOFF_CONSTRAINTS=$(abspath $(HANDOFF_CONSTRAINTS))

# Build one view in a session on the final database
# The log is searched afterwards, and a view whose session or check failed is removed, so that
# it is never taken as up to date.
define handoff_session
@mkdir -p $(@D) $(HANDOFF_LOGS)
@echo "Hand-off: $(@F) (log $(HANDOFF_LOGS)/handoff_$(@F).log)"
@$(HANDOFF_LOCK) $(HANDOFF_TIME) $(HANDOFF_LOGS)/handoff_$(@F).time $(HANDOFF_RUN) \
  RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_$(1).tcl RUN_LOG_NAME_STEM=handoff_$(@F) $(2) > /dev/null \
  || { grep -E "^(FAIL|Error|\[ERROR)" $(HANDOFF_LOGS)/handoff_$(@F).log; rm -f $@; exit 1; }
@grep -E "^(Hand-off|PASS)" $(HANDOFF_LOGS)/handoff_$(@F).log
@awk '{printf "Hand-off: $(@F) took %.0f s, peak memory %.1f GB\n", $$1, $$2 / 1048576}' \
  $(HANDOFF_LOGS)/handoff_$(@F).time
endef

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc
handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc
handoff-gds: $(HANDOFF_VIEW).gds
handoff-lef: $(HANDOFF_VIEW).lef
handoff-liberty: $(HANDOFF_LIBERTY)
handoff-netlist: $(HANDOFF_NETLIST)
handoff-spef: $(HANDOFF_SPEF)
handoff-sdc: $(HANDOFF_SDC)

# Layout
# The flow's final stage streams the GDS from the final database. The copy is checked in depth
# by the read-back.
$(HANDOFF_VIEW).gds: $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_ODB)
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "Hand-off: $(@F) from $<"
	@test $< -nt $(HANDOFF_ODB) || { echo "FAIL $(@F): $< is older than $(HANDOFF_ODB)"; exit 1; }
	@$(HANDOFF_TIME) $(HANDOFF_LOGS)/handoff_$(@F).time cp $< $@
	@cmp -s $< $@ && echo "PASS $(@F): $$(stat -c %s $@) bytes" || { rm -f $@; exit 1; }

# Abstract
$(HANDOFF_VIEW).lef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_lef.tcl $(HANDOFF_COMMON)
	$(call handoff_session,lef)

# Parasitics of each corner
$(HANDOFF_SPEF): $(HANDOFF_VIEW)_%.spef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_spef.tcl $(HANDOFF_COMMON)
	$(call handoff_session,spef,HANDOFF_CORNER=$*)

# Timing model of each corner
$(HANDOFF_LIBERTY): $(HANDOFF_VIEW)_%.lib: $(HANDOFF_ODB) $(HANDOFF_VIEW)_%.spef \
  $(HANDOFF_CONSTRAINTS) $(HANDOFF_SCRIPTS)/handoff_liberty.tcl $(HANDOFF_COMMON)
	$(call handoff_session,liberty,HANDOFF_CORNER=$* HANDOFF_MODE=$(HANDOFF_MODEL_MODE) \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_VIEW)_$*.spef))

# Netlists, plain and with supply pins
$(HANDOFF_VIEW).v: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl $(HANDOFF_COMMON)
	$(call handoff_session,netlist,HANDOFF_POWER_PINS=0)

$(HANDOFF_VIEW)_power.v: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl $(HANDOFF_COMMON)
	$(call handoff_session,netlist,HANDOFF_POWER_PINS=1)

# Constraints of each mode
$(HANDOFF_SDC): $(HANDOFF_VIEW)_%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_VIEW).v \
  $(HANDOFF_CONSTRAINTS) $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_COMMON)
	$(call handoff_session,sdc,HANDOFF_MODE=$* HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  HANDOFF_SPEFS='$(abspath $(HANDOFF_SPEF))' HANDOFF_NETLIST=$(abspath $(HANDOFF_VIEW).v))

# Read-back of the views in the tools that use them
# HANDOFF_READBACK_VIEWS names the folder of the views to read, so that a damaged copy can be
# read without touching the built views. The models are compared with the block figures in
# HANDOFF_READBACK_BLOCK, by default those of the same read-back. Every step runs, and the
# target fails when any check failed or could not run.
HANDOFF_READBACK_VIEWS ?= $(HANDOFF_OUT)
HANDOFF_READBACK_OUT ?= $(HANDOFF_OUT)/readback
HANDOFF_READBACK_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_READBACK_BLOCK ?= $(HANDOFF_READBACK_OUT)
HANDOFF_READBACK_STEPS ?= lef gds netlist netlist_power $(foreach corner,$(HANDOFF_READBACK_CORNERS),\
  block_$(corner)) $(foreach corner,$(HANDOFF_READBACK_CORNERS),liberty_$(corner))
HANDOFF_READBACK_DIR = $(abspath $(HANDOFF_READBACK_OUT))
HANDOFF_READBACK_LOGS = $(HANDOFF_READBACK_DIR)/logs
HANDOFF_READBACK_INPUT = $(abspath $(HANDOFF_READBACK_VIEWS))/$(HANDOFF_DESIGN)
HANDOFF_READBACK_ENV = READBACK_VIEW=$(HANDOFF_READBACK_INPUT) READBACK_OUT=$(HANDOFF_READBACK_DIR) \
  READBACK_SCRIPTS=$(HANDOFF_SCRIPTS) READBACK_DESIGN=$(HANDOFF_DESIGN)
HANDOFF_READBACK_ORFS = $(MAKE) --no-print-directory --file=$(HANDOFF_ORFS)/Makefile run \
  DESIGN_CONFIG=$(abspath $(HANDOFF_CONFIG)) WORK_HOME=$(HANDOFF_READBACK_DIR)/work \
  LOG_DIR=$(HANDOFF_READBACK_LOGS)/orfs NUM_CORES=$(HANDOFF_THREADS) $(HANDOFF_READBACK_ENV)

# Command of each step
HANDOFF_READBACK_lef = $(HANDOFF_READBACK_ORFS) RUN_LOG_NAME_STEM=lef \
  RUN_SCRIPT=$(HANDOFF_ROOT)/scripts/handoff_readback_lef.tcl
HANDOFF_READBACK_gds = env $(HANDOFF_READBACK_ENV) $(HANDOFF_PYTHON) \
  $(HANDOFF_ROOT)/scripts/handoff_readback_gds.py
HANDOFF_READBACK_netlist = $(HANDOFF_READBACK_ORFS) RUN_LOG_NAME_STEM=netlist READBACK_POWER_PINS=0 \
  RUN_SCRIPT=$(HANDOFF_ROOT)/scripts/handoff_readback_netlist.tcl
HANDOFF_READBACK_netlist_power = $(HANDOFF_READBACK_ORFS) RUN_LOG_NAME_STEM=netlist_power \
  READBACK_POWER_PINS=1 RUN_SCRIPT=$(HANDOFF_ROOT)/scripts/handoff_readback_netlist.tcl
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_READBACK_block_$(corner) = \
  $$(HANDOFF_READBACK_ORFS) RUN_LOG_NAME_STEM=block_$(corner) READBACK_CORNER=$(corner) \
  READBACK_MODE=$(HANDOFF_MODEL_MODE) HANDOFF_ODB=$$(abspath $$(HANDOFF_ODB)) \
  RUN_SCRIPT=$$(HANDOFF_ROOT)/scripts/handoff_readback_block.tcl))
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_READBACK_LOCK_block_$(corner) = $$(HANDOFF_LOCK)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval HANDOFF_READBACK_liberty_$(corner) = \
  env $$(HANDOFF_READBACK_ENV) READBACK_CORNER=$(corner) READBACK_MODE=$(HANDOFF_MODEL_MODE) \
  READBACK_BLOCK=$$(abspath $$(HANDOFF_READBACK_BLOCK)) \
  sta -no_splash -exit $$(HANDOFF_ROOT)/scripts/handoff_readback_liberty.tcl))

.PHONY: handoff-readback
handoff-readback: $(if $(filter $(abspath $(HANDOFF_OUT)),$(abspath $(HANDOFF_READBACK_VIEWS))),handoff)
	@rm -rf $(HANDOFF_READBACK_DIR)
	@mkdir -p $(HANDOFF_READBACK_LOGS)
	@$(foreach step,$(HANDOFF_READBACK_STEPS),\
	  echo "Read-back: $(step) (log $(HANDOFF_READBACK_LOGS)/$(step).log)"; \
	  $(HANDOFF_READBACK_LOCK_$(step)) $(HANDOFF_TIME) $(HANDOFF_READBACK_LOGS)/$(step).time \
	    $(HANDOFF_READBACK_$(step)) > $(HANDOFF_READBACK_LOGS)/$(step).log 2>&1; \
	  status=$$?; \
	  grep -E "^(PASS|FAIL)" $(HANDOFF_READBACK_LOGS)/$(step).log | tee -a $(HANDOFF_READBACK_DIR)/results.txt; \
	  if [ $$status -ne 0 ] && ! grep -q "^FAIL" $(HANDOFF_READBACK_LOGS)/$(step).log; then \
	    echo "FAIL $(step): session ended with status $$status" | tee -a $(HANDOFF_READBACK_DIR)/results.txt; fi; \
	  if ! grep -q "^PASS" $(HANDOFF_READBACK_LOGS)/$(step).log; then \
	    echo "FAIL $(step): no check passed" | tee -a $(HANDOFF_READBACK_DIR)/results.txt; fi;)
	@$(HANDOFF_READBACK_ENV) READBACK_STEPS='$(HANDOFF_READBACK_STEPS)' \
	  READBACK_CORNERS='$(HANDOFF_READBACK_CORNERS)' READBACK_LOGS=$(abspath $(HANDOFF_LOGS)) \
	  READBACK_SOURCE=$(abspath $(HANDOFF_ODB)) READBACK_BLOCK=$(abspath $(HANDOFF_READBACK_BLOCK)) \
	  tclsh $(HANDOFF_ROOT)/scripts/handoff_readback_figures.tcl
	@passed=$$(grep -c "^PASS" $(HANDOFF_READBACK_DIR)/results.txt); \
	  failed=$$(grep -c "^FAIL" $(HANDOFF_READBACK_DIR)/results.txt); \
	  echo "Read-back: $$passed checks passed, $$failed failed"; \
	  echo "Read-back: figures in $(HANDOFF_READBACK_DIR)/figures.rst"; \
	  if [ $$failed -ne 0 ]; then echo "FAIL handoff-readback"; exit 1; fi; \
	  echo "PASS handoff-readback"
