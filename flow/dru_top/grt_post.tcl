# The top after its first global route: the repairs of flow/grt_post.tcl, then a last
# hold-only round with a setup margin of its own (FLOW_HOLD_SETUP_MARGIN)
#
# On run 9 (margin 40 ps) the hold repair stopped at -10.8 ps at FF on fill_tvalid into
# u_query_in.fill_count (RSZ-0064): the input's reference pin gets no reconvergence
# credit against the capture register, so 25 ps of hold at FF cost about 45 ps of setup
# at SS, where the path had 85 ps, and the margin of 40 ps left too little room for it
# (runs/grt_dru_top_9.rst). The round below may use setup down to the smaller margin.
#
# The timing repairs read the global routes with the platform's layer resistance and
# capacitance scaled by 1.3. Run 10's routed top, extracted, against a fresh global route of the
# same netlist with the platform's figures: the routed wires of its long nets carried 10 to
# 54% more capacitance than the estimate, and on the 673 endpoints within 50 ps of failing
# the routed slack was 95 ps worse at the median (128 ps at the tenth percentile), with
# u_slice2/fill_ready into the fill router's skid at -94.7 ps routed and +58.6 ps
# estimated. Scaled by 1.3 the gap there is 34 ps at the median, which the setup margin of
# 40 ps covers; at 1.45 it closed, but typical paths then read 14 ps pessimistic. The clock
# branches' error (within 24 ps either way) does not follow the scale
# (runs/route_dru_top_7.rst).
#
# The heads are therefore balanced on the global routes before the scale, here, and not
# again in grt_post.tcl's design repair: on run 11 that balance read the top's clock wires
# scaled against the partitions' insertion from their views, which no scale reaches, and
# padded the partitions' pins for clock wire that the routed top does not have. The repairs
# still read the scaled clock wires, which makes a top register's arrival late by a share of
# its own wire delay in their eyes; that share is not measured here.
set ::balance_parasitics global_routing
source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set balance_ps $::env(FLOW_CLOCK_BALANCE_PS)
unset ::env(FLOW_CLOCK_BALANCE_PS)

# The scale serves the timing repairs only: the design repair reads the platform's figures.
# On run 12 the design repair on the scaled figures inserted 1,027 buffers (run 10: 477),
# the spine's west end held 86% cell area in its worst 14 x 12 um, and the detailed route
# stalled at 457 markers there after 16 passes. A trial on the same tree with the design
# repair on the platform's figures inserted 495 buffers and left 16 pins over the limit on
# the scaled reading; its detailed route had 248 markers after 11 passes, against run
# 12's 796, but stalled at 71 in the same spot from the 15th pass (runs/route_dru_top_8.rst).
set ::grt_rc_scale 1.3
proc ::flow_after_design_repair { } {
  set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rc_file] "\n"] {
    if { [regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c] } {
      set_layer_rc -layer $layer -resistance [expr {$r * $::grt_rc_scale}] \
        -capacitance [expr {$c * $::grt_rc_scale}]
      utl::info FLW 747 "Global-route estimate of $layer: R and C scaled by $::grt_rc_scale"
    }
  }
  close $rc_file
}
source $::env(FLOW_DIR)/grt_post.tcl
set ::env(FLOW_CLOCK_BALANCE_PS) $balance_ps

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
