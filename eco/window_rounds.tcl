# Window rounds after the first round's route of the whole level (eco/eco.tcl, ECO_WINDOW_ROUNDS)
#
# flow/eco_rounds.tcl's marker rounds route again only the signal nets on a marker, with
# every other net held. On the top of run 13 the whole route held 2 markers in the spine
# at a strap pair of the M5 grid (x = 122.5 um, y = 106.6 to 107.2 um, M4 spacing between
# the straps' via stacks and fill_data[0] and fill_data[234]), and the marker rounds took
# them to 4 and then 12 (runs/route_dru_top_11.rst): the held wires around the stack left
# the marker's nets no track past it. A window round routes again every signal net that
# reaches the marker's box grown by a halo: the nets on the marker, the nets of the cells
# in the box, and the nets whose guides cross it, each from the guides that it had before
# the whole route (saved by eco/eco.tcl), with every other net held. The halo grows each
# round, and within the box each of those nets may use every layer of ECO_WINDOW_LAYERS.
# The second round's eco/b0_fix.tcl has its own form of this (::fix_marker_round),
# over the nets that its route held.

# the marker boxes of a DRC report, each grown by halo (dbu)
proc ::eco_window_boxes { report halo } {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list [expr {round([ord::microns_to_dbu $x0] - $halo)}] [expr {round([ord::microns_to_dbu $y0] - $halo)}] \
                        [expr {round([ord::microns_to_dbu $x1] + $halo)}] [expr {round([ord::microns_to_dbu $y1] + $halo)}]]
  }
  return $boxes
}

proc ::eco_window_hits { box boxes } {
  foreach b $boxes {
    lassign $b x0 y0 x1 y1
    if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1 } {
      return 1
    }
  }
  return 0
}

proc ::eco_window_signal { net } {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni { POWER GROUND CLOCK }}]
}

# One round; saved_name names the caller's dict of every net's guides before the route,
# by net name without escapes. Returns the number of nets routed again.
proc ::eco_window_round { report halo_um saved_name tag } {
  upvar 1 $saved_name saved
  set block [ord::get_db_block]
  set boxes [::eco_window_boxes $report [ord::microns_to_dbu $halo_um]]
  if { [llength $boxes] == 0 } {
    error "$tag: window round on $report, which names no marker box"
  }
  set nets [dict create]
  set names [::eco_marker_nets $report]
  foreach net [$block getNets] {
    if { ![::eco_window_signal $net] } {
      continue
    }
    set name [string map {\\ {}} [$net getName]]
    if { $name in $names } {
      dict set nets $name $net
      continue
    }
    if { [dict exists $saved $name] } {
      foreach guide [dict get $saved $name] {
        if { [::eco_window_hits [lindex $guide 2] $boxes] } {
          dict set nets $name $net
          break
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if { ![::eco_window_hits [$inst getBBox] $boxes] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [::eco_window_signal $net] } {
        dict set nets [string map {\\ {}} [$net getName]] $net
      }
    }
  }
  # every net outside the window keeps its wire and loses its guides; those inside lose
  # their wires and get their guides back
  foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if { [dict exists $nets $name] } {
      continue
    }
    if { [llength [$net getGuides]] } {
      $net clearGuides
    }
  }
  # The guides that crossed the stack on the top held more wires past it than its pads leave
  # tracks on M4, so within each box that a net's guides reach, the net may use every
  # layer of ECO_WINDOW_LAYERS.
  set tech [[ord::get_db] getTech]
  set layers {}
  foreach name [split [env_or ECO_WINDOW_LAYERS M2,M3,M4,M5,M6] ,] {
    set layer [$tech findLayer $name]
    if { $layer eq "NULL" || [$layer getRoutingLevel] == 0 } {
      error "$tag: ECO_WINDOW_LAYERS names $name, which is no routing layer"
    }
    lappend layers $layer
  }
  set widened 0
  dict for {name net} $nets {
    $net clearGuides
    if { [dict exists $saved $name] } {
      set reached {}
      foreach guide [dict get $saved $name] {
        lassign $guide layer via_layer box congested
        odb::dbGuide_create $net $layer $via_layer $box $congested
        foreach b $boxes {
          if { [::eco_window_hits $box [list $b]] && $b ni $reached } {
            lappend reached $b
          }
        }
      }
      foreach b $reached {
        lassign $b x0 y0 x1 y1
        for { set i 0 } { $i < [llength $layers] } { incr i } {
          set layer [lindex $layers $i]
          set via_layer [lindex $layers [expr {$i + 1 < [llength $layers] ? $i + 1 : $i - 1}]]
          odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
        incr widened
      }
    }
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  puts "$tag: [drt::detailed_route_num_drvs] violations left; window round of $halo_um um routes the [dict size $nets] signal nets on, in and across the markers' boxes again, $widened boxes widened to [llength $layers] layers"
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
  return [dict size $nets]
}

# Every net's guides, by name, for the rounds above
proc ::eco_window_save {} {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    if { [llength $guides] } {
      dict set saved [string map {\\ {}} [$net getName]] $guides
    }
  }
  return $saved
}
