# Hold repair on a path's own branch, sourced by grt_post.tcl after the repairs
#
# repair_timing -hold puts its buffers in front of the endpoint, where they delay every
# path into it, and stops where the setup of the same endpoint has no room (RSZ-0064). On
# the slice the input paths from coef_valid and coef_data into u_schedule.incoming meet
# the capture register through an AO21: the short path enters it straight from the input
# buffer, the long one through the input's fanout tree and a NOR2 into its other input.
# After the repairs the short path was -26.9 ps at FF on the estimate and the setup of the
# long one had a few ps (runs/route_partitions_7.rst).
#
# For each endpoint that is still short of FLOW_HOLD_BRANCH_PS of hold, this walks its
# shortest path from its start to the first pin whose worst setup path through it can
# carry the delay (the setup slack there less the buffers' delay at SS stays at
# SETUP_SLACK_MARGIN or more) and puts delay buffers in front of that pin alone
# (insert_buffer -load_pins): the earliest such pin, so that endpoints behind one input
# share its buffers. Where no pin can carry all, the pin with the most room takes as many
# as it can. Endpoint pins are left to repair_timing. Three rounds, each legalized
# and routed incrementally as clock_balance.tcl does.
set hold_target $::env(FLOW_HOLD_BRANCH_PS)
set hold_buffer BUFx2_ASAP7_75t_R
# what one such buffer adds, read from the slice's estimate (ps): about 10 at FF, 32 at SS
set hold_buffer_fast 10.0
set hold_buffer_slow 32.0
set block [ord::get_db_block]
set ::hold_branch_count 0
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -global_routing
  set ends [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 5000 \
    -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    break
  }
  # the paths' pins first: a timing query on a pin may free the path ends, while the pins
  # stay (by name, a bus register's brackets would read as a pattern)
  set paths {}
  foreach end $ends {
    set pins {}
    foreach point [get_property $end points] {
      lappend pins [get_property $point pin]
    }
    lappend paths [list [get_property $end endpoint] [get_property $end slack] $pins]
  }
  set plan [dict create]
  set left 0
  foreach path $paths {
    lassign $path end_pin slack pins
    set need [expr { $hold_target - $slack }]
    set count [expr { int(ceil($need / $hold_buffer_fast)) }]
    set chosen ""
    set partial ""
    set partial_count 0
    foreach pin $pins {
      if { $pin eq $end_pin || [$pin is_top_level_port] || [get_property $pin direction] ne "input" } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || $iterm == "" } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$inst getMaster] isBlock] || [[$iterm getNet] getSigType] == "CLOCK" } {
        continue
      }
      set setup [get_property $pin slack_max]
      if { $setup eq "" } {
        continue
      }
      set room [expr { int(floor(($setup - $::env(SETUP_SLACK_MARGIN)) / $hold_buffer_slow)) }]
      if { $room >= $count } {
        set chosen $pin
        break
      }
      # where no pin has room for all, the one with the most takes what it can
      if { $room > $partial_count } {
        set partial $pin
        set partial_count $room
      }
    }
    if { $chosen eq "" && $partial ne "" } {
      set chosen $partial
      set count $partial_count
    }
    if { $chosen eq "" } {
      incr left
      continue
    }
    if { ![dict exists $plan $chosen] || [dict get $plan $chosen] < $count } {
      dict set plan $chosen $count
    }
  }
  utl::info FLW 750 "hold branch round $round: [llength $ends] endpoints under $hold_target ps, [dict size $plan] pins to delay, $left without a pin with setup room"
  if { [dict size $plan] == 0 } {
    break
  }
  # The incremental route opens before the new cells, as in clock_balance.tcl: opened after
  # them, detailed_placement stopped in the router's callback for a net it did not know
  # (GlobalRouter::addDirtyNet).
  global_route -start_incremental
  dict for {pin count} $plan {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for { set i 0 } { $i < $count } { incr i } {
      incr ::hold_branch_count
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
        -buffer_name hold_branch_$::hold_branch_count -net_name hold_branch_net_$::hold_branch_count
    }
  }
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -allow_congestion {*}$::balance_route_args
}
estimate_parasitics -global_routing
utl::info FLW 751 "hold branch: $::hold_branch_count delay buffers"
report_worst_slack -max
report_worst_slack -min
