# dru_slice: floorplan and placement settings
# floorplan
export DIE_AREA = 0 0 191.9 99.0
export CORE_AREA = 1.08 1.08 190.82 97.92
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dru_slice/macros.tcl
export MACRO_ROWS_HALO_X = 2.25
export MACRO_ROWS_HALO_Y = 1.08
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepout.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/dru_slice/pins.tcl
export PDN_TCL = $(FLOW_DIR)/dru_slice/pdn.tcl
export MAX_ROUTING_LAYER = M5
export UTILIZATION_TARGET = 52

# placement
export PLACE_DENSITY = 0.66
