# Driver upsizing ahead of the B0 transition repair, sourced by eco/eco.tcl (ECO_UPSIZE = 1)
#
# B0 bounds the cells it adds to 3% of A0's instances, not the cells it resizes. On the top
# of run 13, repair_design met the B0 limit with 759 buffers in 601 nets (about 5.2% of
# the level), and on the slice of run 7 with 1,089 buffers in 754 nets (runs/route_dru_top_9.rst,
# runs/route_partitions_9.rst). The pins over the limit there are mostly loads of BUFx2 to
# BUFx5 and INVx4 on wires of 60 to 230 um, so a larger cell of the same function and
# flavour meets most of them with no cell added. Each round steps every driver of a pin
# over the target one size up its ladder, until no pin is over or no driver can grow.
#
# A grown cell must stay within B0's move bound: it takes the free sites beside it on its
# own row, at most ECO_UPSIZE_SITES sites from A0's location, and a cell with no such room
# keeps its size (repair_design then buffers its net). The cell is placed there at once,
# so that every later step sees the row as it stands; the legalization of eco.tcl then
# finds the resized cells already legal. Sequential cells, the clock tree's cells
# (dont_touch by then), clock nets and nets driven by a port or a block are left alone.

proc ::b0_size_value { size } {
  # xp33 -> 0.33, x1p5 -> 1.5, x12 -> 12
  if { [string index $size 0] eq "p" } {
    return [expr "0.[string range $size 1 end]"]
  }
  return [expr [string map {p .} $size]]
}

# the signal pins of a master, as a sorted list of names
proc ::b0_signal_pins { master } {
  set names {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni { POWER GROUND } } {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# For each master name, the next larger master of its function and flavour that keeps its
# pins and is not in DONT_USE_CELLS.
proc ::b0_size_ladder {} {
  set families [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { [$master getType] ne "CORE" } {
        continue
      }
      if { ![regexp {^(.*)x(p?[0-9]+(?:p[0-9]+)?)(f?)_ASAP7_75t_([A-Z]+)$} $name -> base size fast flavour] } {
        continue
      }
      if { [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|DECAP|FILLER|TAPCELL)} $base] } {
        continue
      }
      set banned 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if { [string match $pattern $name] } {
          set banned 1
        }
      }
      if { $banned } {
        continue
      }
      dict lappend families $base,$flavour [list [::b0_size_value $size] $fast $name [::b0_signal_pins $master]]
    }
  }
  set next [dict create]
  dict for {family members} $families {
    set sorted [lsort -real -index 0 [lsort -index 1 $members]]
    for { set i 0 } { $i + 1 < [llength $sorted] } { incr i } {
      lassign [lindex $sorted $i] value fast name pins
      for { set j [expr {$i + 1}] } { $j < [llength $sorted] } { incr j } {
        lassign [lindex $sorted $j] up_value up_fast up_name up_pins
        if { $up_pins eq $pins } {
          dict set next $name $up_name
          break
        }
      }
    }
  }
  return $next
}

# Placement bins of every instance and hard blockage by row, for the room beside a cell
proc ::b0_row_bins {} {
  global b0_bins b0_row_ys b0_row_spans b0_bin
  set block [ord::get_db_block]
  set b0_bin [ord::microns_to_dbu 5.0]
  set b0_bins [dict create]
  set b0_row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend b0_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set b0_row_ys [lsort -integer [dict keys $b0_row_spans]]
  foreach inst [$block getInsts] {
    ::b0_bin_add [$inst getBBox] $inst
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      ::b0_bin_add [$blockage getBBox] $blockage
    }
  }
}

proc ::b0_bin_keys { box } {
  global b0_row_ys b0_bin
  set keys {}
  foreach y $b0_row_ys {
    if { $y < [$box yMin] - 1 } {
      continue
    }
    if { $y >= [$box yMax] } {
      break
    }
    for { set bx [expr {[$box xMin] / $b0_bin}] } { $bx <= [$box xMax] / $b0_bin } { incr bx } {
      lappend keys $y,$bx
    }
  }
  return $keys
}

proc ::b0_bin_add { box object } {
  global b0_bins
  foreach key [::b0_bin_keys $box] {
    dict lappend b0_bins $key $object
  }
}

proc ::b0_bin_remove { box object } {
  global b0_bins
  foreach key [::b0_bin_keys $box] {
    if { [dict exists $b0_bins $key] } {
      dict set b0_bins $key [lsearch -all -inline -not -exact [dict get $b0_bins $key] $object]
    }
  }
}

# A location on the cell's row for a width of new_width, within reach (database units) of
# x_a0, or "" if the row has no room there. The cell itself is not counted.
proc ::b0_room { inst new_width x_a0 reach } {
  global b0_bins b0_row_spans b0_bin
  set box [$inst getBBox]
  set y [$box yMin]
  if { ![dict exists $b0_row_spans $y] || [$box yMax] - $y > [[dpl::get_row_site] getHeight] } {
    return ""
  }
  set site_width [[dpl::get_row_site] getWidth]
  set lo [expr {$x_a0 - $reach}]
  set hi [expr {$x_a0 + $reach + $new_width}]
  # the row span that holds the cell
  set span ""
  foreach candidate [dict get $b0_row_spans $y] {
    lassign $candidate x0 x1
    if { $x0 <= [$box xMin] && [$box xMax] <= $x1 } {
      set span $candidate
    }
  }
  if { $span eq "" } {
    return ""
  }
  lassign $span span_lo span_hi
  set left [expr {max($lo, $span_lo)}]
  set right [expr {min($hi, $span_hi)}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  for { set bx [expr {$lo / $b0_bin - 1}] } { $bx <= $hi / $b0_bin + 1 } { incr bx } {
    if { ![dict exists $b0_bins $y,$bx] } {
      continue
    }
    foreach other [dict get $b0_bins $y,$bx] {
      if { $other eq $inst } {
        continue
      }
      set obox [$other getBBox]
      if { [$obox yMax] <= $y || [$obox yMin] >= [$box yMax] } {
        continue
      }
      if { ([$obox xMin] + [$obox xMax]) / 2.0 < $centre } {
        set left [expr {max($left, [$obox xMax])}]
      } else {
        set right [expr {min($right, [$obox xMin])}]
      }
    }
  }
  # sites count from the span's start
  set first [expr {$span_lo + int(ceil(double($left - $span_lo) / $site_width)) * $site_width}]
  set last [expr {$span_lo + int(floor(double($right - $new_width - $span_lo) / $site_width)) * $site_width}]
  if { $first > $last } {
    return ""
  }
  set x [expr {min(max($x_a0, $first), $last)}]
  set x [expr {$span_lo + int(round(double($x - $span_lo) / $site_width)) * $site_width}]
  if { $x < $first } {
    set x [expr {$x + $site_width}]
  }
  if { $x > $last } {
    set x [expr {$x - $site_width}]
  }
  if { $x < $first || $x > $last || abs($x - $x_a0) > $reach } {
    return ""
  }
  return $x
}

# the drivers of the nets of every pin over the current limit
proc ::b0_slew_drivers {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set net "NULL"
    set pin [get_pins -quiet $name]
    if { $pin ne "" } {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set port [$block findBTerm $name]
      if { $port ne "NULL" } {
        set net [$port getNet]
      }
    }
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set from_port 0
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set from_port 1
      }
    }
    if { $from_port } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        if { ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock] } {
          dict set drivers [$inst getName] $inst
        }
      }
    }
  }
  return $drivers
}

# a0_places, where given, holds A0's location of each cell by name ({x y}, database
# units): a cell that an earlier round moved then keeps its whole move from A0 within
# bound_um, along its row, and at most sites from A0's x.
proc ::b0_upsize_drivers { target sites { a0_places {} } { bound_um 0.95 } } {
  global b0_a0_x
  set ladder [::b0_size_ladder]
  ::b0_row_bins
  set b0_a0_x [dict create]
  set site_width [[dpl::get_row_site] getWidth]
  set bound [ord::microns_to_dbu $bound_um]
  set_max_transition $target [current_design]
  set steps 0
  set grown [dict create]
  set no_room 0
  for { set round 1 } { $round <= 12 } { incr round } {
    set stepped 0
    dict for {name inst} [::b0_slew_drivers] {
      set master [$inst getMaster]
      if { ![dict exists $ladder [$master getName]] } {
        continue
      }
      set reach [expr {$sites * $site_width}]
      if { [dict exists $a0_places $name] } {
        lassign [dict get $a0_places $name] x_a0 y_a0
        dict set b0_a0_x $name $x_a0
        set row_move [expr {abs([lindex [$inst getLocation] 1] - $y_a0)}]
        set reach [expr {min($reach, int(($bound - $row_move) / $site_width) * $site_width)}]
      } elseif { ![dict exists $b0_a0_x $name] } {
        dict set b0_a0_x $name [lindex [$inst getLocation] 0]
      }
      set up [[ord::get_db] findMaster [dict get $ladder [$master getName]]]
      set x [::b0_room $inst [$up getWidth] [dict get $b0_a0_x $name] $reach]
      if { $x eq "" } {
        incr no_room
        continue
      }
      set box [$inst getBBox]
      ::b0_bin_remove $box $inst
      if { ![$inst swapMaster $up] } {
        ::b0_bin_add $box $inst
        continue
      }
      $inst setLocation $x [lindex [$inst getLocation] 1]
      ::b0_bin_add [$inst getBBox] $inst
      dict set grown $name 1
      incr stepped
    }
    incr steps $stepped
    puts "b0: upsizing round $round, $stepped drivers one size up"
    if { $stepped == 0 } {
      break
    }
  }
  puts "b0: [dict size $grown] drivers upsized in $steps steps; $no_room steps found no room within $sites sites on the row"
  return [dict size $grown]
}
