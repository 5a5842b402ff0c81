# Views of a routed partition for the top, one corner a session (CORNERS holds one name)
#
# The timing model comes from the final database with its extracted parasitics and the
# built clock tree, so the clock pin's arcs carry the tree's insertion delay, which the
# top's tree builder balances against. ABSTRACT_SDC is the functional SDC without its
# set_driving_cell, which write_timing_model would count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# write_timing_model would count the source latency into every arc
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
