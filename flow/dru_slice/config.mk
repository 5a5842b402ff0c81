# dru_slice: hardened partition, 16 SRAMs along the north edge
export DESIGN_NAME = dru_slice
export DESIGN_NICKNAME = dru_slice
LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LEVEL_DIR)../common.mk

export ADDITIONAL_LEFS = $(FAKERAM_LEF)
export ADDITIONAL_LIBS = $(FAKERAM_LIB)

# scan chains: chain, the port that feeds it, the pin it ends on (flow/scan_stitch.tcl)
export SCAN_CHAINS = 0 scan_in[0] scan_out[0] 1 scan_in[1] scan_out[1]

include $(LEVEL_DIR)floorplan.mk
