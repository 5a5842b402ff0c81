# The top after its first global route: the repairs of flow/grt_post.tcl, then a last
# hold-only round with a setup margin of its own (FLOW_HOLD_SETUP_MARGIN)
#
# On run 9 (margin 40 ps) the hold repair stopped at -10.8 ps at FF on fill_tvalid into
# u_query_in.fill_count (RSZ-0064): the input's reference pin gets no reconvergence
# credit against the capture register, so 25 ps of hold at FF cost about 45 ps of setup
# at SS, where the path had 85 ps, and the margin of 40 ps left too little room for it
# (runs/grt_dru_top_9.rst). The round below may use setup down to the smaller margin.
source $::env(FLOW_DIR)/grt_post.tcl

set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(FLOW_HOLD_SETUP_MARGIN)
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) $setup_margin
if { [catch { estimate_parasitics -global_routing } message] } {
  utl::warn FLW 744 "No closing slack report after the hold-only round: $message"
} else {
  report_worst_slack -max
  report_worst_slack -min
}
