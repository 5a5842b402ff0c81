# Views of a routed partition for the top, one corner a session (CORNERS holds one name)
#
# The timing model comes from the final database with its extracted parasitics and the
# built clock tree, so the clock pin's arcs carry the tree's insertion delay, which the
# top's tree builder balances against. ABSTRACT_SDC is the functional SDC without its
# set_driving_cell, which write_timing_model would count into every arc.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage final
if { [info exists ::env(ABSTRACT_STAGE)] } {
  set stage $::env(ABSTRACT_STAGE)
}
read_db $::env(RESULTS_DIR)/[dict get {final 6_final.odb grt 5_1_grt.odb} $stage]
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

# From a globally routed database, which has no extraction yet, the wires are estimated
# from placement, the clock's on M5 as the tree builder had them.
if { $stage == "final" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# write_timing_model would count the source latency into every arc
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
