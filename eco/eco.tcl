# B0 timing ECO on a level's routed A0 layout, written as the variant b0 beside base (eco/README.rst)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc ::b0_figures { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "b0 %s: %s setup %.2f ps, hold %.2f ps" $label $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
  }
  puts "b0 $label: [sta::max_slew_violation_count] transition, [sta::max_capacitance_violation_count] capacitance violations"
}

# A0's routed finish
set base_dir [env_or ECO_BASE [file dirname $::env(RESULTS_DIR)]/base]
read_db $base_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# A0's cells, as they stand
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ASAP7's libraries warn of timing groups on output ports in hundreds of cells.
suppress_message STA 1212
# The fast and slow views differ in a few cells' arcs, which the timer notes for every one.
suppress_message STA 1111

# Fillers come out, and the clock tree's buffers and dummy loads are held, before any
# parasitics exist. Removing a filler disconnects its supply pins, and once the estimator
# is set up that marks the supply nets stale, so that the first repair stops with
# EST-0104. Clock gates stay free, because the repairs may buffer their enables.
remove_fillers
proc clock_tree_cell { inst } {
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
  return [expr {$clock_inputs > 0 && $data_pins == 0}]
}
set held {}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] && [clock_tree_cell $inst] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "b0: [llength $held] clock-tree cells held"

# Parasitics: the SPEF for every net, and an estimate for the nets that the repairs change.
# The estimate comes first because it sets up the estimator. Every corner reads its own
# copy of the SPEF, since one shared copy times the second corner with the first one's pin loads.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base_dir/6_final.spef
}
# the changed nets no longer match the SPEF
suppress_message STA 1651
b0_figures before

# open the routing
source $::env(FASTROUTE_TCL)
# the adjustment that grt_pre.tcl gave the first global routing
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
global_route -start_incremental

# The SRAM nets, which grt_pre.tcl held out of the repairs after global routing, are free
# for the ECO and held again before the database is written.
set freed {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] && [$net getSigType] ne "CLOCK" } {
    $net setDoNotTouch 0
    lappend freed $net
  }
}
puts "b0: [llength $freed] nets free for the repair"

# cells that a step added, for the hold-buffer area of the check (scripts/b0_check.tcl)
set step_of {}
proc note_step { step } {
  global block step_of masters
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] && ![dict exists $step_of $name] } {
      dict set step_of $name $step
    }
  }
}

# Repairs run against a limit below B0's 120 ps, by ECO_SLEW_MARGIN percent, and to a hold
# margin, because the reroute lengthens some nets again: on the front end at commit
# 2830f8e a 10% slew margin left 8 pins at 123 to 155 ps, and a 2 ps hold margin lost
# 2.7 ps on two endpoints after the route.
set slew_margin [env_or ECO_SLEW_MARGIN 20]
set setup_margin [env_or ECO_SETUP_MARGIN 5]
set hold_margin [env_or ECO_HOLD_MARGIN 5]
# The setup room that the hold repairs leave, on this session's estimate for the nets they
# change. On the slice of run 7 the estimate read 74.8 ps for a NOR2x1 and the hold buffer
# after it (hold15362 on the coef_valid path into u_schedule.incoming[77]) where the
# rerouted extraction read 99.5 ps, the buffer legalized 4.6 um away: with no room kept,
# the path went from +24.5 ps to -30.8 ps at SS.
set hold_setup_margin [env_or ECO_HOLD_SETUP_MARGIN 0]

# transitions and loads
# scan_en is constant in both modes, so the resizer would leave its net alone though its
# transition counts in each. The case is lifted while transitions are repaired.
set scan_en [get_ports scan_en]
unset_case_analysis $scan_en
# B0's limit is on data transitions (ECO_SLEW_LIMIT, from eco/eco.mk). The B0 SDC of a level
# whose frozen tree has pins over it sets it on the clocks' data paths alone, which the
# resizer does not read (on the slice of run 7 it left 335 pins over 120 ps that way), so
# the repairs get it as the design's limit; the clock tree's cells are held, and this
# session's figures from here on count its pins against it too.
set data_limit [env_or ECO_SLEW_LIMIT 120]
# With ECO_UPSIZE = 1 the drivers of the pins over the reduced limit are first sized up
# where their row has room (eco/upsize.tcl), so that repair_design buffers only the rest.
if { [env_or ECO_UPSIZE 0] } {
  source [file join [file dirname $::env(FLOW_DIR)] eco upsize.tcl]
  ::b0_upsize_drivers [expr {$data_limit * (1.0 - $slew_margin / 100.0)}] [env_or ECO_UPSIZE_SITES 12]
  note_step upsize
  # A swap marks the cell's supply nets stale too, and the next repair then stops with
  # EST-0104, as after removing fillers: the estimator is set up again, and the SPEF read
  # again over it (the grown cells' wires are A0's still).
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base_dir/6_final.spef
  }
}
set_max_transition $data_limit [current_design]
repair_design -slew_margin $slew_margin -cap_margin 0 -verbose
note_step design

# Port nets keep the SPEF's wire to the pin, which repair_design does not re-estimate, so
# an output buffer can stay short of the limit at the port, and so can an SRAM input's
# driver. Such a buffer is sized up in its own Vt until the pin meets the reduced limit.
proc slew_report { args } {
  sta::redirect_string_begin
  report_check_types -max_slew {*}$args
  return [sta::redirect_string_end]
}
set target [expr {$data_limit * (1.0 - $slew_margin / 100.0)}]
set_max_transition $target [current_design]
set ladder { BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f }
set upsized 0
for { set round 0 } { $round < [llength $ladder] } { incr round } {
  set stepped 0
  foreach line [split [slew_report -violators] "\n"] {
    if { ![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    # an output port's net, or the net into an SRAM's input pin: its last driver stands
    # under the pin, and the channel's wire up to the pin is most of the load (on the slice
    # of run 7, u_banks.g_macro[4].u_sram.u_macro/addr_in[0] read 128.2 ps after the ECO)
    set net "NULL"
    set port [$block findBTerm $name]
    if { $port ne "NULL" && [$port getIoType] eq "OUTPUT" } {
      set net [$port getNet]
    } elseif { [regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name] } {
      set macro [$block findInst $inst_name]
      if { $macro ne "NULL" && [string match fakeram7_* [[$macro getMaster] getName]] } {
        set net [[$macro findITerm $pin_name] getNet]
      }
    }
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
      }
    }
    if { $inst eq "" || [$inst isDoNotTouch] || ![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour] } {
      continue
    }
    set next [lsearch -exact $ladder $size]
    if { $next < 0 || $next + 1 >= [llength $ladder] } {
      continue
    }
    set master [[ord::get_db] findMaster [lindex $ladder [expr {$next + 1}]]$flavour]
    if { $master ne "NULL" } {
      $inst swapMaster $master
      incr stepped
    }
  }
  incr upsized $stepped
  if { $stepped == 0 } {
    break
  }
}
set_max_transition $data_limit [current_design]
set_case_analysis 0 $scan_en
puts "b0: $upsized steps of port buffer sizing"

# setup, then hold in func and in shift. Buffer removal would take A0 cells out.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -verbose
note_step setup
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin -verbose
note_step hold_func

# Hold on a path's own branch (flow/hold_branch.tcl), where the repair above left an
# endpoint short because the endpoint's setup had no room: on the slice of run 7 the
# coef_valid paths into u_schedule.incoming stayed at -6.2 ps at FF with the B0
# uncertainty, and the flavour swaps after the reroute took them to -4.8 ps, since the
# buffers shared with their long paths had 2.3 to 2.6 ps of setup. The script's own
# routing and legalization are left out here (the commands are empty while it runs): this
# session has its routing open already, and the legalization and the reroute below take
# in its buffers as they do the repairs'. Its parasitics are this session's, the SPEF with
# an estimate for the changed nets.
#
# With ECO_HOLD_BRANCH = 0 this step is left out, and the second round (eco/b0_fix.tcl)
# takes those endpoints on the routed extraction instead: on the slice's third try a
# branch buffer after the port buffer of coef_valid read 79.5 ps at SS there against
# about 30 ps counted here (runs/route_partitions_9.rst).
if { [env_or ECO_HOLD_BRANCH 1] } {
  set saved_setup_margin [env_or SETUP_SLACK_MARGIN ""]
  set ::env(FLOW_HOLD_BRANCH_PS) $hold_margin
  set ::env(SETUP_SLACK_MARGIN) $setup_margin
  set ::balance_route_args {}
  foreach command { global_route detailed_placement estimate_parasitics } {
    rename $command b0_held_$command
    proc $command { args } {}
  }
  source $::env(FLOW_DIR)/hold_branch.tcl
  foreach command { global_route detailed_placement estimate_parasitics } {
    rename $command {}
    rename b0_held_$command $command
  }
  set ::env(SETUP_SLACK_MARGIN) $saved_setup_margin
  note_step hold_func
}

# The shift SDC differs from the functional one only in its periods and in scan_en, and
# a hold check does not depend on the period, so shift's hold is repaired here with the
# case turned to 1. Reading the shift SDC into this session instead is not possible: the
# port budgets' reference pins can be set only once.
unset_case_analysis $scan_en
set_case_analysis 1 $scan_en
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $hold_margin -verbose
note_step hold_shift
unset_case_analysis $scan_en
set_case_analysis 0 $scan_en
b0_figures repaired

# added and resized cells
set changed {}
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    lappend added $inst
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend resized $inst
  } else {
    continue
  }
  dict set changed $name $inst
}
puts "b0: [llength $added] cells added, [llength $resized] resized"

# Legalize with every other cell locked, the resized cells first and each within a row
# and 12 sites (0.92 um at most), since B0 lets an existing cell move 1 um. The new cells
# then go as far as the repair after global routing searches (grt_pre.tcl), because a
# buffer on an SRAM net can land in a macro channel, where there are no rows.
set statuses {}
set places {}
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
  dict set places $inst [list {*}[$inst getLocation] [$inst getOrient]]
}
# A failed attempt leaves some cells moved: they go back where A0 had them.
proc restore_places {} {
  global places
  # the orientation too: a cell moved to the next row comes back flipped otherwise, with
  # its supply pins on the other rails (78 cells on the slice's B0, PSM-0069 in its report)
  dict for {inst place} $places {
    lassign $place x y orient
    if { [list {*}[$inst getLocation] [$inst getOrient]] ne $place } {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
}
# The cells that the legalizer could not place (DPL-0035), or {} once it succeeded.
proc legalize { movable sites rows } {
  global block
  foreach inst [$block getInsts] {
    $inst setPlacementStatus LOCKED
  }
  foreach inst $movable {
    $inst setPlacementStatus PLACED
  }
  utl::teeStringBegin
  set failed [catch { dpl::detailed_placement_cmd $sites $rows "" 0 } message]
  set log [utl::teeStringEnd]
  if { !$failed } {
    dpl::report_legalization_stats
    return {}
  }
  set unplaced {}
  foreach {line name} [regexp -all -line -inline {DPL-0035\]\s+(\S+)} $log] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if { $inst ne "NULL" } {
      lappend unplaced $inst
    }
  }
  if { [llength $unplaced] == 0 } {
    error "b0: legalization failed without naming its cells: $message"
  }
  restore_places
  return $unplaced
}
# A0 cells within 3 um of the given ones that may give way: neither the clock tree's
# cells (held above), nor fixed cells and macros, nor the drivers of the SRAM nets.
proc neighbours_of { insts } {
  global block statuses held freed
  set stay [dict create]
  foreach inst $held {
    dict set stay $inst 1
  }
  foreach net $freed {
    foreach iterm [$net getITerms] {
      dict set stay [$iterm getInst] 1
    }
  }
  set reach [ord::microns_to_dbu 3.0]
  set near {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if { [$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1 } {
        continue
      }
      if { [dict exists $stay $other] || [dict get $statuses $other] in { FIRM LOCKED COVER FIXED } \
             || [[$other getMaster] isBlock] || [[$other getMaster] getType] ne "CORE" } {
        continue
      }
      lappend near $other
    }
  }
  return [lsort -unique $near]
}
if { [llength $resized] } {
  set unplaced [legalize $resized 12 1]
  set first_unplaced $unplaced
  if { [llength $unplaced] } {
    # On the front end of commit 667513a one of 47 resized cells found no room so
    # (runs/route_partitions_5.rst). The A0 cells within 3 um of it may then give way,
    # within the same bound; letting every cell move instead left 168 unplaced.
    set near [neighbours_of $unplaced]
    puts "b0: [llength $unplaced] resized cells found no room within 12 sites and a row; [llength $near] A0 cells near them may give way"
    set unplaced [legalize [lsort -unique [concat $resized $near]] 12 1]
  }
  if { [llength $unplaced] } {
    # A resize that still finds no room is undone, so the bound stands and the repair
    # loses that resize. The cells undone are those that failed with their neighbours
    # locked and any resized cell that failed beside the neighbours; the rest are then
    # legalized alone again, as in the first attempt. On the slice of commit 667513a, 10
    # of 297 resized cells found no room, and with their neighbours free 29 cells, A0
    # cells among them, found none.
    set undo [lsort -unique [concat $first_unplaced $unplaced]]
    for { set round 1 } { [llength $undo] && $round <= 3 } { incr round } {
      foreach inst $undo {
        set name [$inst getName]
        if { [dict exists $changed $name] && [dict exists $masters $name] } {
          $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
          dict unset changed $name
          set resized [lsearch -all -inline -not -exact $resized $inst]
          puts "b0: resize of $name undone, since it found no room within the bound"
        }
      }
      set undo [legalize $resized 12 1]
    }
    if { [llength $undo] } {
      error "b0: [llength $undo] cells could not be legalized within 12 sites and a row"
    }
  }
}
set site [dpl::get_row_site]
set far_sites [expr {[ord::microns_to_dbu 2000] / [$site getWidth]}]
set far_rows [expr {[ord::microns_to_dbu 400] / [$site getHeight]}]
if { [llength $added] && [llength [legalize $added $far_sites $far_rows]] } {
  error "b0: the added cells could not be legalized"
}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement
# A0 cells that gave way are changed too, for their nets' route.
set moved 0
dict for {inst place} $places {
  if { ![dict exists $changed [$inst getName]] && [list {*}[$inst getLocation] [$inst getOrient]] ne $place } {
    dict set changed [$inst getName] $inst
    incr moved
  }
}
puts "b0: $moved A0 cells gave way to the resized ones"

# the route: the whole level again (ECO_REROUTE = all, flow/eco_rounds.tcl), or the nets
# of the changed cells and of their neighbours
source $::env(FLOW_DIR)/eco_rounds.tcl
set drc_report $::env(REPORTS_DIR)/b0_route_drc.rpt
set rerouted {}
# the placed round before its route, for a look at what the route leaves
write_db $::env(OBJECTS_DIR)/b0_placed.odb
if { [env_or ECO_REROUTE part] eq "all" } {
  global_route -end_incremental
  # ECO_WINDOW_ROUNDS: the window rounds of eco/window_rounds.tcl for the markers that the
  # whole route and its marker rounds leave
  set window_rounds [env_or ECO_WINDOW_ROUNDS 0]
  if { $window_rounds } {
    source [file join [file dirname $::env(FLOW_DIR)] eco window_rounds.tcl]
    set saved_guides [::eco_window_save]
  }
  ::eco_route_all $drc_report b0
  if { $window_rounds } {
    foreach halo_um { 1.0 2.0 4.0 } {
      if { [drt::detailed_route_num_drvs] == 0 } {
        break
      }
      ::eco_window_round $drc_report $halo_um saved_guides b0
    }
  }
} else {
  # reroute their nets
  set rerouted {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net isSpecial] } {
        continue
      }
      dict set rerouted [string map {\\ {}} [$net getName]] 1
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }

  # and the signal nets of the cells within ECO_HALO_UM of them, whose wires can block the
  # new and moved pins (runs/eco_route_1.rst, trial C). They keep the guides of A0's global
  # route and are routed again from them; clock nets are left as they are.
  set halo [ord::microns_to_dbu [env_or ECO_HALO_UM 1.0]]
  set bin [ord::microns_to_dbu 5.0]
  set bins [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for { set bx [expr {[$box xMin] / $bin}] } { $bx <= [$box xMax] / $bin } { incr bx } {
      for { set by [expr {[$box yMin] / $bin}] } { $by <= [$box yMax] / $bin } { incr by } {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set neighbours 0
  dict for {name inst} $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    set near {}
    for { set bx [expr {$x0 / $bin}] } { $bx <= $x1 / $bin } { incr bx } {
      for { set by [expr {$y0 / $bin}] } { $by <= $y1 / $bin } { incr by } {
        if { [dict exists $bins $bx,$by] } {
          foreach other [dict get $bins $bx,$by] {
            set obox [$other getBBox]
            if { [$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1 } {
              lappend near $other
            }
          }
        }
      }
    }
    foreach other [lsort -unique $near] {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
          continue
        }
        set key [string map {\\ {}} [$net getName]]
        if { [dict exists $rerouted $key] } {
          continue
        }
        dict set rerouted $key 1
        incr neighbours
        set wire [$net getWire]
        if { $wire != "NULL" } {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "b0: rerouting [dict size $rerouted] nets, $neighbours of them neighbours' nets"
  global_route -end_incremental

  # The router assigns every net that has guides to tracks again, over the wires it already
  # has, so the untouched nets lose their guides. They are kept here for a net that DRT-1231
  # below adds.
  set kept_guides {}
  set cleared 0
  foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if { [dict exists $rerouted $name] } { continue }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    if { [llength $guides] } {
      dict set kept_guides $name $guides
      $net clearGuides
      incr cleared
    }
  }
  puts "b0: guides cleared on $cleared untouched nets"

  # The clock nets' non-default rule (double spacing, default widths) is lifted for the route
  # and set again after it. Read back from the database, the clock wires' tapered pin
  # segments are held to the rule's spacing, which the A0 route had not counted.
  set ndr_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" } {
      lappend ndr_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "b0: non-default rule lifted from [llength $ndr_nets] nets for the route"

  # detailed routing, until it is clean or ECO_DROUTE_END_ITER passes have run. On DRT-1231
  # at a pin of an untouched net, that net's wire is destroyed too, its guides come back,
  # and the router runs again.
  set end_iter [env_or ECO_DROUTE_END_ITER 20]
  while { true } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1 } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name] } {
      error $message
    }
    set net [[$block findITerm $pin_name] getNet]
    set wire [$net getWire]
    if { $wire == "NULL" } {
      error "b0: DRT-1231 again on $pin_name, whose net [$net getName] has no wire left"
    }
    puts "b0: DRT-1231 on $pin_name, rerouting [$net getName]"
    set name [string map {\\ {}} [$net getName]]
    if { [dict exists $kept_guides $name] } {
      foreach guide [dict get $kept_guides $name] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
      }
      dict unset kept_guides $name
    }
    odb::dbWire_destroy $wire
    dict set rerouted $name 1
  }

  # markers that the passes cannot clear (flow/eco_rounds.tcl)
  ::eco_marker_rounds $drc_report $end_iter kept_guides rerouted b0

  foreach pair $ndr_nets {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
}

set drvs [drt::detailed_route_num_drvs]
puts "b0: $drvs DRT violations after the route of [dict size $rerouted] nets"
if { $drvs > 0 } {
  write_db $::env(OBJECTS_DIR)/b0_route_failed.odb
  error "b0: the route ended with $drvs violations ($drc_report)"
}
if { ![design_is_routed] } {
  error "b0: nets left unrouted"
}

# fill, hold again what A0 held, and write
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

# the added cells and the step that added each
set stream [open $::env(RESULTS_DIR)/b0_added.txt w]
puts $stream "# cells added by eco/eco.tcl on [file tail $base_dir]/6_final.odb, and the step of each (generated)"
dict for {name step} $step_of {
  set inst [$block findInst $name]
  if { $inst ne "NULL" } {
    puts $stream "$name $step [[$inst getMaster] getName]"
  }
}
close $stream

# after figures
# Extraction annotates the database, so it runs only after 6_1_fill.odb is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/b0.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/b0.spef
}
b0_figures after
