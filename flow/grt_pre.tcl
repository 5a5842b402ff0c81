# Before global routing: port budgets from the built tree, then setup and hold repair
#
# The SDC's port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the committed SDC (FLOW_SDC) is read again here, in a session
# that has read the tree and the SRAM branch from the database. The flow's clock tree step
# skips its own repair (SKIP_CTS_REPAIR_TIMING) for the same reason.
# The slice's global routing stopped at 42% usage with 125 tracks of overflow under the
# platform's 25% layer adjustment, and the router itself proposed 18% (GRT-0704). A level
# can set its own (FLOW_LAYER_ADJUSTMENT).
set adjustment 0.18
if { [info exists ::env(FLOW_LAYER_ADJUSTMENT)] } {
  set adjustment $::env(FLOW_LAYER_ADJUSTMENT)
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment

# A level whose tree is not yet balanced (FLOW_REPAIR_HOLD = 0) gets setup repair only, so
# that its hold misses are measured rather than buried under thousands of buffers.
proc ::repair_timing_helper { args } {
  set additional_args {}
  append_env_var additional_args SETUP_SLACK_MARGIN -setup_margin 1
  append_env_var additional_args HOLD_SLACK_MARGIN -hold_margin 1
  append_env_var additional_args TNS_END_PERCENT -repair_tns 1
  if { [info exists ::env(FLOW_REPAIR_HOLD)] && !$::env(FLOW_REPAIR_HOLD) } {
    lappend additional_args -setup
  }
  # After global routing, the repair reroutes what it changes as it goes, and may leave
  # overflow there for detailed routing, as the first route may. Each global_route call
  # sets the router's congestion setting anew, and ORFS's own incremental rounds leave it
  # off: on the slice of commit 38f1485 the hold repair then stopped on GRT-0232 in its
  # own rerouting. Its changes then get an incremental round of their own.
  if { [info exists ::flow_global_routed] } {
    grt::set_allow_congestion 1
  }
  log_cmd repair_timing {*}$additional_args {*}$args -verbose
  if { [info exists ::flow_global_routed] } {
    global_route -start_incremental
    detailed_placement -max_displacement {2000 400}
    global_route -end_incremental -allow_congestion {*}$::balance_route_args \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_timing.rpt
  }
}

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# clock wires as the tree builder saw them (cts_pre.tcl)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the top: early taps and partition pins padded to the latest (clock_balance.tcl); the
# port budgets then count from the balanced tree's mean arrival
if { [info exists ::env(FLOW_CLOCK_BALANCE_PS)] } {
  source $::env(FLOW_DIR)/clock_balance.tcl
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
# Output ports
# The resizer judges transitions at cell pins, never at a port, so the wire from an output's
# driver to its pin goes unjudged. On the front end of commit 2830f8e the coef_data buffers
# stood up to 71 um from their pins (coef_data[31] slewed at 160 ps), and on the top the
# scan_out drivers 224 um from theirs (605 ps). A port whose driver stands more than 10 um
# away gets a BUFx4f at the pin, so the repairs see that wire at the buffer's input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL" } {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far 0
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      set far [expr {abs($x - $pin_x) + abs($y - $pin_y) > 10 * $dbu}]
    }
  }
  if { !$far } {
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $dbu)}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_buffer_
  incr port_buffers
}
utl::info FLW 741 "$port_buffers output ports got a buffer at their pin."

repair_timing_helper
detailed_placement
global_connect
report_worst_slack -max
report_worst_slack -min

# The SRAM nets run up to 41 um along the pin channels, where there are no rows. The
# repair after global routing buffered some of them in the channels or over the macros,
# and detailed placement then failed on those buffers (DPL-0036 on nine wire buffers), so
# the later repairs leave every net of an SRAM pin as it is now. The inputs' nets are held
# from the placement repair on, with their drivers under the pins (resize_pre.tcl).
set sram_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match fakeram7_* [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
        lappend sram_nets [$net getName]
      }
    }
  }
}
if { [llength $sram_nets] > 0 } {
  set_dont_touch [get_nets $sram_nets]
  utl::info FLW 740 "Held [llength $sram_nets] SRAM nets out of the later repairs."
}

# The repair after global routing can still put a buffer where the stock legalization,
# which searches 100 rows, finds no site (DPL-0036 on two wire buffers in the slice). This
# repair legalizes with a wider search itself, inside its own incremental routing round.
#
# The top's trunk is balanced once more here, on the global routes' parasitics: on the
# placement estimate alone, the routed trunk net at the spine's west entrance carried
# 100.6 fF where 34.2 were estimated, and the east slices' clock came 440 ps late
# (runs/route_dru_top_2.rst). Resistance-aware routing (ENABLE_RESISTANCE_AWARE) took that
# net from 589 um to 188 um; the second balance catches what is left.
set ::balance_route_args {}
if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) } {
  set ::balance_route_args -resistance_aware
}
set ::flow_global_routed 1
proc ::repair_design_helper { } {
  if { [info exists ::env(FLOW_CLOCK_BALANCE_PS)] } {
    set ::balance_parasitics global_routing
    source $::env(FLOW_DIR)/clock_balance.tcl
    source $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
  }
  set margins [list -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)]
  grt::set_allow_congestion 1
  log_cmd repair_design -verbose {*}$margins
  global_route -start_incremental
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental -allow_congestion {*}$::balance_route_args
}
