# Hand-off views for chip integration

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_ORFS ?= /opt/orfs/flow
HANDOFF_CONFIG ?= $(HANDOFF_ROOT)/flow/config.mk
HANDOFF_DESIGN ?= sidelink_detector
HANDOFF_SOURCE ?= $(HANDOFF_ROOT)/build/flow/results/asap7/sidelink_detector/base
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_CONSTRAINTS ?= $(HANDOFF_ROOT)/constraints/sidelink_detector.sdc
HANDOFF_MODE ?= func
HANDOFF_CORNERS ?= slow fast
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_ODB = $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_SCRIPTS = $(HANDOFF_ROOT)/flow/scripts
HANDOFF_VIEW = $(HANDOFF_OUT)/$(HANDOFF_DESIGN)
HANDOFF_LOGS = $(abspath $(HANDOFF_OUT))/logs
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEW)_$(corner).spef)
HANDOFF_NETLIST = $(HANDOFF_VIEW).v $(HANDOFF_VIEW)_power.v

# Run one script in an OpenROAD session of its own
# The log is searched afterwards, and a view whose session or check failed is removed, so that
# it is never taken as up to date.
HANDOFF_RUN = $(MAKE) --no-print-directory --file=$(HANDOFF_ORFS)/Makefile run \
  DESIGN_CONFIG=$(abspath $(HANDOFF_CONFIG)) WORK_HOME=$(abspath $(HANDOFF_OUT))/work \
  LOG_DIR=$(HANDOFF_LOGS) NUM_CORES=$(HANDOFF_THREADS) \
  HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_VIEW=$(abspath $@) HANDOFF_MODE=$(HANDOFF_MODE) \
  HANDOFF_CONSTRAINTS=$(abspath $(HANDOFF_CONSTRAINTS))

define handoff_session
@mkdir -p $(@D)
@echo "Hand-off: $(@F) (log $(HANDOFF_LOGS)/handoff_$(@F).log)"
@$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/handoff_$(1).tcl RUN_LOG_NAME_STEM=handoff_$(@F) \
  $(2) > /dev/null || { grep -E "^(FAIL|Error|\[ERROR)" $(HANDOFF_LOGS)/handoff_$(@F).log; \
  rm -f $@; exit 1; }
@grep -E "^(Hand-off|PASS)" $(HANDOFF_LOGS)/handoff_$(@F).log
endef

.PHONY: handoff handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc
handoff: handoff-gds handoff-lef handoff-liberty handoff-netlist handoff-spef handoff-sdc
handoff-gds: $(HANDOFF_VIEW).gds
handoff-lef: $(HANDOFF_VIEW).lef
handoff-liberty: $(HANDOFF_LIBERTY)
handoff-netlist: $(HANDOFF_NETLIST)
handoff-spef: $(HANDOFF_SPEF)
handoff-sdc: $(HANDOFF_VIEW).sdc

# Layout
$(HANDOFF_VIEW).gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	@echo "Hand-off: $(@F) from $<"
	@cp $< $@
	@cmp -s $< $@ && $(HANDOFF_PYTHON) -c "import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); \
	  tops = [cell.name for cell in layout.top_cells()]; \
	  print(f'PASS {sys.argv[3]}: {sys.argv[4]} bytes, {layout.cells()} cells, top cell {tops[0]}') \
	  if tops == [sys.argv[2]] else sys.exit(f'FAIL {sys.argv[3]}: top cells {tops}')" \
	  $@ $(HANDOFF_DESIGN) $(@F) $$(stat -c %s $@) || { rm -f $@; exit 1; }

# Abstract
$(HANDOFF_VIEW).lef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_lef.tcl $(HANDOFF_SCRIPTS)/handoff_common.tcl
	$(call handoff_session,lef)

# Parasitics of each corner
$(HANDOFF_SPEF): $(HANDOFF_VIEW)_%.spef: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_spef.tcl \
  $(HANDOFF_SCRIPTS)/handoff_common.tcl
	$(call handoff_session,spef,HANDOFF_CORNER=$*)

# Timing model of each corner
$(HANDOFF_LIBERTY): $(HANDOFF_VIEW)_%.lib: $(HANDOFF_ODB) $(HANDOFF_VIEW)_%.spef \
  $(HANDOFF_CONSTRAINTS) $(HANDOFF_SCRIPTS)/handoff_liberty.tcl $(HANDOFF_SCRIPTS)/handoff_common.tcl
	$(call handoff_session,liberty,HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $(HANDOFF_VIEW)_$*.spef))

# Netlists, plain and with supply pins
$(HANDOFF_VIEW).v: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl $(HANDOFF_SCRIPTS)/handoff_common.tcl
	$(call handoff_session,netlist,HANDOFF_POWER_PINS=0)

$(HANDOFF_VIEW)_power.v: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)/handoff_netlist.tcl $(HANDOFF_SCRIPTS)/handoff_common.tcl
	$(call handoff_session,netlist,HANDOFF_POWER_PINS=1)

# Constraints of the mode
$(HANDOFF_VIEW).sdc: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_VIEW).v $(HANDOFF_CONSTRAINTS) \
  $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(HANDOFF_SCRIPTS)/handoff_common.tcl
	$(call handoff_session,sdc,HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	  HANDOFF_SPEFS='$(abspath $(HANDOFF_SPEF))' HANDOFF_NETLIST=$(abspath $(HANDOFF_VIEW).v))
