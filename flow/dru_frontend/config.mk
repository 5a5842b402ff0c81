# dru_frontend: hardened partition, a full-height strip west of the slices
export DESIGN_NAME = dru_frontend
export DESIGN_NICKNAME = dru_frontend
LEVEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(LEVEL_DIR)../common.mk

# scan chains: chain, the port that feeds it, the pin it ends on (flow/scan_stitch.tcl)
export SCAN_CHAINS = 0 scan_in[0] scan_out[0] 1 scan_in[1] scan_out[1]

include $(LEVEL_DIR)floorplan.mk
