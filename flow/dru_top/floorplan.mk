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
# The front end spans the full height, so cells that join the west channel to the spine
# pull into it, and global placement diverges past an overflow of about 0.2. We stop it at
# 0.3 and leave the rest to the legalizer, which has the channels 85% free.
export PLACE_DENSITY = 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GLOBAL_PLACEMENT_ARGS = -overflow 0.3

# clock tree
# The top's registers stand in channels 7 to 12 um wide and up to 210 um long. Clustered by
# buffer load alone, a leaf spanned such a channel and took 84 ps where others took 26, and
# the registers' arrivals at FF spread from 184 to 600 ps. Small, tight clusters keep each
# leaf within a stretch of one channel.
# Each partition's clock pin gets a leaf of its own: clustered four to a leaf across up to
# 420 um, the east slices' pins were clocked 300 ps after the west ones at FF.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 -macro_clustering_size 1 -macro_clustering_max_diameter 10

# timing repair
# The first tree clocks the east slices' pins about 300 ps after the west ones and spreads
# the top's own registers from 400 to 550 ps at FF (runs/cts_dru_top_1.rst). Until it is
# balanced, the flow repairs setup only and leaves hold to be measured.
export FLOW_REPAIR_HOLD = 0
