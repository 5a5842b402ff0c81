# dru_frontend: floorplan and placement settings
# floorplan
export DIE_AREA = 0 0 48.4 210.0
export CORE_AREA = 1.08 1.08 47.32 208.92
export IO_CONSTRAINTS = $(FLOW_DIR)/dru_frontend/pins.tcl
export PDN_TCL = $(FLOW_DIR)/dru_frontend/pdn.tcl
export MAX_ROUTING_LAYER = M5
export UTILIZATION_TARGET = 58

# placement
export PLACE_DENSITY = 0.66
