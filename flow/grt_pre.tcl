# Before global routing: port budgets from the built tree, then setup and hold repair
#
# The SDC's port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the committed SDC (FLOW_SDC) is read again here, in a session
# that has read the tree and the SRAM branch from the database. The flow's clock tree step
# skips its own repair (SKIP_CTS_REPAIR_TIMING) for the same reason.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# clock wires as the tree builder saw them (cts_pre.tcl)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
report_worst_slack -max
report_worst_slack -min
