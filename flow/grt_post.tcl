# After the first global route: the repairs, for a level that skips ORFS's own (the top)
#
# ORFS follows each repair after global routing with an incremental round of its own
# (global_route -end_incremental without -allow_congestion), which stops on any overflow
# that an earlier round was allowed to leave: on the top's run 8 it stopped on GRT-0116
# after the design repair, with one track over capacity in the spine's gcells
# (runs/grt_dru_top_8.rst), and so did the slice of commit b9623bb, whose first route left
# 31 gcells over. A level that sets SKIP_INCREMENTAL_REPAIR = 1 (the slice and the top)
# runs the same repairs here instead, in the order ORFS has them, each with the
# incremental round of grt_pre.tcl's helpers, which allows congestion and leaves the rest
# to detailed routing. The front end's first route leaves none, and it keeps ORFS's rounds.
estimate_parasitics -global_routing
repair_design_helper
# A level's longest wire (FLOW_MAX_WIRE_UM from flow/flow.mk): repair_design once more with
# that bound, in an incremental round of its own as the helper's. The slice of commit
# 55559ea met its transitions on the global routes' estimate, but routed and extracted one
# 85 um net (net8629, a BUFx5 driving two loads across the fill engine) read 166.8 ps at SS
# against the specification's 160 ps, and a buffer put on it after routing could not be
# routed in that region (runs/route_partitions_13.rst).
if { [info exists ::env(FLOW_MAX_WIRE_UM)] } {
  estimate_parasitics -global_routing
  grt::set_allow_congestion 1
  log_cmd repair_design -verbose -max_wire_length $::env(FLOW_MAX_WIRE_UM) \
    -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)
  global_route -start_incremental
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -allow_congestion {*}$::balance_route_args
}
# a level's own step between the two repairs (the top's estimate scale, dru_top/grt_post.tcl)
if { [info commands ::flow_after_design_repair] ne "" } {
  ::flow_after_design_repair
}
estimate_parasitics -global_routing
repair_timing_helper
# hold on a path's own branch, where the repair left an endpoint short (FLOW_HOLD_BRANCH_PS
# from flow/flow.mk)
if { [info exists ::env(FLOW_HOLD_BRANCH_PS)] } {
  source $::env(FLOW_DIR)/hold_branch.tcl
}
# An incremental round that changed nothing and was allowed congestion has left the
# router without routes for the estimate (EST-0005, on the top's trial after run 8), so
# the closing report is only attempted.
if { [catch { estimate_parasitics -global_routing } message] } {
  utl::warn FLW 743 "No closing slack report after the repairs: $message"
} else {
  report_worst_slack -max
  report_worst_slack -min
}
