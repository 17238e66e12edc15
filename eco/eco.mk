# ECO 1 build rules

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_NAME = eco1
ECO_SOURCE = $(ECO_ROOT)/build/$(ECO_NAME)/src
ECO_STAMPS = $(FLOW_WORK)/stamps/$(ECO_NAME)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/sidelink_detector/$(ECO_NAME)
ECO_BASE = $(FLOW_RESULTS)
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_NAME)

# Patched RTL in the flow's file order
ECO_RTL = $(ECO_SOURCE)/rtl/sidelink_pkg.sv \
  $(filter-out %/sidelink_pkg.sv,$(sort $(wildcard $(ECO_ROOT)/rtl/*.sv)))
ECO_RTL_FILES = $(subst $(ECO_ROOT)/rtl/,$(ECO_SOURCE)/rtl/,$(ECO_RTL))

# Inputs of each ECO stage
# Each stage hashes the content of its inputs with the hash of the stage before, as the flow's
# stages do, so that it reruns only when an input's content changes.
ECO_INPUTS_source = $(ECO_ROOT)/eco/apply.sh $(wildcard $(ECO_ROOT)/eco/*.patch) \
  $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/rtl/macros/*.sv $(ECO_ROOT)/tb/*.sv $(ECO_ROOT)/tb/unit/*.sv) \
  $(ECO_ROOT)/design.json $(wildcard $(ECO_ROOT)/model/*.py $(ECO_ROOT)/model/sidelink/*.py $(ECO_ROOT)/tests/cases/*)
ECO_INPUTS_synth = $(FLOW_COMMON) $(FLOW_SCRIPTS)/rtl_registers.tcl $(ECO_RTL_FILES)
ECO_INPUTS_patch = $(ECO_ROOT)/eco/nack_only_eco.tcl
ECO_INPUTS_grt = $(ECO_ROOT)/eco/nack_only_grt.tcl $(FLOW_SDC)
ECO_INPUTS_drt = $(ECO_ROOT)/eco/nack_only_drt.tcl
ECO_INPUTS_fill = $(ECO_ROOT)/eco/nack_only_fill.tcl
ECO_INPUTS_timing = $(FLOW_SCRIPTS)/route_eco.tcl $(ECO_ROOT)/eco/swapped_cells.tcl $(FLOW_SDC)
ECO_INPUTS_final = $(FLOW_SCRIPTS)/upper_metal_rc.tcl
ECO_PREVIOUS_patch = synth
ECO_PREVIOUS_grt = patch
ECO_PREVIOUS_drt = grt
ECO_PREVIOUS_fill = drt
ECO_PREVIOUS_timing = fill
ECO_PREVIOUS_final = timing

# Synthesis hashes the patched RTL itself, so that a change of the bench alone keeps it
ECO_AFTER_synth = $(ECO_STAMPS)/source.done

# The patch also waits for release 1.1's final database
ECO_BASE_HASH_patch = $(FLOW_STAMPS)/final.hash
ECO_BASE_DONE_patch = $(FLOW_STAMPS)/final.done

# Steps of each ECO stage
ECO_RUN_source = $(ECO_ROOT)/eco/apply.sh $(ECO_SOURCE)
ECO_RUN_synth = $(ECO_MAKE) VERILOG_FILES='$(ECO_RTL_FILES)' do-yosys-canonicalize do-yosys do-1_synth
ECO_RUN_patch = mkdir -p $(ECO_RESULTS) && cp $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
  $(ECO_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/eco/nack_only_eco.tcl RUN_LOG_NAME_STEM=5_eco_place \
  ECO_BASE_ODB=$(ECO_BASE)/6_final.odb \
  ECO_NETLIST_ODB=$(ECO_RESULTS)/1_synth.odb ECO_BASE_NETLIST_ODB=$(ECO_BASE)/1_synth.odb \
  ECO_PLACED=$(ECO_RESULTS)/5_eco_place.odb ECO_REMOVED=$(ECO_RESULTS)/removed_cells.txt > /dev/null
ECO_RUN_grt = $(ECO_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/eco/nack_only_grt.tcl RUN_LOG_NAME_STEM=5_eco_grt \
  ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_PLACED=$(ECO_RESULTS)/5_eco_place.odb ECO_SDC=$(FLOW_SDC) \
  ECO_REROUTE=$(ECO_REROUTE) ECO_REROUTED=$(ECO_RESULTS)/rerouted_nets.txt \
  ECO_OUTPUT=$(ECO_RESULTS)/5_eco_grt.odb > /dev/null
ECO_RUN_drt = $(ECO_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/eco/nack_only_drt.tcl RUN_LOG_NAME_STEM=5_eco_drt \
  ECO_GLOBAL=$(ECO_RESULTS)/5_eco_grt.odb ECO_REROUTED=$(ECO_RESULTS)/rerouted_nets.txt \
  ECO_OUTPUT=$(ECO_RESULTS)/5_eco_drt.odb > /dev/null
ECO_RUN_fill = $(ECO_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/eco/nack_only_fill.tcl RUN_LOG_NAME_STEM=5_eco_fill \
  ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_ROUTED=$(ECO_RESULTS)/5_eco_drt.odb \
  ECO_REMOVED=$(ECO_RESULTS)/removed_cells.txt ECO_REROUTED=$(ECO_RESULTS)/rerouted_nets.txt \
  ECO_OUTPUT=$(ECO_RESULTS)/5_eco.odb ECO_EXCEPT=$(ECO_RESULTS)/frozen_except.txt > /dev/null

# Repair timing on the routed ECO with the flow's own route ECO, flavour swaps only
# The swaps keep every cell's outline and wires. The start cells that they swap join the
# frozen table's list.
ECO_RUN_timing = $(ECO_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
  ROUTE_ECO_INPUT=$(ECO_RESULTS)/5_eco.odb ROUTE_ECO_SDC=$(FLOW_SDC) \
  ROUTE_ECO_OUTPUT=$(ECO_RESULTS)/5_route.odb ROUTE_ECO_ROUNDS=0 ROUTE_ECO_REROUTE=changed > /dev/null && \
  $(ECO_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/eco/swapped_cells.tcl RUN_LOG_NAME_STEM=5_5_swapped_cells \
  ECO_BASE_ODB=$(ECO_BASE)/6_final.odb ECO_SWAPPED_ODB=$(ECO_RESULTS)/5_route.odb \
  ECO_EXCEPT=$(ECO_RESULTS)/frozen_except.txt > /dev/null

# Rerouting of the ECO
# "changed" routes again only the nets whose pins changed and those of the new cells'
# neighbours, and "all" routes every net but the supplies again, as the flow does. Routing every
# net in run e2 lengthened old nets whose slew and setup release 1.1 had met with little margin
# (154 slew misses, setup -54.7 ps at SS on unchanged decoder paths), so the ECO keeps the old
# wires.
ECO_REROUTE ?= changed
ECO_RUN_final = $(ECO_MAKE) do-finish do-gds

define ECO_STAGE
$(ECO_STAMPS)/$(1).hash: FORCE $(if $(ECO_PREVIOUS_$(1)),$(ECO_STAMPS)/$(ECO_PREVIOUS_$(1)).hash) $(ECO_BASE_HASH_$(1)) \
  | $(ECO_AFTER_$(1))
	@mkdir -p $(ECO_STAMPS)
	@cat $(ECO_INPUTS_$(1)) $(if $(ECO_PREVIOUS_$(1)),$(ECO_STAMPS)/$(ECO_PREVIOUS_$(1)).hash) $(ECO_BASE_HASH_$(1)) \
	  | sha256sum > $$@.new
	@echo "$(subst $(ECO_ROOT)/,,$(FLOW_DONT_USE) $(ECO_INPUTS_$(1)) $(ECO_RUN_$(1)))" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "ECO stage $(1): inputs changed"; fi

$(ECO_STAMPS)/$(1).done: $(ECO_STAMPS)/$(1).hash \
  $(if $(ECO_PREVIOUS_$(1)),$(ECO_STAMPS)/$(ECO_PREVIOUS_$(1)).done) $(ECO_BASE_DONE_$(1)) | $(ECO_AFTER_$(1))
	@echo "ECO stage $(1): running"
	$(ECO_RUN_$(1))
	@touch $$@

.PHONY: eco1-$(1)
eco1-$(1): $(ECO_STAMPS)/$(1).done
endef

$(foreach stage,source synth patch grt drt fill timing final,$(eval $(call ECO_STAGE,$(stage))))

# Patched sources alone, for the benches
# The sign-off of the ECO reads them from build/eco1/src, so they do not wait for the flow.
.PHONY: eco1-sources
eco1-sources:
	$(ECO_RUN_source)

# Frozen table of the ECO's sign-off
# The committed table must match the list that the ECO wrote, so a changed ECO shows here.
.PHONY: eco1-frozen
eco1-frozen: eco1-timing
	@mkdir -p $(ECO_ROOT)/build/checks/eco1
	@python3 $(ECO_ROOT)/eco/frozen_table.py $(ECO_RESULTS)/frozen_except.txt \
	  $(ECO_ROOT)/build/checks/eco1/frozen.toml
	@cmp -s $(ECO_ROOT)/build/checks/eco1/frozen.toml $(ECO_ROOT)/signoff/sidelink_detector_eco1.frozen.toml || \
	  { echo "FAIL: signoff/sidelink_detector_eco1.frozen.toml differs from the ECO's list; copy build/checks/eco1/frozen.toml"; exit 1; }
	@echo "PASS: signoff/sidelink_detector_eco1.frozen.toml matches the ECO's list"
