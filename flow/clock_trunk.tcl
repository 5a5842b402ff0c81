# Before the clock tree: the top's own clk trunk, sourced by cts_pre.tcl where FLOW_CLOCK_TRUNK = 1
#
# The top's clk sinks stand in channels 7 to 12 um wide between hard blocks, which the tree
# builder does not see as such: left to itself (runs/cts_dru_top_1.rst) it drove the west
# channel's registers from a buffer across the front end, strung 16 leaves on one 167 ps
# wire, and spread the registers from 460 to 685 ps at FF and the partitions' clock pins
# from 200 to 430 ps.
#
# Here the sinks are split by channel, each channel's registers hang on a tap buffer of
# their own, and the five partition clock pins and the taps are fed from two buffered
# trunks side by side, which run from the clk port (north-west corner) across the front
# end's north end, down the column channel beside it and east along the spine. The tree builder then builds one
# tree under each tap (CTS_ARGS -clk_nets lists the taps' nets), and clock_balance.tcl pads
# the early taps after the tree, against the partitions' insertion delays from their views.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc trunk_um { value } { return [expr {round($value * $::trunk_dbu)}] }
set ::trunk_dbu $dbu

proc trunk_box { name } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set d $::trunk_dbu
  return [list [expr {[$box xMin] / double($d)}] [expr {[$box yMin] / double($d)}] \
    [expr {[$box xMax] / double($d)}] [expr {[$box yMax] / double($d)}]]
}
set core [$block getCoreArea]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set core_x1 [expr {[$core xMin] / double($dbu)}]
lassign [trunk_box u_frontend] fe_x1 fe_y1 fe_x2 fe_y2
lassign [trunk_box u_slice0] s0_x1 s0_y1 s0_x2 s0_y2
lassign [trunk_box u_slice1] s1_x1 s1_y1 s1_x2 s1_y2
lassign [trunk_box u_slice2] s2_x1 s2_y1 s2_x2 s2_y2

set west_x [expr {($core_x1 + $fe_x1) / 2}]
set column_x [expr {($fe_x2 + $s0_x1) / 2}]
set middle_x [expr {($s0_x2 + $s2_x1) / 2}]
set spine_y [expr {($s1_y2 + $s0_y1) / 2}]
set north_y [expr {$core_y2 - 3.0}]

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_net [[$block findBTerm clk] getNet]

# A buffer at (x, y) um, driven from net from, driving a new net NAME_net. A net that
# shares its instance's name makes the written Verilog illegal and the SPEF ambiguous
# (NAME:24 reads as a pin of the buffer), which cost run 4 its trunk parasitics.
proc trunk_buffer { name master x y from } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  set half [expr {[$master getWidth] / 2}]
  $inst setLocation [expr {[trunk_um $x] - $half}] [trunk_um $y]
  $inst setPlacementStatus PLACED
  return $net
}

# A run of buffers from net from at (x0, y0) to (x1, y1), no stage longer than 60 um
# of Manhattan wire; the last buffer stands at (x1, y1) and its net is returned.
proc trunk_run { name master from x0 y0 x1 y1 } {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / 60.0)))}]
  set net $from
  for { set i 1 } { $i <= $stages } { incr i } {
    set f [expr {double($i) / $stages}]
    set suffix [expr {$i == $stages ? "" : "_$i"}]
    set net [trunk_buffer $name$suffix $master [expr {$x0 + $f * ($x1 - $x0)}] \
      [expr {$y0 + $f * ($y1 - $y0)}] $net]
  }
  return $net
}

# 1. the partitions' clock pins leave the register tree
set partition_pins {}
foreach name {u_frontend u_slice0 u_slice1 u_slice2 u_slice3} {
  set iterm [[$block findInst $name] findITerm clk]
  $iterm disconnect
  lappend partition_pins $iterm
}

# 2. the registers by channel
set regions [dict create w {} column {} spine_west {} spine_east {}]
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  if { $x < $fe_x1 } {
    set region w
  } elseif { $x < $s0_x1 } {
    set region column
  } elseif { $x < $middle_x } {
    set region spine_west
  } else {
    set region spine_east
  }
  dict lappend regions $region $iterm
}

# 3. the trunk: port, north end of the west channel, across the front end's north end,
# down the column channel, and east along the spine to each slice pair's clock pins
set n_west [trunk_buffer clk_trunk_west $trunk_master $west_x $north_y $port_net]
set n_column [trunk_run clk_trunk_column $trunk_master $n_west $west_x $north_y $column_x $north_y]
set n_junction [trunk_run clk_trunk_junction $trunk_master $n_column $column_x $north_y $column_x $spine_y]
set pair_west_x [expr {[[[lindex $partition_pins 1] getBBox] xMin] / double($dbu)}]
set pair_east_x [expr {[[[lindex $partition_pins 3] getBBox] xMin] / double($dbu)}]
set n_pair_west [trunk_run clk_trunk_pair_west $trunk_master $n_junction $column_x $spine_y $pair_west_x $spine_y]
set n_pair_east [trunk_run clk_trunk_pair_east $trunk_master $n_pair_west $pair_west_x $spine_y $pair_east_x $spine_y]

# 4. one buffer for each partition pin, beside it
set pin_feeds [list $n_column $n_pair_west $n_pair_west $n_pair_east $n_pair_east]
set pin_offsets {{-2.0 -2.0} {0 3.0} {0 -3.0} {0 3.0} {0 -3.0}}
foreach iterm $partition_pins feed $pin_feeds offset $pin_offsets {
  set box [$iterm getBBox]
  set name [[$iterm getInst] getName]
  set x [expr {[$box xMin] / double($dbu)}]
  if { $name == "u_frontend" } {
    set x $column_x
    set y $north_y
  } else {
    set y $spine_y
  }
  set net [trunk_buffer clk_pin_$name $tap_master [expr {$x + [lindex $offset 0]}] \
    [expr {$y + [lindex $offset 1]}] $feed]
  $iterm connect $net
}

# 5. the register trunk: the top's own registers sit some 400 ps ahead of the partitions'
# at their pins, and the balance pads them. Padded tap by tap, each tap's chain of up to
# 40 buffers parted from the others near the root, and the 5% derates on the two sides of
# a path between taps then cost up to 47 ps of hold at FF (runs/grt_dru_top_7.rst). The
# taps therefore hang on a trunk of their own, which leaves the port at clk_regs_head: the
# balance pads in front of that head what all taps lack, so that the padding is common to
# every path among the top's registers, and only each tap's remainder at the tap.
set regs_dx 1.5
set regs_dy -1.5
set r_head [trunk_buffer clk_regs_head $trunk_master [expr {$west_x + $regs_dx}] [expr {$north_y + $regs_dy}] $port_net]
set r_column [trunk_run clk_regs_column $trunk_master $r_head [expr {$west_x + $regs_dx}] [expr {$north_y + $regs_dy}] \
  [expr {$column_x + $regs_dx}] [expr {$north_y + $regs_dy}]]
set r_junction [trunk_run clk_regs_junction $trunk_master $r_column [expr {$column_x + $regs_dx}] [expr {$north_y + $regs_dy}] \
  [expr {$column_x + $regs_dx}] [expr {$spine_y + $regs_dy}]]
set r_pair_west [trunk_run clk_regs_pair_west $trunk_master $r_junction [expr {$column_x + $regs_dx}] [expr {$spine_y + $regs_dy}] \
  $pair_west_x [expr {$spine_y + $regs_dy}]]
set r_pair_east [trunk_run clk_regs_pair_east $trunk_master $r_pair_west $pair_west_x [expr {$spine_y + $regs_dy}] \
  $pair_east_x [expr {$spine_y + $regs_dy}]]

# 6. one tap for each channel's registers, at their centroid, fed from the nearest
# register-trunk node by a run of its own
set nodes [list [list $r_head $west_x $north_y] [list $r_column $column_x $north_y] \
  [list $r_junction $column_x $spine_y] [list $r_pair_west $pair_west_x $spine_y] \
  [list $r_pair_east $pair_east_x $spine_y]]
set ::clock_trunk_taps {}
dict for {region iterms} $regions {
  if { [llength $iterms] == 0 } {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $iterms] / $dbu}]
  set cy [expr {$sy / [llength $iterms] / $dbu}]
  # channels are thin: the tap stands on the channel's centre line
  switch $region {
    w { set cx $west_x }
    column { set cx $column_x }
    default { set cy $spine_y }
  }
  set best ""
  foreach node $nodes {
    lassign $node net x y
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if { $best == "" || $d < [lindex $best 1] } {
      set best [list $node $d]
    }
  }
  lassign [lindex $best 0] feed fx fy
  if { $fx != $cx && $fy != $cy } {
    # the run turns once: along the channel first
    set feed [trunk_run clk_feed_$region $trunk_master $feed $fx $fy $cx $fy]
    set fx $cx
  }
  set tap_net [trunk_run clk_tap_$region $tap_master $feed $fx $fy $cx $cy]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  lappend ::clock_trunk_taps [$tap_net getName]
  utl::info FLW 750 [format "clk tap %s: %d registers at (%.1f, %.1f)" $region [llength $iterms] $cx $cy]
}
global_connect
utl::info FLW 751 "clk trunk: taps [join $::clock_trunk_taps {, }] on the register trunk from clk_regs_head, five partition pin buffers."

# The tree builder's latency balancing may add a delay buffer (delaybuf_*) in front of a
# tap's tree, and it placed one of them at the core's north edge over u_slice0 in run 12
# (delaybuf_0_ at (118.4, 211.4), in front of clkbuf_regs_0_ in the spine), where ORFS's
# detailed placement right after the tree found no site within its reach (DPL-0036). Each
# such buffer goes onto the cell that it drives before that placement, which legalizes it
# beside that cell. The wrapper is defined once, here in the tree step's session.
if { [info commands ::clock_tree_synthesis_unwrapped] == "" } {
  rename ::clock_tree_synthesis ::clock_tree_synthesis_unwrapped
  proc ::clock_tree_synthesis { args } {
    ::clock_tree_synthesis_unwrapped {*}$args
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if { ![string match delaybuf_* [$inst getName]] } {
        continue
      }
      set target ""
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if { [$iterm getInst] != $inst } {
          set target [$iterm getInst]
        }
      }
      if { $target == "" } {
        continue
      }
      lassign [$target getLocation] x y
      lassign [$inst getLocation] old_x old_y
      $inst setLocation $x $y
      incr moved
      utl::info FLW 752 [format "%s moved from (%.1f, %.1f) onto %s at (%.1f, %.1f)" [$inst getName] \
        [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [$target getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    utl::info FLW 753 "$moved delay buffers of the tree builder placed onto the cells that they drive."
    ::clock_leaf_reach
  }
}

# A leaf's sinks farther than 45 um (Manhattan) from its buffer move to a buffer of their
# own at their centre, fed from the leaf buffer's own input net. On the top of
# route_dru_top_12 the tree builder hung three registers at x = 259 to
# 274 um on the spine's leaf buffer at x = 365.7 um, 108 um away, although the clustering
# allows 20 um across (CTS_ARGS); their clock pins read 61.0 to 62.5 ps at TT, over the
# specification's 60 ps (runs/route_dru_top_12.rst). No other leaf reached past 40 um.
proc ::clock_leaf_reach { } {
  set reach_um 45
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added 0
  foreach net [$block getNets] {
    if { ![string match clknet_leaf_* [$net getName]] } {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if { abs($x - $dx) + abs($y - $dy) > $reach } {
        lappend far $iterm
        incr sx $x
        incr sy $y
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    set name "clkbuf_reach_$added"
    set inst [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "clknet_reach_$added"]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $feed
    [$inst findITerm Y] connect $new_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $new_net
    }
    set cx [expr { $sx / [llength $far] }]
    set cy [expr { $sy / [llength $far] }]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    utl::info FLW 754 [format "%s: %d sinks of %s beyond %.0f um, on %s at (%.1f, %.1f)" $name \
      [llength $far] [$net getName] $reach_um [$master getName] \
      [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
    incr added
  }
  global_connect
  utl::info FLW 755 "$added leaf buffers added for sinks beyond the leaf reach."
}
