# After the clock tree: outlying sinks, then the SRAM branch

# Outlying sinks
# The tree builder's clustering can hang a register on a leaf far from the rest: on the
# slice rebuilt at commit 2830f8e, clknet_leaf_25_clk_regs drove nine bank registers at the
# east end of the macro row and one at 114 um from its buffer, whose clock pin then slewed
# at 311 ps (TT). Such a sink moves to the nearest leaf buffer of the same clock.
set block [ord::get_db_block]
set leaves [dict create]
foreach net [$block getNets] {
  if { ![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      dict lappend leaves $root [list $net [$iterm getInst]]
    }
  }
}
set outlier_distance [expr {40 * [$block getDbUnitsPerMicron]}]
set moved 0
dict for {root drivers} $leaves {
  foreach entry $drivers {
    lassign $entry net driver
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if { abs($x - $driver_x) + abs($y - $driver_y) <= $outlier_distance } {
        continue
      }
      set best ""
      set best_distance 0
      foreach other $drivers {
        lassign $other other_net other_driver
        lassign [$other_driver getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if { $best == "" || $distance < $best_distance } {
          set best $other_net
          set best_distance $distance
        }
      }
      if { $best != $net } {
        utl::info FLW 733 "Moved [[$iterm getInst] getName] from [$net getName] to [$best getName],\
          [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its buffer."
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
}
utl::info FLW 734 "$moved outlying clock sinks moved to a nearer leaf."

# SRAM lead
# The SRAMs clock at least 55 ps ahead of the bank registers at FF (the specification), so
# that hold on their inputs needs no buffers. Their branch leaves the clk port directly,
# two buffers deep, and the register tree is eight deep, yet on the slice of commit 7f3df7d
# the branch led the earliest bank register by only 48.9 ps at FF (scripts/sram_lead.tcl
# on its placement, with the clock on M5). FLOW_SRAM_LEAD_BUFFERS BUFx12f in a chain now
# stand between the clk port and the register tree's roots: two gave 68.6 ps at FF and
# 136.0 ps at SS on the same placement.
set lead_buffers 0
if { [info exists ::env(FLOW_SRAM_LEAD_BUFFERS)] && [llength $::cts_srams] > 0 } {
  set lead_buffers $::env(FLOW_SRAM_LEAD_BUFFERS)
}
if { $lead_buffers > 0 } {
  set port_net [[$block findBTerm clk] getNet]
  set loads [$port_net getITerms]
  lassign [[[lindex $loads 0] getInst] getLocation] lead_x lead_y
  set lead_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set upstream $port_net
  for { set i 0 } { $i < $lead_buffers } { incr i } {
    set buffer [odb::dbInst_create $block $lead_master sram_lead_buf_$i]
    set net [odb::dbNet_create $block sram_lead_$i]
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    $buffer setLocation $lead_x $lead_y
    $buffer setPlacementStatus PLACED
    $net setSigType CLOCK
    set upstream $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  utl::info FLW 735 "$lead_buffers buffers between the clk port and [llength $loads] tree roots."
}

# SRAM branch
# The SRAMs clock ahead of the bank registers, which the specification asks for (at least
# 55 ps at FF), so their clock leaves the clk port ahead of the tree's root. A BUFx24 under
# the middle of the macro row drives a BUFx16f for each macro at the mouth of the macro's
# pin channel (macro m = 4*level + parity; a channel holds levels 0 and 1, or 2 and 3, of
# one parity). The macros' clock pins sit at the top of the channel, 41 um above its mouth, and
# each loads 25 fF. In the slice of commit 2830f8e the clk port itself drove one buffer a
# pair across the row: their inputs slewed at 335 ps (SS), and each pair's two pins at
# 157 ps. The timer does not follow nets that odb makes in this session, so the branch is
# judged after the database is read again.
if { [llength $::cts_srams] > 0 } {
  set dbu [$block getDbUnitsPerMicron]
  set port [[$block findBTerm clk] getNet]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  set pairs [dict create]
  foreach name $::cts_srams {
    set inst [$block findInst $name]
    if { ![regexp {g_macro\\?\[(\d+)\\?\]} $name -> m] } {
      utl::error FLW 731 "Cannot tell the bank of $name."
    }
    dict lappend pairs [expr {2 * ($m % 4) + $m / 8}] $inst
  }
  # the row just below the macros, and the rows' span
  set bottom [tcl::mathfunc::min {*}[lmap name $::cts_srams {[[$block findInst $name] getBBox] yMin}]]
  set mouth_y 0
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if { [[$row getBBox] yMax] <= $bottom && $row_y > $mouth_y } {
      set mouth_y $row_y
    }
  }
  set row_left [tcl::mathfunc::min {*}[lmap name $::cts_srams {[[$block findInst $name] getBBox] xMin}]]
  set row_right [tcl::mathfunc::max {*}[lmap name $::cts_srams {[[$block findInst $name] getBBox] xMax}]]

  # trunk buffer
  set trunk_buffer [odb::dbInst_create $block $trunk_master sram_clk_trunk]
  set trunk_net [odb::dbNet_create $block sram_clk_row]
  [$trunk_buffer findITerm A] connect $port
  [$trunk_buffer findITerm Y] connect $trunk_net
  $trunk_buffer setLocation [expr {($row_left + $row_right) / 2 - $dbu / 2}] $mouth_y
  $trunk_buffer setPlacementStatus PLACED
  $trunk_net setSigType CLOCK

  # a buffer for each macro at its channel's mouth
  dict for {pair insts} $pairs {
    set xs {}
    foreach inst $insts {
      lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set side 0
    foreach inst $insts {
      regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> m
      set buffer [odb::dbInst_create $block $master sram_clk_buf_$m]
      set net [odb::dbNet_create $block sram_clk_$m]
      [$buffer findITerm A] connect $trunk_net
      [$buffer findITerm Y] connect $net
      [$inst findITerm clk] connect $net
      $buffer setLocation [expr {$x + ($side ? $dbu / 2 : -3 * $dbu / 2)}] $mouth_y
      $buffer setPlacementStatus PLACED
      $net setSigType CLOCK
      incr side
    }
  }
  utl::info FLW 732 "SRAM branch: a trunk buffer and [llength $::cts_srams] macro buffers."
  global_connect
  detailed_placement
}
