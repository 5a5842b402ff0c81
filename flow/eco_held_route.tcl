# Routing of an ECO's changed nets with every other net holding its wires
#
# ::eco_held_route NETS DRC_REPORT TAG, called inside an incremental global route
# (global_route -start_incremental before the edits): the nets of NETS lose their wires,
# global_route -end_incremental gives them new guides, every other net keeps its wires and
# loses its guides (kept here for a net that the steps below take in), the clock nets'
# non-default rule is lifted for the route and set again after it (as in eco/eco.tcl), and
# detailed_route runs. On DRT-1231 at a pin of a held net, that net's wire goes too, its
# guides come back, and the router runs again. Up to three marker rounds follow, as
# flow/eco_rounds.tcl runs them, except that the nets of NETS may be rerouted even when
# they are clock nets; from the second round the signal nets of the cells within
# ECO_HALO_ROUND_UM (1 um) of a marker are routed again too. It stops with an error, and
# writes OBJECTS_DIR/TAG_failed.odb, when markers or unrouted nets are left. The held nets
# get their guides back at the end. It returns the names of the nets routed again.
#
# This is the routing part of flow/eco_row.tcl (the slice's row step) as a procedure of its
# own; eco_row.tcl keeps its own copy, since it is an input of the slice's layout of record.
source $::env(FLOW_DIR)/eco_rounds.tcl

proc ::eco_held_guides_back { net kept_name } {
  upvar $kept_name kept_guides
  set name [string map {\\ {}} [$net getName]]
  if { [dict exists $kept_guides $name] } {
    foreach guide [dict get $kept_guides $name] {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    dict unset kept_guides $name
  }
}

proc ::eco_held_keep_guides { net kept_name } {
  upvar $kept_name kept_guides
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  if { [llength $guides] } {
    dict set kept_guides [string map {\\ {}} [$net getName]] $guides
    $net clearGuides
  }
}

proc ::eco_held_route { nets drc_report tag } {
  set block [ord::get_db_block]
  set rerouted [dict create]
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [string map {\\ {}} [$net getName]] 1
  }
  global_route -end_incremental
  set kept_guides [dict create]
  foreach net [$block getNets] {
    if { ![dict exists $rerouted [string map {\\ {}} [$net getName]]] } {
      ::eco_held_keep_guides $net kept_guides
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
  utl::info FLW 821 "$tag: routing [dict size $rerouted] nets"

  set end_iter 20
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
      error "$tag: DRT-1231 again on $pin_name, whose net [$net getName] has no wire left"
    }
    puts "$tag: DRT-1231 on $pin_name, rerouting [$net getName]"
    ::eco_held_guides_back $net kept_guides
    odb::dbWire_destroy $wire
    dict set rerouted [string map {\\ {}} [$net getName]] 1
  }

  set own $rerouted
  set halo [ord::microns_to_dbu [expr {[info exists ::env(ECO_HALO_ROUND_UM)] ? $::env(ECO_HALO_ROUND_UM) : 1.0}]]
  for { set round 1 } { $round <= 3 && [drt::detailed_route_num_drvs] > 0 } { incr round } {
    set marker_nets [dict create]
    foreach name [::eco_marker_nets $drc_report] {
      foreach net [$block getNets] {
        if { [string map {\\ {}} [$net getName]] eq $name } {
          if { ![$net isSpecial] && ([$net getSigType] ni { POWER GROUND CLOCK } || [dict exists $own $name]) } {
            dict set marker_nets $name $net
          }
          break
        }
      }
    }
    if { $round > 1 } {
      set stream [open $drc_report]
      set text [read $stream]
      close $stream
      foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set bx0 [expr {[ord::microns_to_dbu $x0] - $halo}]
        set by0 [expr {[ord::microns_to_dbu $y0] - $halo}]
        set bx1 [expr {[ord::microns_to_dbu $x1] + $halo}]
        set by1 [expr {[ord::microns_to_dbu $y1] + $halo}]
        foreach inst [$block getInsts] {
          set box [$inst getBBox]
          if { [$box xMax] < $bx0 || [$box xMin] > $bx1 || [$box yMax] < $by0 || [$box yMin] > $by1 } {
            continue
          }
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni { POWER GROUND CLOCK } } {
              dict set marker_nets [string map {\\ {}} [$net getName]] $net
            }
          }
        }
      }
    }
    if { [dict size $marker_nets] == 0 } {
      break
    }
    foreach net [$block getNets] {
      set name [string map {\\ {}} [$net getName]]
      if { [dict exists $marker_nets $name] } {
        ::eco_held_guides_back $net kept_guides
        set wire [$net getWire]
        if { $wire != "NULL" } {
          odb::dbWire_destroy $wire
        }
        dict set rerouted $name 1
      } else {
        ::eco_held_keep_guides $net kept_guides
      }
    }
    puts "$tag: [drt::detailed_route_num_drvs] violations left; round $round reroutes the [dict size $marker_nets] nets on them[expr {$round > 1 ? " and around them" : ""}]"
    detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
  }
  foreach pair $ndr_nets {
    lassign $pair net rule
    $net setNonDefaultRule $rule
  }
  # the held nets get their guides back, so that a later step that routes the level again
  # from its guides (the B0 ECO, eco/eco.tcl) finds them
  foreach net [$block getNets] {
    ::eco_held_guides_back $net kept_guides
  }
  set drvs [drt::detailed_route_num_drvs]
  if { $drvs > 0 } {
    write_db $::env(OBJECTS_DIR)/${tag}_failed.odb
    error "$tag: the route ended with $drvs violations ($drc_report)"
  }
  if { ![design_is_routed -verbose] } {
    write_db $::env(OBJECTS_DIR)/${tag}_failed.odb
    error "$tag: nets left unrouted"
  }
  return [dict keys $rerouted]
}
