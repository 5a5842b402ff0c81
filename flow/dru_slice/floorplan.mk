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

# pins
# The fill and coefficient pins stood packed from 8.6 to 44 um, so the top's M5 power
# straps could not cross the spine there, and the fill router's registers beside them
# dropped 5.0% (runs/route_dru_top_3.rst). Four 2 um gaps in that run take the top's
# straps (flow/dru_top/pdn.tcl). The next gap along the edge then ran from 41 to 68 um, and
# the top's spine under it dropped 2.14% on VDD and 2.46% on VSS at 47 to 62 um of the
# slice, its cells 13 um of M1 and M2 rail from the nearest M5 strap (top run 10,
# runs/route_dru_top_6.rst): two more gaps there.
export PLACE_PINS_ARGS = -exclude bottom:16-18 -exclude bottom:24-26 -exclude bottom:32-34 -exclude bottom:40-42 \
  -exclude bottom:50-52 -exclude bottom:58-60

# placement
# At 0.66 the placer packed the accumulators, the scaling and the result buffers into the
# south-east corner by the result pins, where global routing overflowed by 20,000 tracks in
# 48 x 30 um. A lower density spreads them over the whole logic band.
export PLACE_DENSITY = 0.56

# global routing
# About 4,500 overflow entries lay in gcells that a macro blocks on M2 to M4, at the SRAM
# pins on the macro edges (commit 2830f8e). The first route may end with overflow, but
# ORFS's incremental rounds after it stop on any that is left (GRT-0116): at commit b9623bb
# 31 gcells stayed over after ten rounds and the stage stopped. The router now gets thirty
# rounds, and the repairs after global routing run in grt_post.tcl, whose rounds allow
# congestion; ORFS's last round (power recovery, with no change) still needs none left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# clock tree: two BUFx12f ahead of the register tree's root, so that the SRAM branch leads
# the bank registers by at least 55 ps at FF (flow/cts_post.tcl, scripts/sram_lead.tcl)
export FLOW_SRAM_LEAD_BUFFERS = 2
