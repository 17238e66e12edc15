# Sidelink detector flow settings

FLOW_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export PLATFORM = asap7
export DESIGN_NAME = sidelink_detector
export DESIGN_NICKNAME = sidelink_detector
export VERILOG_FILES = $(FLOW_SOURCE)/rtl/sidelink_pkg.sv \
  $(filter-out %/sidelink_pkg.sv,$(sort $(wildcard $(FLOW_SOURCE)/rtl/*.sv)))
export SDC_FILE = $(FLOW_SOURCE)/constraints/sidelink_detector.sdc

# Hooks read the SDC again after the tree, when SDC_FILE is gone
export SIDELINK_SDC = $(SDC_FILE)
export SIDELINK_SCRIPTS = $(FLOW_SOURCE)/flow/scripts

# Time the functional clocks with scan_en and test_mode free
export SDC_MODE = flow

# Macros from the platform
MACRO_NAMES = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register files ship without a layout
export GDS_ALLOW_EMPTY = fake.*

# Threshold voltages
# The first flavour gives the flops, ties, hold buffers and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Corners
# Synthesis maps at the slow corner. Repair sees both corners, macros included in each.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Threads
export NUM_CORES ?= 8

# Synthesis
# Every module keeps its boundary, so cells keep their module's name in the reports and equal
# registers of different lanes are not merged.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map adders through ABC
# The stock map's full and half adder cells make slow carry chains at the slow corner.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Keep the RTL's registers, their names and their state coding
# The RTL comparison of sign-off pairs the netlist's flops with the RTL's by name.
export SYNTH_CANONICALIZE_TCL = $(SIDELINK_SCRIPTS)/rtl_registers.tcl

# Floorplan
# The outline is computed from the synthesized area in the floorplan hook.
export PRE_FLOORPLAN_TCL = $(SIDELINK_SCRIPTS)/outline.tcl
export SIDELINK_UTILIZATION = 0.53
export SIDELINK_ASPECT = 1.6
export POST_FLOORPLAN_TCL = $(SIDELINK_SCRIPTS)/scan_swap.tcl

# Macros and keep-outs
export MACRO_PLACEMENT_TCL = $(SIDELINK_SCRIPTS)/macro_place.tcl

# Pass-through pins, flops and fences
# The flops are placed once the tap step has cut the rows round the macros, because it leaves
# any row with a placed cell uncut.
export POST_TAPCELL_TCL = $(SIDELINK_SCRIPTS)/passthrough.tcl

# Power grid
export PDN_TCL = $(SIDELINK_SCRIPTS)/pdn.tcl

# Placement
# Regions start at no more than about 55% local density, to leave room for scan and repair.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SIDELINK_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SIDELINK_SCRIPTS)/pin_place.tcl
export POST_GLOBAL_PLACE_TCL = $(SIDELINK_SCRIPTS)/passthrough_fence.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Clock tree
# Port budgets follow the built tree, so timing repair runs in the hook once the SDC is read again.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL = $(SIDELINK_SCRIPTS)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SIDELINK_SCRIPTS)/cts_repair.tcl

# Hold margin
# The clock uncertainty and the 5% derate are in every hold check already, so the margin only
# covers the change from placement to routed parasitics. On run p6 that change was at most
# -8.6 ps at the fast corner for the endpoints that placement had put 20 to 30 ps above 0.
# Global route and the route ECO repair hold again on their own parasitics.
export HOLD_SLACK_MARGIN = 10

# Slew margin
# Placement and global route repair slew on estimated wires, which fell short of the routed
# ones: run p10 went from 9 slew misses after global route to 92 on extracted parasitics, its
# routed ECO needed the wire estimate scaled 2.19 times to repair them, and run p11's last miss
# was 0.8 ps over 320 ps on a net that the estimate had kept under. The repair before routing
# aims at 80% of each slew limit, so that routing leaves the nets within it. The routed ECO's
# repair on the scaled estimate takes the same margin.
export SLEW_MARGIN = 20

# Routing
# Signals stay on M2 to M7, so M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Reports
# M8 and M9 need resistance before the final drop analysis.
export PRE_FINAL_REPORT_TCL = $(SIDELINK_SCRIPTS)/upper_metal_rc.tcl
