# dru_top: floorplan and placement settings
# floorplan
export DIE_AREA = 0 0 467.35 212.5
export CORE_AREA = 1.08 1.08 466.27 211.42
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/dru_top/macros.tcl
# The blocks are placed by hand, so the macro placer only needs them to fit the core.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepout.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/dru_top/pins.tcl
export PDN_TCL = $(FLOW_DIR)/dru_top/pdn.tcl
export MAX_ROUTING_LAYER = M7

# placement
# Global placement runs to an overflow of 0.15. Stopped at 0.3 (runs 7 to 12), it left
# the overflow to the legalizer, which packed the fill router's registers into the spine's
# west end: on run 12's placement the fullest 14 x 12 um window of the spine (x = 92 to
# 106 um) held 70% cell area, and after the repairs of global routing 86%, where detailed
# routing stalled. On the same floorplan (scratch, four threads) placement at 0.15 took
# 50 more iterations and its fullest window holds 51%, with 18,355 cells against 19,722 and
# setup +44.0 ps against -43.1 ps on the placement estimate (runs/route_dru_top_9.rst). The
# old note that global placement diverges past 0.2 held for earlier floorplans; at 0.10 it
# converged too, with more cells (18,824) and less setup (+19.4 ps).
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -overflow 0.15
# Where global placement stops, a register can still stand inside a block (at 0.3 a ring
# register 25 um over u_slice0 failed legalization with DPL-0036 on the default search),
# so the legalizer
# searches as far as the repair's does (grt_pre.tcl).
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# clock tree
# Left to itself, the tree builder spread the top's registers from 460 to 685 ps at FF and
# the partitions' clock pins from 200 to 430 ps (runs/cts_dru_top_1.rst): it drove the west
# channel from across the front end and put 167 ps on one leaf wire. The top now has a
# trunk of its own (clock_trunk.tcl): one tap for the registers of each channel and one
# buffer for each partition pin, on a buffered run from the port. The tree builder builds
# only below the taps, and ring_clk as before; clock_balance.tcl pads the early heads to
# the latest after the tree, counting each partition's insertion from its fast view.
# Registers cluster at most 16 to a leaf and 20 um across, within one stretch of a channel.
export FLOW_CLOCK_TRUNK = 1
export FLOW_CLOCK_BALANCE_PS = 30
# where each partition's insertion is counted in its view's window (clock_balance.tcl)
export FLOW_CLOCK_BALANCE_POINT = dru_slice max dru_frontend mid
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 -macro_clustering_size 1 -macro_clustering_max_diameter 10 \
  -clk_nets "clk_tap_w_net clk_tap_column_net clk_tap_spine_west_net clk_tap_spine_east_net ring_clk"

# global routing
# The spine carries every slice's fill and result buses, and at its west end the router
# took the trunk's nets round the north edge of u_slice0 (589 um of wire for a 150 um net,
# 98 fF where 34 were estimated). Resistance-aware routing kept them on M6 and M7 along the
# spine (188 um, 37 fF) in the same database; grt_pre.tcl passes the flag to its own
# incremental rounds too.
export ENABLE_RESISTANCE_AWARE = 1
# M6 and M7 are routed without derating (dru_top/grt_pre.tcl), since the first route on
# the partitions of commit 667513a overflowed by one track along an M6 strap row.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dru_top/grt_pre.tcl
# The repairs after global routing run in grt_post.tcl, whose incremental rounds allow
# congestion; ORFS's own rounds stopped run 8 on GRT-0116 (runs/grt_dru_top_8.rst).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/dru_top/grt_post.tcl

# repair margins
# The repair after global routing left u_slice2/fill_ready +0.2 ps on the routes'
# estimate, and the routed path missed by 129 ps (runs/route_dru_top_3.rst), of which the
# clock balance (clock_balance.tcl) accounts for about 110 ps. The margin covers part of
# the rest; the sign-off ECO (eco.tcl) repairs what the routed parasitics still show.
# At 20 ps (run 9, trial b) the hold repair went further (-3.4 ps against -10.8 ps) but the
# closing setup estimate fell to -132.6 ps (runs/grt_dru_top_9.rst).
export SETUP_SLACK_MARGIN = 40
# The last hold-only round after global routing (dru_top/grt_post.tcl) may use setup
# down to 10 ps, for the input ports whose hold the 40 ps margin blocked in run 9.
export FLOW_HOLD_SETUP_MARGIN = 10
