# Scan chains stitched by location after the first global placement.
#
# scan_swap.tcl left every scan flop with SI on its own QN and wrote scan_flops.txt, one
# line "chain flop" per flop (chain 0 for clk, 1 for ring_clk, -1 for neither). SCAN_CHAINS
# gives, for each chain, the net that feeds it and the pin that it ends on:
#   chain head tail ...   head: an input port, or a partition's output INSTANCE/PIN;
#                         tail: an output port, or INSTANCE/PIN
# A chain that starts at a partition's output takes that pin off its net, so the flops
# come after the partition's chain and ahead of the port that it drove.
# Each chain takes the flops of one clock branch after another, and each branch column by
# column, west to east, up one column and down the next. A synchronizer's stages stay
# together in stage order, so that a first stage always feeds its own second stage and
# never ends a chain. The chain order is written to
# scan_chains.txt, one line "chain position flop" per flop, head first.
#
# That west-to-east order ends a chain at the east end of its flops, wherever its tail
# lies. On the top's run 11, chain 0 (head and tail both in the north-west, at the front
# end's pin and at the scan_out[0] port) ended at the east end of the spine, 400 um from its
# port, and missed setup there by 168 ps. A level that sets FLOW_SCAN_ENDS ("chain x y ...",
# the tail's point in um: ports have no position yet when the chains are stitched) gets
# those chains ordered by their ends instead (scan_order_ends): from the head's end of the
# flops straight to the other end where the tail lies there, else out through the half of
# the flops away from the tail and back through the tail's half, so that the chain ends in
# the column nearest its tail, moving towards it.

proc scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in chain order. Flops on one clock net (the port's, or one clock gate's) stay
# together, so that a flop's SI comes from a flop on the same branch of the tree: between
# gated and free branches the tree leaves up to 100 ps of skew, which the short SI paths
# would need hold buffers for. Synchronizer groups count as one unit, at their first stage.
proc scan_order { insts column } {
  set branches [scan_units $insts]

  # branches by the column of their centre, then each branch column by column
  set ordered {}
  dict for {clock placed} $branches {
    set sum_x 0
    set sum_y 0
    foreach unit $placed {
      set sum_x [expr {$sum_x + [lindex $unit 0]}]
      set sum_y [expr {$sum_y + [lindex $unit 1]}]
    }
    set count [llength $placed]
    lappend ordered [list [expr {$sum_x / $count / $column}] [expr {$sum_y / $count}] $placed]
  }
  set order {}
  foreach branch [scan_serpentine $ordered] {
    set keyed {}
    foreach unit [lindex $branch 2] {
      lappend keyed [list [expr {[lindex $unit 0] / $column}] [lindex $unit 1] [lindex $unit 2]]
    }
    foreach unit [scan_serpentine $keyed] {
      foreach member [lindex $unit 2] {
        lappend order [lindex $member 1]
      }
    }
  }
  return $order
}

# items {column y payload} in column order, up one column and down the next
proc scan_serpentine { items } {
  set keyed {}
  foreach item $items {
    lassign $item band y payload
    lappend keyed [list $band [expr {$band % 2 == 0 ? $y : -$y}] $payload]
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
}

# A chain's units ({x y members}, a synchronizer's stages one unit), with their clock nets
proc scan_units { insts } {
  set units [dict create]
  foreach inst $insts {
    set name [$inst getName]
    if { [regexp {^(.*_sync)\\?\.stage\\?\[(\d+)\\?\]} $name -> group stage] } {
      dict lappend units $group [list $stage $inst]
    } else {
      dict set units $name [list [list 0 $inst]]
    }
  }
  set branches [dict create]
  dict for {key members} $units {
    set members [lsort -integer -index 0 $members]
    set first [lindex $members 0 1]
    lassign [scan_location $first] x y
    set clock [[[$first findITerm CLK] getNet] getName]
    dict lappend branches $clock [list $x $y $members]
  }
  return $branches
}

# units {x y members} column by column in rising x, the first column in direction dir
# (1 north, -1 south) and each next one the other way
proc scan_columns { units column dir } {
  set columns [dict create]
  foreach unit $units {
    dict lappend columns [expr {[lindex $unit 0] / $column}] $unit
  }
  set order {}
  foreach band [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 1 [dict get $columns $band]]
    if { $dir < 0 } {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set dir [expr {-$dir}]
  }
  return $order
}

# branches {clock units} in rising x of their mean, each column by column: the first
# branch's first column in direction first_dir, and the last branch's last column in
# direction last_dir where that is given (it wins where one branch is both)
proc scan_pass { branches column first_dir last_dir } {
  set keyed {}
  dict for {clock units} $branches {
    set sum 0
    foreach unit $units {
      set sum [expr {$sum + [lindex $unit 0]}]
    }
    lappend keyed [list [expr {double($sum) / [llength $units]}] $units]
  }
  set keyed [lsort -real -index 0 $keyed]
  set order {}
  set count [llength $keyed]
  for {set i 0} {$i < $count} {incr i} {
    set units [lindex $keyed $i 1]
    set dir [expr {$i == 0 ? $first_dir : 1}]
    if { $i == $count - 1 && $last_dir != 0 } {
      set bands [dict create]
      foreach unit $units {
        dict set bands [expr {[lindex $unit 0] / $column}] 1
      }
      set dir [expr {[dict size $bands] % 2 == 1 ? $last_dir : -$last_dir}]
    }
    lappend order {*}[scan_columns $units $column $dir]
  }
  return $order
}

# Flops in chain order by the chain's ends (FLOW_SCAN_ENDS), in dbu: x runs from the head's
# end of the flops (mirrored where that is the east end)
proc scan_order_ends { insts column head tail } {
  lassign $head head_x head_y
  lassign $tail tail_x tail_y
  set branches [scan_units $insts]
  set xs {}
  set ys {}
  dict for {clock units} $branches {
    foreach unit $units {
      lappend xs [lindex $unit 0]
      lappend ys [lindex $unit 1]
    }
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set mirror [expr {abs($head_x - $x_min) > abs($head_x - $x_max)}]
  set tail_far [expr {abs($tail_x - $x_min) > abs($tail_x - $x_max)}]
  set loop [expr {$mirror == $tail_far}]
  set ys [lsort -integer $ys]
  set y_split [lindex $ys [expr {[llength $ys] / 2}]]
  set tail_dir [expr {$tail_y >= $y_split ? 1 : -1}]

  set outbound [dict create]
  set return [dict create]
  dict for {clock units} $branches {
    foreach unit $units {
      lassign $unit x y members
      set unit [list [expr {$mirror ? -$x : $x}] $y $members]
      if { $loop && ($y >= $y_split) == ($tail_dir > 0) } {
        dict lappend return $clock $unit
      } else {
        dict lappend outbound $clock $unit
      }
    }
  }
  # The way out starts at the head's side and ends moving towards the tail's half. The way back is built from the head's
  # end and read backwards, its first column moving away from the tail, so that read
  # backwards the chain ends moving towards it.
  set order [scan_pass $outbound $column [expr {$head_y >= $y_split ? -1 : 1}] $tail_dir]
  if { $loop } {
    lappend order {*}[lreverse [scan_pass $return $column [expr {-$tail_dir}] 0]]
  }
  set flops {}
  foreach unit $order {
    foreach member [lindex $unit 2] {
      lappend flops [lindex $member 1]
    }
  }
  utl::info FLW 731 "Chain by its ends: [expr {$loop ? {out and back} : {straight}}],\
 [expr {$mirror ? {east to west} : {west to east}}], [llength $flops] flops."
  return $flops
}

# the point of a chain's head in dbu: an instance pin's, or a placed port's
proc scan_head_point { block head } {
  set parts [split $head /]
  if { [llength $parts] == 2 } {
    set box [[[$block findInst [lindex $parts 0]] findITerm [lindex $parts 1]] getBBox]
  } else {
    set box [[$block findBTerm $head] getBBox]
    if { [$box xMin] > [$box xMax] || [$box xMin] == 2147483647 } {
      utl::error FLW 732 "The head $head of a chain ordered by its ends has no position yet."
    }
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net that drives an end of a chain: an output port's net loses its tie cell first
proc scan_tail_connect { block tail net } {
  set parts [split $tail /]
  if { [llength $parts] == 2 } {
    set inst [$block findInst [lindex $parts 0]]
    if { $inst == "NULL" } {
      utl::error FLW 722 "No instance [lindex $parts 0] for a chain's tail."
    }
    set iterm [$inst findITerm [lindex $parts 1]]
    if { $iterm == "NULL" } {
      utl::error FLW 723 "No pin $tail for a chain's tail."
    }
    $iterm disconnect
    $iterm connect $net
    return
  }
  set bterm [$block findBTerm $tail]
  if { $bterm == "NULL" } {
    utl::error FLW 724 "No port $tail for a chain's tail."
  }
  # Synthesis drives the tied-off port through a buffer from a shared tie cell: that buffer
  # now takes the chain, and a tie cell left without loads goes. A port tied directly
  # gets a buffer in place of its tie cell.
  set out_net [$bterm getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver != "" && [string match TIE* [[$driver getMaster] getName]] } {
    odb::dbInst_destroy $driver
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
      scan_out_buffer_[regsub -all {\W} $tail _]]
    [$driver findITerm Y] connect $out_net
  }
  # a port whose partition pin now heads a chain has no driver left: it gets a buffer
  if { $driver == "" } {
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
      scan_out_buffer_[regsub -all {\W} $tail _]]
    [$driver findITerm Y] connect $out_net
  }
  if { ![string match BUF* [[$driver getMaster] getName]] } {
    utl::error FLW 725 "$tail is not driven by a buffer."
  }
  set input [$driver findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}

proc scan_stitch { } {
  set block [ord::get_db_block]
  set flops [dict create]
  set list_file [open $::env(RESULTS_DIR)/scan_flops.txt]
  foreach line [split [read $list_file] "\n"] {
    # names keep their escapes, so the line is not read as a list
    if { ![regexp {^(-?\d+) (\S+)$} $line -> chain name] } {
      continue
    }
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 720 "Scan flop $name is gone."
    }
    dict lappend flops $chain $inst
  }
  close $list_file
  if { [dict exists $flops -1] } {
    utl::error FLW 721 "[llength [dict get $flops -1]] scan flops belong to no chain."
  }

  set column [expr {round(6.0 * [$block getDbUnitsPerMicron])}]
  set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
  foreach {chain head tail} $::env(SCAN_CHAINS) {
    if { ![dict exists $flops $chain] } {
      utl::error FLW 726 "Chain $chain has no flops."
    }
    set parts [split $head /]
    if { [llength $parts] == 2 } {
      set head_inst [$block findInst [lindex $parts 0]]
      set head_iterm [expr {$head_inst == "NULL" ? "NULL" : [$head_inst findITerm [lindex $parts 1]]}]
      if { $head_iterm == "NULL" } {
        utl::error FLW 729 "No pin $head for the head of chain $chain."
      }
      $head_iterm disconnect
      set previous [odb::dbNet_create $block scan_head_$chain]
      $head_iterm connect $previous
    } else {
      set head_bterm [$block findBTerm $head]
      if { $head_bterm == "NULL" } {
        utl::error FLW 727 "No port $head for the head of chain $chain."
      }
      set previous [$head_bterm getNet]
    }
    set position 0
    set ordered {}
    if { [info exists ::env(FLOW_SCAN_ENDS)] && [dict exists $::env(FLOW_SCAN_ENDS) $chain] } {
      set dbu [$block getDbUnitsPerMicron]
      set tail_point {}
      foreach value [dict get $::env(FLOW_SCAN_ENDS) $chain] {
        lappend tail_point [expr {round($value * $dbu)}]
      }
      set ordered [scan_order_ends [dict get $flops $chain] $column \
        [scan_head_point $block $head] $tail_point]
    } else {
      set ordered [scan_order [dict get $flops $chain] $column]
    }
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $out "$chain $position [$inst getName]"
      incr position
    }
    scan_tail_connect $block $tail $previous
    utl::info FLW 728 "Chain $chain: $position flops from $head to $tail."
  }
  close $out
}

scan_stitch
