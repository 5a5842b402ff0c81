# ORFS settings shared by every level; each LEVEL/config.mk includes this file first
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
export PLATFORM = asap7

# sources
RTL_FILES = $(PROJECT_ROOT)/rtl/dru_pkg.sv \
            $(filter-out $(PROJECT_ROOT)/rtl/dru_pkg.sv $(PROJECT_ROOT)/rtl/dru_clock_gate.sv, \
                         $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
CELL_FILES = $(FLOW_DIR)/cells/dru_clock_gate.v
export VERILOG_FILES ?= $(RTL_FILES) $(CELL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc

# macros
FAKERAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
FAKERAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# for the typical view of a partition only
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement: scan chains are stitched after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# repair margins, used by placement and every later repair
# Transitions are repaired to 120 ps, under the SDC's 160 ps limit.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10
# With the SDC's 5 ps this repairs to the B0 figure of 10 ps, plus the 6 ps by which a
# block's hold reads worse in the top's flat timing
export HOLD_SLACK_MARGIN = 11
export SETUP_SLACK_MARGIN = 0

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4

# clock tree: the SRAMs on a branch of their own; timing repair waits for the port budgets
# that the built tree gives, and runs ahead of global routing (grt_pre.tcl)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
# ORFS unsets SDC_FILE after the floorplan, so the hooks read the SDC under this name.
export FLOW_SDC = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc

# finishing: the fakeram macros have no layout, so their GDS cells stay empty
export GDS_ALLOW_EMPTY = fakeram.*
export SKIP_REPORT_METRICS = 1
