# Second B0 round on the routed, extracted result of the first (eco/eco.tcl and the flavour
# swaps), for the misses that need a cell: data pins over B0's limit and hold endpoints
# under ECO_FIX_HOLD_MARGIN at FF. It runs as the variant b0 from the first round's result
# (6_0_round1) and writes 6_1_fill for ORFS's report and GDS steps (eco/eco.mk).
#
# The first round times the cells it adds on a placement estimate and then routes the
# whole level again; on the slice of run 7 a hold buffer that it counted at about 30 ps
# read 79.5 ps on the routed extraction, and the hold misses that are left sit on
# registers whose setup at SS leaves little room (runs/route_partitions_9.rst). Here
# every net keeps its routed extraction but the few that change. Transitions: drivers
# sized up within B0's move bound from A0's place (eco/upsize.tcl), then repair_design for
# the rest. Hold: a buffer in front of one load pin of the endpoint's worst hold path,
# from the endpoint back, in the free sites nearest to that pin's cell, kept only where
# the setup through that pin at SS keeps ECO_FIX_SETUP_MARGIN; the cells are tried from
# the fastest flavour up, and one endpoint gets at most two. The changed nets alone are
# routed again, every other net held (flow/eco_rounds.tcl's marker rounds for what the
# passes leave).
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

# A0's cell locations, for B0's 1 um bound on the cells that this round resizes, from a
# database of their own
set a0_places [dict create]
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db [env_or ECO_A0_ODB [file dirname $::env(RESULTS_DIR)]/base/6_final.odb]
foreach inst [[[$a0_db getChip] getBlock] getInsts] {
  dict set a0_places [$inst getName] [$inst getLocation]
}
odb::dbDatabase_destroy $a0_db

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
set added_steps {}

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
# load's cell; "" where there are none within five rows and 6 um.
proc ::fix_insert { load_name cell } {
  global fix_count
  set block [ord::get_db_block]
  set pin [get_pins $load_name]
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set master [[ord::get_db] findMaster $cell]
  set slot [::fix_free_slot [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$master getWidth] 5 6.0]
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
          puts "b0 fix: no free sites near $load_name"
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
# A cell keeps its whole move from A0 within 0.95 um (eco/upsize.tcl).
set slew_target [expr {$data_limit * (1.0 - $slew_margin / 100.0)}]
# ECO_FIX_UPSIZE_SITES = 0 leaves this round's sizing out (eco/eco.mk).
set upsize_sites [env_or ECO_FIX_UPSIZE_SITES 12]
set upsized 0
if { $upsize_sites > 0 } {
  set upsized [::b0_upsize_drivers $slew_target $upsize_sites $a0_places 0.95]
}
if { $upsized } {
  # the swaps leave the supply nets stale for the estimator (EST-0104, eco/eco.tcl)
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.spef
  }
}
# What no size meets is buffered by repair_design, at the limit that the sizing had. Its
# resized cells are legalized within 12 sites and a row, its buffers as far as needed,
# with every other cell locked (as in eco/eco.tcl); a resize that finds no room is undone.
set_max_transition $data_limit [current_design]
set before_masters {}
foreach inst [$block getInsts] {
  dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin $slew_margin -cap_margin 0 -verbose
set design_buffers {}
set design_resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before_masters $name] } {
    lappend design_buffers $inst
  } elseif { [dict get $before_masters $name] ne [[$inst getMaster] getName] } {
    lappend design_resized $inst
  }
}
proc ::fix_legalize { movable sites rows } {
  set block [ord::get_db_block]
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set places {}
  foreach inst $movable {
    $inst setPlacementStatus PLACED
    dict set places $inst [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set failed [catch { dpl::detailed_placement_cmd $sites $rows "" 0 } message]
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  if { $failed } {
    # a failed attempt leaves cells moved (eco/eco.tcl)
    dict for {inst place} $places {
      lassign $place x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
  foreach inst $movable {
    $inst setPlacementStatus PLACED
  }
  return [expr {!$failed}]
}
if { [llength $design_resized] && ![::fix_legalize $design_resized 12 1] } {
  foreach inst $design_resized {
    $inst swapMaster [[ord::get_db] findMaster [dict get $before_masters [$inst getName]]]
  }
  puts "b0 fix: the [llength $design_resized] resizes of repair_design found no room and were undone"
  if { ![::fix_legalize $design_resized 12 1] } {
    error "b0 fix: the cells that repair_design resized could not be put back"
  }
}
# Its buffers keep a free site on either side, as the split buffers below do: on the top
# of commit 0e5c97b two of them (BUFx16f and BUFx4f) abutted the drivers of other nets and
# kept an M2 short at their own output pins through 20 passes and the marker rounds at
# 0 and 1 um (runs/route_dru_top_16.rst).
set site [dpl::get_row_site]
if { [llength $design_buffers] } {
  set_placement_padding -instances [lmap inst $design_buffers {$inst getName}] -left 1 -right 1
  if { ![::fix_legalize $design_buffers \
         [expr {[ord::microns_to_dbu 2000] / [$site getWidth]}] [expr {[ord::microns_to_dbu 400] / [$site getHeight]}]] } {
    error "b0 fix: the buffers of repair_design could not be legalized"
  }
  set_placement_padding -instances [lmap inst $design_buffers {$inst getName}] -left 0 -right 0
}
foreach inst $design_buffers {
  dict set added_steps [$inst getName] design_fix
}
if { [llength $design_buffers] || [llength $design_resized] } {
  # the estimator set up again over the SPEF, and the changed nets estimated again
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $stem.spef
  }
  set nets {}
  foreach inst [concat $design_buffers $design_resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
  ::b0_row_bins
}
puts "b0 fix: [llength $design_buffers] buffers and [llength $design_resized] resized cells for transitions"

# A net that is still over the limit after both, with a driver that no size helps, is
# split: the loads farther from the driver than the median get a BUFx12f of their own,
# placed in the free sites nearest to their centre, kept where the net's and the new
# net's pins then meet the limit and the setup through the moved loads keeps the margin.
# On the slice's fourth B0, net7975 (BUFx24, fanout 27, 49.5 um) stayed at 123.5 ps.
# A net of fewer than four loads is over on its wire: its buffer stands halfway between
# the driver and the far loads' centre. On the slice of commit 582e81f net13589 (a BUFx24
# with two loads, one of them 58 um away) read 135.5 ps at place8603/A after the first round.
proc ::fix_sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc ::fix_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc ::fix_split_net { net } {
  global setup_margin slew_target added_steps fix_count
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] == 0 } {
    return 0
  }
  lassign [::fix_centre $driver] dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [::fix_centre $iterm] x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sx 0
  set sy 0
  set pins {}
  foreach entry $far {
    lassign $entry distance iterm x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    lappend pins [::fix_sta_pin $iterm]
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  if { [llength $loads] < 4 } {
    set cx [expr {($cx + $dx) / 2}]
    set cy [expr {($cy + $dy) / 2}]
  }
  # The buffer keeps a free site on either side: on the slice's fifth try one that abutted
  # a BUFx6f's output on its left kept an M2 short at its own output pin, with net14285,
  # through every marker round, the nets over it and around it rerouted.
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set site_width [[dpl::get_row_site] getWidth]
  set slot [::fix_free_slot $cx $cy [expr {[$master getWidth] + 2 * $site_width}] 5 6.0]
  if { $slot eq "" } {
    return 0
  }
  lassign $slot x y orient
  set x [expr {$x + $site_width}]
  set setup_before [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  incr fix_count
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins \
    -buffer_name b0fix_$fix_count -net_name b0fix_${fix_count}_net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set out_net [[$buffer findITerm Y] getNet]
  foreach n [list $net $out_net] {
    est::estimate_parasitic_net [get_nets [$n getName]]
  }
  set setup_after [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
  # still over: the driver or the new buffer among the drivers of pins over the limit
  set over [::b0_slew_drivers]
  set still [expr {[dict exists $over [[$driver getInst] getName]] || [dict exists $over [$buffer getName]]}]
  puts [format "b0 fix: %s splits %s (%d of %d loads): %s, setup through the moved loads %.2f to %.2f ps" \
    [$buffer getName] [$net getName] [llength $far] [llength $loads] [expr {$still ? "still over" : "met"}] \
    $setup_before $setup_after]
  if { $still || $setup_after < min($setup_margin, $setup_before) } {
    ::fix_undo $buffer
    return 0
  }
  ::b0_bin_add [$buffer getBBox] $buffer
  dict set added_steps [$buffer getName] design_fix
  return 1
}
set_max_transition $slew_target [current_design]
set split_nets {}
foreach name [dict keys [::b0_slew_drivers]] {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend split_nets [$iterm getNet]
    }
  }
}
set split 0
foreach net [lsort -unique $split_nets] {
  incr split [::fix_split_net $net]
}
set_max_transition $data_limit [current_design]
puts "b0 fix: [llength [lsort -unique $split_nets]] nets still over [format %.1f $slew_target] ps, $split split"
set_case_analysis 0 $scan_en

# hold, functional then shift (scan_en is the only difference that hold sees, eco/eco.tcl)
# Each buffer moves the others' endpoints on a shared net to the estimate, so a second
# pass takes what the first left.
foreach pass { 1 2 } {
  foreach {mode value} { func 0 shift 1 } {
    unset_case_analysis $scan_en
    set_case_analysis $value $scan_en
    set ends [::fix_hold_ends $hold_margin]
    puts "b0 fix: pass $pass, [llength $ends] endpoints under $hold_margin ps of hold in $mode"
    foreach pin_name $ends {
      ::fix_hold_end $pin_name hold_$mode
    }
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
puts "b0 fix: $added cells added, $resized resized, nets of [dict size $changed_nets] to route"
check_placement

# the route of the changed nets, every other net held
global_route -end_incremental
set kept_guides {}
set rerouted {}
# A net that has lost its wire is routed too: the incremental global route of a net
# whose pins a tried buffer changed and gave back left it without one (seen on the slice).
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if { [dict exists $changed_nets [$net getName]] || (![$net isSpecial] && [$net getWire] == "NULL"
         && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1) } {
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
# detailed_route on the report. On DRT-1231 at a pin of a held net (seen on the slice of
# commit 582e81f, at a scan-enable pin 22 um from the round's one added cell), that net's
# wire is destroyed too, its guides come back, and the router runs again, as in
# eco/eco.tcl.
proc ::fix_route { report } {
  global kept_guides rerouted
  set block [ord::get_db_block]
  while { true } {
    utl::teeStringBegin
    set failed [catch { detailed_route -output_drc $report -droute_end_iter 20 -verbose 1 } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin_name] } {
      error $message
    }
    set iterm [$block findITerm $pin_name]
    if { $iterm eq "NULL" } {
      error "b0 fix: DRT-1231 on $pin_name, which is not found"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if { $wire == "NULL" } {
      error "b0 fix: DRT-1231 again on $pin_name, whose net [$net getName] has no wire left"
    }
    puts "b0 fix: DRT-1231 on $pin_name, rerouting [$net getName]"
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
}

# The signal nets on each marker in the report, those of the cells within halo_um of it
# and the held nets whose guides cross that box lose their wires and get their guides
# back, and the router runs again.
proc ::fix_marker_round { report halo_um } {
  global kept_guides rerouted
  set block [ord::get_db_block]
  set halo [ord::microns_to_dbu $halo_um]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $halo}] [expr {[ord::microns_to_dbu $y0] - $halo}] \
                        [expr {[ord::microns_to_dbu $x1] + $halo}] [expr {[ord::microns_to_dbu $y1] + $halo}]]
  }
  # the marker's own signal nets (flow/eco_rounds.tcl), whose held wires may only pass
  # through the box, and those of the cells around it
  set nets {}
  foreach name [::eco_marker_nets $report] {
    foreach net [$block getNets] {
      if { [string map {\\ {}} [$net getName]] eq $name && ![$net isSpecial]
           && [$net getSigType] ni { POWER GROUND CLOCK } } {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach b $boxes {
      lassign $b x0 y0 x1 y1
      if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni { POWER GROUND CLOCK } } {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  # the held nets whose guides cross the box, whose wires may pass over it with no pin
  # there: on the slice's fifth try a split buffer's output kept an M2 short against
  # net14285 at its Y pin through a round that rerouted net14285 and the cells' nets
  # within 1 um, with the other wires over that pin held
  foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if { [dict exists $nets [$net getName]] || ![dict exists $kept_guides $name] || [$net isSpecial]
         || [$net getSigType] in { POWER GROUND CLOCK } } {
      continue
    }
    foreach guide [dict get $kept_guides $name] {
      set gbox [lindex $guide 2]
      set hit 0
      foreach b $boxes {
        lassign $b x0 y0 x1 y1
        if { [$gbox xMax] >= $x0 && [$gbox xMin] <= $x1 && [$gbox yMax] >= $y0 && [$gbox yMin] <= $y1 } {
          set hit 1
          break
        }
      }
      if { $hit } {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  dict for {raw net} $nets {
    set name [string map {\\ {}} $raw]
    if { [dict exists $kept_guides $name] } {
      foreach guide [dict get $kept_guides $name] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
      }
      dict unset kept_guides $name
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    dict set rerouted $name 1
  }
  # the nets routed before keep their wires and lose their guides
  foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if { ![dict exists $nets [$net getName]] && [llength [$net getGuides]] } {
      set guides {}
      foreach guide [$net getGuides] {
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
      }
      dict set kept_guides $name $guides
      $net clearGuides
    }
  }
  puts "b0 fix: [drt::detailed_route_num_drvs] violations left; the [dict size $nets] signal nets on them, around them within $halo_um um and over them are routed again"
  ::fix_route $report
}

puts "b0 fix: routing [dict size $rerouted] nets"
# the placed round before its route, for a look at what the route leaves
write_db $::env(OBJECTS_DIR)/b0_fix_placed.odb
if { [dict size $rerouted] } {
  ::fix_route $drc_report
  # A marker that stays gets the signal nets of the cells around it routed again too, in
  # a wider box each round: on the slice a short on M2 between two nets stayed through 20
  # passes and two rounds of flow/eco_rounds.tcl, which reroute the marker's own nets.
  foreach halo_um { 0.0 1.0 2.0 } {
    if { [drt::detailed_route_num_drvs] == 0 } {
      break
    }
    ::fix_marker_round $drc_report $halo_um
  }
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
if { ![design_is_routed -verbose] } {
  write_db $::env(OBJECTS_DIR)/b0_fix_failed.odb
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
