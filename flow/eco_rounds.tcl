# Rounds after an ECO's detailed route, sourced by flow/eco.tcl (A0) and eco/eco.tcl (B0)
#
# A marker that stays between a rerouted net and one that kept its wires is one that no
# pass can clear, since the router moves only nets that have guides: on the slice of
# commit 667513a, 12 M2 shorts and 2 M3 spacing markers stayed through the last six of 20
# passes. Every signal net on a marker then loses its wire and gets its guides back, every
# other net loses its guides, and the router runs again, at most three times. Clock and
# supply nets are never rerouted here. kept_guides and rerouted name the caller's dicts.
proc ::eco_marker_nets { report } {
  set names {}
  if { [file exists $report] } {
    set stream [open $report]
    set text [read $stream]
    close $stream
    foreach {source name} [regexp -all -inline {net:(\S+)} $text] {
      lappend names [string map {\\ {}} $name]
    }
  }
  return [lsort -unique $names]
}

proc ::eco_marker_rounds { drc_report end_iter kept_guides_name rerouted_name tag } {
  upvar 1 $kept_guides_name kept_guides $rerouted_name rerouted
  set block [ord::get_db_block]
  for { set round 1 } { $round <= 3 && [drt::detailed_route_num_drvs] > 0 } { incr round } {
    set marker_nets [dict create]
    foreach name [::eco_marker_nets $drc_report] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        foreach candidate [$block getNets] {
          if { [string map {\\ {}} [$candidate getName]] eq $name } {
            set net $candidate
            break
          }
        }
      }
      if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
        dict set marker_nets $name $net
      }
    }
    if { [dict size $marker_nets] == 0 } {
      break
    }
    foreach net [$block getNets] {
      set name [string map {\\ {}} [$net getName]]
      if { [dict exists $marker_nets $name] } {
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
      } elseif { [llength [$net getGuides]] } {
        set guides {}
        foreach guide [$net getGuides] {
          lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
        }
        dict set kept_guides $name $guides
        $net clearGuides
      }
    }
    puts "$tag: [drt::detailed_route_num_drvs] violations left; round $round reroutes the [dict size $marker_nets] signal nets on them"
    detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
  }
}

# The whole route again, for ECO_REROUTE = all. Every net loses its wire and keeps its
# guides: those of the flow's global route, or of the ECO's incremental round for the nets
# that it changed, and the clock nets keep their non-default rule. The router then starts
# as the flow's own detailed route did (scripts/detail_route.tcl in ORFS: the same pass
# limit and antenna repair), on the guides from which that route ended clean. An ECO route
# of the changed nets and their neighbours alone kept 12 to 14 markers on the slice and 14
# on the front end (runs/route_partitions_5.rst), among them shorts against wires that no
# pass may move.
proc ::eco_route_all { drc_report tag } {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "$tag: every net's wire destroyed ($destroyed), guides kept; routing the whole level again"
  set end_iter 64
  if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne "" } {
    set end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  # ECO_ALL_END_ITER ends the whole route earlier, for the marker rounds below: the top's
  # B0 on run 13 held 2 markers from pass 23 to pass 30, at 4 to 8 minutes a pass
  # (runs/route_dru_top_9.rst).
  if { [info exists ::env(ECO_ALL_END_ITER)] && $::env(ECO_ALL_END_ITER) ne "" } {
    set end_iter $::env(ECO_ALL_END_ITER)
  }
  set route_args [list -output_drc $drc_report -droute_end_iter $end_iter -verbose 1]
  detailed_route {*}$route_args
  set antenna_iters 5
  if { [info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ne "" } {
    set antenna_iters $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
  }
  set round 0
  while { $round < $antenna_iters && [check_antennas] } {
    repair_antennas
    detailed_route {*}$route_args
    incr round
  }
  puts "$tag: the whole route ended with [drt::detailed_route_num_drvs] violations after $round antenna rounds"
  # Markers left: the signal nets on them are routed again with every other net held.
  if { [drt::detailed_route_num_drvs] > 0 } {
    set kept_guides [dict create]
    set rerouted [dict create]
    ::eco_marker_rounds $drc_report 20 kept_guides rerouted $tag
    puts "$tag: [drt::detailed_route_num_drvs] violations after the marker rounds"
  }
}
