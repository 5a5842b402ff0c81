# dru_top: the front end strip and four slices, joined by the top's own channels
export DESIGN_NAME = dru_top
export DESIGN_NICKNAME = dru_top
LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LEVEL_DIR)../common.mk

# Partition views come from the placed partitions, one Liberty file per corner.
PARTITION_RESULTS = $(WORK_HOME)/results/asap7
export ADDITIONAL_LEFS = $(foreach p,dru_frontend dru_slice,$(PARTITION_RESULTS)/$(p)/base/$(p).lef)
export ADDITIONAL_LIBS = $(foreach p,dru_frontend dru_slice,$(PARTITION_RESULTS)/$(p)/base/$(p)_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
  $(foreach p,dru_frontend dru_slice,$(PARTITION_RESULTS)/$(p)/base/$(p)_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(foreach p,dru_frontend dru_slice,$(PARTITION_RESULTS)/$(p)/base/$(p)_fast.lib)

# Synthesis reads the top's own RTL, and each partition as a port list from its view.
PARTITION_RTL = $(filter $(PROJECT_ROOT)/rtl/dru_slice% $(PROJECT_ROOT)/rtl/dru_frontend% \
  $(PROJECT_ROOT)/rtl/dru_sram_256x32.sv,$(RTL_FILES))
export VERILOG_FILES = $(filter-out $(PARTITION_RTL),$(RTL_FILES)) $(CELL_FILES) \
  $(foreach p,dru_frontend dru_slice,$(WORK_HOME)/abstract/$(p).v)

# The top's own clk flops follow the front end's clk chain to scan_out[0], its ring_clk
# flops end the ring chain, which runs through the front end and the four slices to
# scan_out[5]. Every partition's scan_in thus stays wired as in the RTL: with the top's
# flops ahead of the front end's chains, the equivalence check failed on the front end's
# inputs ("2 of 1784 macro inputs differ from the synthesised netlist:
# u_frontend/scan_in[0], u_frontend/scan_in[1]").
export SCAN_CHAINS = 0 u_frontend/scan_out[0] scan_out[0] 1 u_slice3/scan_out[1] scan_out[5]
# Both chains end at the north pins over the front end's east channel (top:57-63 in
# pins.tcl, the die 212.5 um tall), and are ordered by their ends (FLOW_SCAN_ENDS in
# flow/scan_stitch.tcl): on run 11 the west-to-east order ended chain 0 400 um east of
# scan_out[0]. Measured on run 11's placement, the new orders end 134.5 um (chain 0, out
# along the south half and back along the north) and 61.3 um (chain 1, east to west) from
# their pins, against 415.1 and 308.8 um.
export FLOW_SCAN_ENDS = 0 {60 212.5} 1 {60 212.5}

# the partitions' layouts
export ADDITIONAL_GDS = $(foreach p,dru_frontend dru_slice,$(PARTITION_RESULTS)/$(p)/base/6_final.gds)

include $(LEVEL_DIR)floorplan.mk
