# Second B0 round on the routed, extracted result of the first (eco/eco.tcl and the flavour
# swaps), for the misses that need a cell: hold endpoints under ECO_FIX_HOLD_MARGIN at FF,
# and data pins over B0's limit. It runs as the variant b0 from its copy of the first
# round (6_0_round1) and writes 6_1_fill for ORFS's report and GDS steps (eco/eco.mk).
#
# The first round times the cells it adds on a placement estimate and then routes the
# whole level again; on the slice of run 7 a hold buffer that it counted at about 30 ps
# read 79.5 ps on the routed extraction, and the hold misses that are left sit on
# registers whose setup at SS leaves little room (runs/route_partitions_9.rst). Here
# every net keeps its routed extraction but the few that change, and each hold buffer
# goes on its endpoint's own pin, in the free sites nearest to the register, so that its
# wires stay short and its estimate close. A buffer is kept only where the endpoint's
# setup at SS keeps ECO_FIX_SETUP_MARGIN; the cells are tried from the fastest flavour up,
# and one endpoint gets at most two. The changed nets alone are routed again, every other
# net held (flow/eco_rounds.tcl's marker rounds for what the passes leave).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname $::env(FLOW_DIR)] eco upsize.tcl]
source $::env(FLOW_DIR)/eco_rounds.tcl

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
# Each buffer's input net is timed on the placement estimate from then on; on the slice
# that moved the hold of the other endpoints on a shared net by up to 1.4 ps, hence the
# margin.
set hold_margin [env_or ECO_FIX_HOLD_MARGIN 2]
set setup_margin [env_or ECO_FIX_SETUP_MARGIN 5]
set data_limit [env_or ECO_SLEW_LIMIT 120]
set slew_margin [env_or ECO_FIX_SLEW_MARGIN 3]
set stem $::env(RESULTS_DIR)/6_0_round1

read_db $stem.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
suppress_message STA 1212
suppress_message STA 1111

# A0's and the first round's cells, as they stand
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
# the clock tree's cells are held, as in the first round
set held {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    continue
  }
  set clock_inputs 0
  set data_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
      continue
    }
    if { [$net getSigType] ne "CLOCK" } {
      incr data_pins
    } elseif { ![$iterm isOutputSignal] } {
      incr clock_inputs
    }
  }
  if { $clock_inputs > 0 && $data_pins == 0 } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stem.spef
}
suppress_message STA 1651

proc ::fix_figures { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "b0 fix %s: %s setup %.2f ps, hold %.2f ps" $label $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
  }
}
::fix_figures before

source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
global_route -start_incremental
# the SRAM nets that grt_pre.tcl holds are free here too, and held again before writing
set freed {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] && [$net getSigType] ne "CLOCK" } {
    $net setDoNotTouch 0
    lappend freed $net
  }
}
::b0_row_bins

# The free sites nearest to (x, y) for a cell of the given width, within reach rows and
# reach_um on either side, as {x y orient} in database units, or "".
proc ::fix_free_slot { x y width rows reach_um } {
  global b0_bins b0_row_ys b0_row_spans b0_bin
  set block [ord::get_db_block]
  set site [dpl::get_row_site]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set reach [ord::microns_to_dbu $reach_um]
  set best ""
  set best_cost 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if { abs($row_y - $y) > $rows * $row_height } {
      continue
    }
    set lo [expr {max([$box xMin], $x - $reach)}]
    set hi [expr {min([$box xMax], $x + $reach)}]
    if { $hi - $lo < $width } {
      continue
    }
    set taken {}
    for { set bx [expr {$lo / $b0_bin - 1}] } { $bx <= $hi / $b0_bin + 1 } { incr bx } {
      if { ![dict exists $b0_bins $row_y,$bx] } {
        continue
      }
      foreach other [dict get $b0_bins $row_y,$bx] {
        set obox [$other getBBox]
        if { [$obox yMax] <= $row_y || [$obox yMin] >= $row_y + $row_height } {
          continue
        }
        lappend taken [list [$obox xMin] [$obox xMax]]
      }
    }
    lappend taken [list $hi $hi]
    set cursor $lo
    foreach interval [lsort -integer -index 0 [lsort -unique $taken]] {
      lassign $interval start end
      set first [expr {[$box xMin] + int(ceil(double($cursor - [$box xMin]) / $site_width)) * $site_width}]
      set last [expr {[$box xMin] + int(floor(double($start - $width - [$box xMin]) / $site_width)) * $site_width}]
      if { $first <= $last } {
        set want [expr {min(max($x - $width / 2, $first), $last)}]
        set want [expr {[$box xMin] + int(round(double($want - [$box xMin]) / $site_width)) * $site_width}]
        set want [expr {min(max($want, $first), $last)}]
        set cost [expr {abs($want + $width / 2 - $x) + abs($row_y - $y)}]
        if { $best eq "" || $cost < $best_cost } {
          set best [list $want $row_y [$row getOrient]]
          set best_cost $cost
        }
      }
      set cursor [expr {max($cursor, $end)}]
    }
  }
  return $best
}

# the endpoints under the hold margin in the session's current mode
proc ::fix_hold_ends { margin } {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    if { [get_property $pin is_port] } {
      continue
    }
    lappend ends [get_full_name $pin]
  }
  return [lsort -unique $ends]
}

set fix_count 0
set added_steps {}
# The load pins of an endpoint's worst hold path, from the endpoint back: each one's branch
# can take a delay that the other loads of its net do not see.
proc ::fix_hold_loads { end_pin } {
  set loads {}
  foreach path [find_timing_paths -path_delay min -to $end_pin -group_path_count 1 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] || [get_property $pin direction] ne "input" } {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if { [$inst isDoNotTouch] || [[$inst getMaster] isBlock] } {
        continue
      }
      set loads [linsert $loads 0 [get_full_name $pin]]
    }
  }
  return $loads
}

# One buffer of the given cell in front of a load pin, in the free sites nearest to the
# load's cell; "" where there are none within 4 um.
proc ::fix_insert { load_name cell } {
  global fix_count
  set block [ord::get_db_block]
  set pin [get_pins $load_name]
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set master [[ord::get_db] findMaster $cell]
  set slot [::fix_free_slot [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$master getWidth] 3 4.0]
  if { $slot eq "" } {
    return ""
  }
  lassign $slot x y orient
  incr fix_count
  set old_net [$iterm getNet]
  # insert_buffer appends a number to the names it is given
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -buffer_name b0fix_$fix_count -net_name b0fix_${fix_count}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach net [list $old_net [[$buffer findITerm Y] getNet]] {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  return $buffer
}

# A buffer taken out again: its loads go back on its input net, and the buffer is left
# unconnected until the timing work ends (::fix_sweep). Destroying it at once crashed the
# session, whose estimator still held its output net; so did remove_buffers.
set fix_orphans {}
proc ::fix_undo { buffer } {
  global fix_orphans
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    if { [$iterm getInst] ne $buffer } {
      $iterm connect $in_net
    }
  }
  [$buffer findITerm A] disconnect
  lappend fix_orphans [list $buffer $out_net]
  est::estimate_parasitic_net [get_nets [$in_net getName]]
}

proc ::fix_sweep {} {
  global fix_orphans
  foreach pair $fix_orphans {
    lassign $pair buffer net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  puts "b0 fix: [llength $fix_orphans] buffers taken out again"
  set fix_orphans {}
}

# Hold at one endpoint: a buffer on the first load pin of its worst hold path, from the
# endpoint back, whose setup at SS keeps the margin with it; the cells from the fastest
# flavour up, at most two buffers an endpoint.
proc ::fix_hold_end { end_name step } {
  global hold_margin setup_margin added_steps b0_bins
  set cells { BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R }
  for { set stage 1 } { $stage <= 2 } { incr stage } {
    set end_pin [get_pins $end_name]
    set hold [get_property $end_pin slack_min]
    if { $hold >= $hold_margin } {
      return
    }
    set kept ""
    foreach load_name [::fix_hold_loads $end_pin] {
      if { [get_property [get_pins $load_name] slack_max] < $setup_margin } {
        continue
      }
      foreach cell $cells {
        set buffer [::fix_insert $load_name $cell]
        if { $buffer eq "" } {
          puts "b0 fix: no free sites within 4 um of $load_name"
          break
        }
        set new_hold [get_property [get_pins $end_name] slack_min]
        set new_setup [get_property [get_pins $load_name] slack_max]
        puts [format "b0 fix: %s %s before %s for %s: hold %.2f to %.2f ps, setup through it %.2f ps" \
          [$buffer getName] $cell $load_name $end_name $hold $new_hold $new_setup]
        if { $new_setup < $setup_margin || $new_hold <= $hold } {
          ::fix_undo $buffer
          break
        }
        set kept $buffer
        if { $new_hold >= $hold_margin || $cell eq [lindex $cells end] } {
          break
        }
        ::fix_undo $buffer
        set kept ""
      }
      if { $kept ne "" } {
        break
      }
    }
    if { $kept eq "" } {
      puts "b0 fix: no load on the hold path of $end_name takes a buffer"
      return
    }
    ::b0_bin_add [$kept getBBox] $kept
    dict set added_steps [$kept getName] $step
  }
}

# data pins over the limit less ECO_FIX_SLEW_MARGIN percent: drivers one size up where
# their row has room (eco/upsize.tcl)
set scan_en [get_ports scan_en]
unset_case_analysis $scan_en
# A cell that the first round moved may move by one site more here, which keeps B0's
# 1 um bound (the first round's legalization moves a resized cell 0.92 um at most).
set upsized [::b0_upsize_drivers [expr {$data_limit * (1.0 - $slew_margin / 100.0)}] [env_or ECO_FIX_UPSIZE_SITES 1]]
set_max_transition $data_limit [current_design]
set_case_analysis 0 $scan_en
if { $upsized } {
  # the swaps leave the supply nets stale for the estimator (EST-0104, eco/eco.tcl)
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.spef
  }
}

# hold, functional then shift (scan_en is the only difference that hold sees, eco/eco.tcl)
foreach {mode value} { func 0 shift 1 } {
  unset_case_analysis $scan_en
  set_case_analysis $value $scan_en
  set ends [::fix_hold_ends $hold_margin]
  puts "b0 fix: [llength $ends] endpoints under $hold_margin ps of hold in $mode"
  foreach pin_name $ends {
    ::fix_hold_end $pin_name hold_$mode
  }
}
unset_case_analysis $scan_en
set_case_analysis 0 $scan_en

::fix_figures repaired

::fix_sweep

# the changed cells and their nets
set changed_nets {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  if { [dict exists $masters $name] } {
    incr resized
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
puts "b0 fix: $added cells added, $resized resized, [dict size $changed_nets] nets to route"
check_placement

# the route of the changed nets, every other net held
global_route -end_incremental
set kept_guides {}
set rerouted {}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if { [dict exists $changed_nets [$net getName]] } {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  if { [llength $guides] } {
    dict set kept_guides $name $guides
    $net clearGuides
  }
}
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
set drc_report $::env(REPORTS_DIR)/b0_fix_drc.rpt
if { [dict size $rerouted] } {
  detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1
  ::eco_marker_rounds $drc_report 20 kept_guides rerouted "b0 fix"
}
foreach pair $ndr_nets {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
set drvs [drt::detailed_route_num_drvs]
if { [dict size $rerouted] && $drvs > 0 } {
  write_db $::env(OBJECTS_DIR)/b0_fix_failed.odb
  error "b0 fix: the route ended with $drvs violations ($drc_report)"
}
if { ![design_is_routed] } {
  error "b0 fix: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $freed {
  $net setDoNotTouch 1
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# the first round's list of added cells, with this round's after it
set stream [open $::env(RESULTS_DIR)/b0_added.txt a]
dict for {name step} $added_steps {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    puts $stream "$name $step [[$inst getMaster] getName]"
  }
}
close $stream
puts "b0 fix: written"
