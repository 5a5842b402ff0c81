# Sign-off ECO on a routed level, written as the variant eco beside base (flow/flow.mk)
#
# It reads the flow's own finish (base/6_0_routed) with its extracted parasitics, repairs
# transitions, setup and hold there with the flow's margins, legalizes only the cells that
# it added or resized, and routes again the nets of those cells and of their neighbours.
# Every other net keeps its wires and loses its guides, so that the router does not assign
# it to tracks again over its own wires. The result must route without a violation, or the
# stage fails.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc ::eco_figures { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco %s: %s setup %.2f ps, hold %.2f ps" $label $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
  }
  puts "eco $label: [sta::max_slew_violation_count] transition, [sta::max_capacitance_violation_count] capacitance violations"
}

# routed base, as the flow finished it (6_final is the ECO's result once it is installed)
set base_dir [file dirname $::env(RESULTS_DIR)]/base
read_db $base_dir/6_0_routed.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
# the platform's layer resistance and capacitance, for the wires of new and moved cells
source $::env(PLATFORM_DIR)/setRC.tcl
# Fillers come out before any parasitics exist: removing one disconnects its supply pins,
# which once the estimator is set up marks the supply nets stale (EST-0104 in the first
# repair), as in eco/eco.tcl.
remove_fillers
# The estimate comes first, for the nets that the repairs change: without it the repairs
# timed those nets on wire-load models (EST-0027), and on the slice of commit 667513a a
# repair to +2.2 ps read -22.0 ps once routed and extracted (runs/route_partitions_6.rst).
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $base_dir/6_0_routed.spef
}
# the changed nets no longer match the SPEF
suppress_message STA 1651
set_dont_use $::env(DONT_USE_CELLS)
eco_figures before

# open the routing (the fillers went out before the estimate)
source $::env(FASTROUTE_TCL)
# the adjustment that grt_pre.tcl gave the first global routing
set adjustment 0.18
if { [info exists ::env(FLOW_LAYER_ADJUSTMENT)] } {
  set adjustment $::env(FLOW_LAYER_ADJUSTMENT)
}
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $adjustment
# a level's own adjustments on some layers (the top's M6 and M7, dru_top/grt_pre.tcl)
if { [info exists ::env(ECO_LAYER_ADJUSTMENTS)] } {
  foreach {layer value} $::env(ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $value
  }
}
# With ECO_REROUTE = all the repairs run with no global routes open and the level gets a
# fresh global route after them (below): with the incremental round open, the resizer
# takes the parasitics of the nets it changes from the global router, and on the top it
# stopped twice with GRT-0703 in the setup repair (runs/route_dru_top_6.rst).
set reroute_all [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"}]
if { !$reroute_all } {
  global_route -start_incremental
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The SRAM nets, which grt_pre.tcl held out of the repairs after global routing, are
# free again: with the routes known, their drivers can be sized, and a new buffer is
# legalized at the channel's mouth below.
set freed 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] && [$net getSigType] ne "CLOCK" } {
    $net setDoNotTouch 0
    incr freed
  }
}
puts "eco: $freed nets free for the repair again"

source $::env(FLOW_DIR)/eco_rounds.tcl

# The top's heads balanced again on the extracted parasitics (clock_balance.tcl). Run 10
# was balanced within 33.2 ps at SS on the global routes' estimate, but once routed the
# top's registers on clk_tap_column were clocked at 622 ps at SS and u_slice2's registers
# at 718 ps (its pin at 386 ps and 332 ps inside), and u_slice2/fill_ready missed setup
# into u_fill_router.u_skid by 94.7 ps (runs/route_dru_top_6.rst).
if { [info exists ::env(FLOW_CLOCK_BALANCE_PS)] } {
  set ::balance_parasitics routed
  set ::balance_route_args {}
  source $::env(FLOW_DIR)/clock_balance.tcl
  # the budgets count from the balanced tree's mean arrival
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  eco_figures balanced
}

# A cell of the clock tree: its inputs are clock pins and it drives no data pin.
proc ::eco_clock_tree_cell { inst } {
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

# The clock tree's cells are held out of the data repairs, as in eco/eco.tcl: on the
# slice the setup repair stopped with GRT-0703 once the estimate was set up.
set held_clock {}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] && [::eco_clock_tree_cell $inst] } {
    $inst setDoNotTouch 1
    lappend held_clock $inst
  }
}
puts "eco: [llength $held_clock] clock-tree cells held"

# repairs on the routed parasitics: transitions and loads first, then setup to 5 ps (the
# routed slack that a trial on the front end reached with it), then hold with the margin
# of every earlier repair (flow/common.mk)
# ECO_REPAIRS picks some of them (design, split, setup, hold) and ECO_SLEW_MARGIN sets the
# transition margin, for a level's step ahead of its swaps (FLOW_ECO_PRE, flow/flow.mk).
set repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "design setup hold"}]
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : $::env(SLEW_MARGIN)}]
if { "design" in $repairs } {
  repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN) -verbose
}
# split: a buffer halfway along each long net that has an input pin over ECO_SPLIT_SLEW
# (ps, on the routed parasitics) at ECO_SPLIT_MIN_UM or more from its driver. It drives the
# loads beyond half the farthest one's distance and stands halfway to their centre, of the
# driver's own master if that is a buffer. Only these nets are routed again (ECO_HALO_UM = 0
# and ECO_REROUTE other than all, flow/flow.mk).
if { "split" in $repairs } {
  # slews read in the libraries' unit, ps
  set split_slew $::env(ECO_SPLIT_SLEW)
  set split_min [ord::microns_to_dbu $::env(ECO_SPLIT_MIN_UM)]
  set split_nets {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $split_slew } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 || [get_ports -quiet -of_objects $net] ne "" } {
      continue
    }
    # clock nets and held nets keep their wires
    set db_net [sta::sta_to_db_net $net]
    if { [$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] } {
      continue
    }
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
    if { abs($px - $dx) + abs($py - $dy) >= $split_min } {
      dict set split_nets [get_full_name $net] $driver
    }
  }
  set split 0
  dict for {net_name driver} $split_nets {
    set db_driver [sta::sta_to_db_pin $driver]
    lassign [$db_driver getAvgXY] found dx dy
    set loads {}
    set far 0
    foreach iterm [[$db_driver getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [$iterm getAvgXY] found x y
        set distance [expr { abs($x - $dx) + abs($y - $dy) }]
        lappend loads [list $iterm $x $y $distance]
        set far [expr { max($far, $distance) }]
      }
    }
    set moved {}
    set sx 0
    set sy 0
    foreach load $loads {
      lassign $load iterm x y distance
      if { $distance > $far / 2 } {
        lappend moved "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        incr sx $x
        incr sy $y
      }
    }
    set n [llength $moved]
    set bx [expr { ($dx + $sx / $n) / 2 }]
    set by [expr { ($dy + $sy / $n) / 2 }]
    set master [[[$db_driver getInst] getMaster] getName]
    if { ![string match BUF* $master] } {
      set master BUFx4_ASAP7_75t_SL
    }
    set before [get_property [get_pins [lindex $moved 0]] slew_max]
    insert_buffer -buffer_cell $master -load_pins [get_pins $moved] \
      -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
      -buffer_name eco_split_$split -net_name eco_split_net_$split
    utl::info FLW 795 [format "eco: split %s (%s) with %s at (%.2f, %.2f) um before %d loads, %s %.1f ps" \
      $net_name [get_full_name $driver] $master [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by] \
      $n [lindex $moved 0] $before]
    incr split
  }
  utl::info FLW 796 "eco: $split nets split"
}
# Pin swaps are left out: on the top's ECO the setup repair reached +1.3 ps and then
# stopped with GRT-0703 (no routing segment at a pin's position), once two pins had
# been swapped on routed nets.
if { "setup" in $repairs } {
  repair_timing -setup -setup_margin 5 -skip_pin_swap -verbose
}
if { "hold" in $repairs } {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -verbose
}
eco_figures repaired

foreach inst $held_clock {
  $inst setDoNotTouch 0
}

# added and resized cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne $master } {
    incr resized
  } else {
    continue
  }
  dict set changed $name $inst
}
puts "eco: $added cells added, $resized resized"

# legalize the changed cells only, as far as the repair after global routing searches
# (grt_pre.tcl): a buffer on an SRAM net can land in a macro channel, where there are no rows
set statuses {}
foreach inst [$block getInsts] {
  if { ![dict exists $changed [$inst getName]] } {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {2000 400}
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

# the route: the whole level again (ECO_REROUTE = all, flow/eco_rounds.tcl), or the nets
# of the changed cells and of their neighbours
source $::env(FLOW_DIR)/eco_rounds.tcl
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set rerouted {}
if { $reroute_all } {
  # every net unrouted first, since the global router keeps a net that has wires as it is
  # (on the top it routed 0.6% of the demand), then the first global route as ORFS's
  # global_route.tcl runs it
  set destroyed 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: every net's wire destroyed ($destroyed) for a fresh global route"
  pin_access
  set grt_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
  if { [info exists ::env(GLOBAL_ROUTE_ARGS)] && $::env(GLOBAL_ROUTE_ARGS) ne "" } {
    set grt_args $::env(GLOBAL_ROUTE_ARGS)
  }
  if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) } {
    lappend grt_args -resistance_aware
  }
  global_route {*}$grt_args -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  ::eco_route_all $drc_report eco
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
  # and the signal nets of the cells within ECO_HALO_UM (1 um) of them, whose wires can block
  # the new and moved pins: on the front end, with only the changed cells' own nets rerouted,
  # eight shorts and spacing markers against such wires stayed through ten passes. Each of
  # these nets keeps the guides of the flow's global route and is routed again from them;
  # clock nets are left as they are. On the slice, 1 um took in 16,747 nets.
  set halo [ord::microns_to_dbu [expr {[info exists ::env(ECO_HALO_UM)] ? $::env(ECO_HALO_UM) : 1.0}]]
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
  # ECO_HALO_UM = 0 takes no neighbour in, not even an abutting one
  dict for {name inst} [expr {$halo > 0 ? $changed : {}}] {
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
  puts "eco: rerouting [dict size $rerouted] nets, $neighbours of them neighbours' nets"
  global_route -end_incremental

  # The router assigns every net that has guides to tracks again, over the wires it already
  # has: with all guides kept, the slice's first pass ended with 19,289 markers and the
  # top's with 25,884. The untouched nets therefore lose their guides; they are kept here
  # for a net that DRT-1231 below adds.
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
  puts "eco: guides cleared on $cleared untouched nets"

  # The clock nets' non-default rule (double spacing) is lifted for the route and set again
  # after it. Read back from the database, the clock wires' tapered pin segments are held to
  # the rule's spacing: on the front end some 500 of the first pass's markers were these,
  # which the base route had not counted and no repair pass cleared. The rule changes no
  # width, so the clock wires stay as they are.
  set ndr_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule != "NULL" } {
      lappend ndr_nets [list $net $rule]
      $net setNonDefaultRule NULL
    }
  }
  puts "eco: non-default rule lifted from [llength $ndr_nets] nets for the route"

  # detailed routing, until it is clean or ECO_DROUTE_END_ITER passes have run. It can stop
  # with DRT-1231 on a pin of a net that the ECO did not touch; that net's wire is then
  # destroyed as well, its guides come back, and the router runs again.
  set end_iter [expr {[info exists ::env(ECO_DROUTE_END_ITER)] ? $::env(ECO_DROUTE_END_ITER) : 20}]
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
      error "eco: DRT-1231 again on $pin_name, whose net [$net getName] has no wire left"
    }
    puts "eco: DRT-1231 on $pin_name, rerouting [$net getName]"
    set name [string map {\\ {}} [$net getName]]
    if { [dict exists $kept_guides $name] } {
      foreach guide [dict get $kept_guides $name] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
      }
      dict unset kept_guides $name
    }
    odb::dbWire_destroy $wire
    dict set rerouted [string map {\\ {}} [$net getName]] 1
  }

  ::eco_marker_rounds $drc_report $end_iter kept_guides rerouted eco

  foreach pair $ndr_nets {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
}

# violations on the rerouted nets
set own 0
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  set markers [split [string map {"violation type:" \x01} [read $stream]] \x01]
  close $stream
  foreach marker $markers {
    foreach {source name} [regexp -all -inline {net:(\S+)} $marker] {
      if { [dict exists $rerouted [string map {\\ {}} $name]] } {
        puts "eco: violation on a rerouted net:[string trim $marker]"
        incr own
        break
      }
    }
  }
}
set drvs [drt::detailed_route_num_drvs]
puts "eco: $drvs DRT violations, $own of them on the [dict size $rerouted] rerouted nets"
if { $drvs > 0 } {
  error "eco: the route ended with $drvs violations ($drc_report)"
}
if { ![design_is_routed] } {
  error "eco: nets left unrouted"
}

# fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base_dir/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# after figures
# Extraction annotates the database, so it runs only after 6_1_fill.odb is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco.spef
}
eco_figures after
