# After the clock tree: the top's taps and partition pins balanced, sourced by grt_pre.tcl
#
# clock_trunk.tcl hung each channel's registers on a tap (clk_tap_REGION) and each
# partition's clock pin on a buffer of its own (clk_pin_INSTANCE). Here, with the built
# tree read back and the clocks propagated, each of these heads gets an arrival at FF:
# the mean latency of the registers below a tap, and for a partition the arrival at its
# pin plus the insertion of its registers, read from the clock tree paths of its clk pin
# in its view (min_clock_tree_path to max_clock_tree_path). The min_clock_tree_path is the slice's SRAM branch, which no top path reaches:
# balanced to the middle of the two, the top's registers captured 171 ps before the
# slice's registers launched, and u_slice2/fill_ready missed setup by 129 ps
# (runs/route_dru_top_3.rst), so the slice counts at its max. The front end's window is
# all registers (136 to 188 ps at FF): counted at its max, its earliest launches met the
# top's registers late enough that 2,339 hold buffers went onto its paths into the top
# (runs/route_dru_top_4.rst), so it counts at the window's middle
# (FLOW_CLOCK_BALANCE_POINT in flow/dru_top/floorplan.mk). Every head that is early
# against the latest gets delay buffers in front of it, a few at a time, until all are
# within FLOW_CLOCK_BALANCE_PS of the latest, by the score below. Hold and setup repair follow.
#
# grt_pre.tcl sources this file twice: before global routing, on placement parasitics
# (::balance_parasitics = placement, the default), and again once the nets are globally
# routed (global_routing), where each round's pads are legalized and routed incrementally
# before the next measurement. The sign-off ECO (flow/eco.tcl) sources it a third time on
# the extracted parasitics of the routed top (routed), inside its own incremental round,
# which legalizes and routes the new pads with the repairs' cells.
source /opt/signoff/sdc.tcl
if { ![info exists ::balance_parasitics] } {
  set ::balance_parasitics placement
}

proc ::balance_view_insertion { master corner } {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    if { [file tail $file] == "${master}_$corner.lib" } {
      set f [open $file]
      set text [read $f]
      close $f
      set at [string first {pin("clk")} $text]
      if { $at < 0 } {
        utl::error FLW 760 "$file has no clk pin."
      }
      set window {}
      foreach type {min_clock_tree_path max_clock_tree_path} {
        set from [string first "timing_type : $type;" $text $at]
        if { $from < 0 || ![regexp -start $from {cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
            $text -> value] } {
          utl::error FLW 761 "$file gives no $type for clk."
        }
        lappend window $value
      }
      # the views are in ps; FLOW_CLOCK_BALANCE_POINT names, for each partition, whether
      # its registers count at the window's end (max) or at its middle (mid)
      set point max
      if { [info exists ::env(FLOW_CLOCK_BALANCE_POINT)] && [dict exists $::env(FLOW_CLOCK_BALANCE_POINT) $master] } {
        set point [dict get $::env(FLOW_CLOCK_BALANCE_POINT) $master]
      }
      lassign $window low high
      switch -- $point {
        max { set insertion $high }
        mid { set insertion [expr {($low + $high) / 2.0}] }
        default { utl::error FLW 783 "FLOW_CLOCK_BALANCE_POINT gives $master the point $point (max or mid)." }
      }
      utl::info FLW 780 "$master $corner clock tree paths (ps): min $low, max $high; counted at $point, $insertion"
      return $insertion
    }
  }
  utl::error FLW 762 "No $corner view for $master in [string toupper $corner]_LIB_FILES."
}

# the head (tap or pin buffer) above a sink: up the drivers until one is named so
proc ::balance_head { iterm } {
  for { set i 0 } { $i < 64 } { incr i } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [dict exists $::balance_heads $name] } {
      return $name
    }
    set iterm [$inst findITerm A]
    if { $iterm == "NULL" } {
      return ""
    }
  }
  return ""
}

# {head {corner ps}}: the mean arrival of each head's sinks, insertion included
proc ::balance_measure { } {
  # routed: the extracted parasitics are read already, and the estimator set up for the
  # nets of new pads (flow/eco.tcl)
  if { $::balance_parasitics != "routed" } {
    estimate_parasitics -$::balance_parasitics
  }
  set all [::clock_arrival::latencies {}]
  set sums [dict create]
  dict for {pin corners} [dict get $all clk] {
    set name [sta::get_full_name $pin]
    # The database's names escape the brackets that the timer's drop: looked up by name,
    # no register of a bus was found, and in the top's run 6 the 264 registers of
    # clk_tap_spine_east went unmeasured and unpadded, 325 ps early at SS
    # (runs/route_dru_top_5.rst).
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || $iterm == "" } {
      continue
    }
    if { ![dict exists $::balance_sink_head $name] } {
      dict set ::balance_sink_head $name [::balance_head $iterm]
    }
    set head [dict get $::balance_sink_head $name]
    if { $head == "" } {
      continue
    }
    dict for {corner seconds} $corners {
      set extra [dict get $::balance_heads $head $corner]
      dict set sums $head $corner [expr {([dict exists $sums $head $corner] ? [dict get $sums $head $corner] : 0.0) \
        + $seconds * 1e12 + $extra}]
      dict incr ::balance_count_tmp $head,$corner
    }
  }
  set means [dict create]
  dict for {head corners} $sums {
    dict for {corner total} $corners {
      dict set means $head $corner [expr {$total / [dict get $::balance_count_tmp $head,$corner]}]
    }
  }
  set ::balance_count_tmp [dict create]
  return $means
}

proc ::balance_report { means label } {
  dict for {head corners} $means {
    set words {}
    dict for {corner ps} $corners {
      lappend words [format "%s %.1f" $corner $ps]
    }
    utl::info FLW 763 "clk balance $label: $head [join $words {, }] ps"
  }
}

set block [ord::get_db_block]
set ::balance_heads [dict create]
set ::balance_sink_head [dict create]
set ::balance_count_tmp [dict create]
# {head {corner ps}}: what a head adds below its sinks, a partition's insertion from its view
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach corner $::env(CORNERS) {
    if { [string match clk_tap_* $name] && ![regexp {_\d+$} $name] } {
      dict set ::balance_heads $name $corner 0.0
    } elseif { [string match clk_pin_* $name] } {
      set partition [[$block findInst [string range $name 8 end]] getMaster]
      dict set ::balance_heads $name $corner [::balance_view_insertion [$partition getName] $corner]
    }
  }
}
if { [dict size $::balance_heads] == 0 } {
  utl::error FLW 764 "No clock trunk heads (clk_tap_*, clk_pin_*) in the database."
}
dict for {head corners} $::balance_heads {
  utl::info FLW 765 "clk balance head $head, insertion from its view (ps): $corners"
}

# A delay buffer adds about 9 ps at FF and 16 at SS, while the partitions' side of the tree
# (trunk wire and their insertion) grows less from FF to SS: balanced at FF alone, the
# slices' pins came 80 to 100 ps early at SS. Each head is therefore judged by the sum of
# its FF and SS arrivals, which leaves about half of that spread at each corner.
proc ::balance_score { corners } {
  return [expr {[tcl::mathop::+ {*}[dict values $corners]]}]
}
set tolerance $::env(FLOW_CLOCK_BALANCE_PS)
set pad_master BUFx4f_ASAP7_75t_L
set prefix [dict get {placement clk_pad_ global_routing clk_rpad_ routed clk_epad_} $::balance_parasitics]
set pads 0
for { set round 1 } { $round <= 12 } { incr round } {
  set means [::balance_measure]
  ::balance_report $means "round $round"
  set latest 0.0
  dict for {head corners} $means {
    set latest [expr {max($latest, [::balance_score $corners])}]
  }
  set added 0
  set routed [expr {$::balance_parasitics == "global_routing"}]
  if { $routed } {
    global_route -start_incremental
  }
  # What every tap lacks goes in front of the register trunk's head (clock_trunk.tcl),
  # common to all paths among the top's registers; the taps get only the rest.
  set shared ""
  if { [$block findInst clk_regs_head] != "NULL" } {
    dict for {head corners} $means {
      if { [string match clk_tap_* $head] } {
        set deficit [expr {$latest - [::balance_score $corners]}]
        set shared [expr {$shared == "" ? $deficit : min($shared, $deficit)}]
      }
    }
  }
  set pad_heads $means
  if { $shared != "" && $shared > $tolerance } {
    set pad_heads [dict create clk_regs_head [dict create score [expr {$latest - $shared}]]]
    dict for {head corners} $means {
      if { ![string match clk_tap_* $head] } {
        dict set pad_heads $head $corners
      }
    }
  }
  dict for {head corners} $pad_heads {
    set deficit [expr {$latest - [::balance_score $corners]}]
    if { $deficit <= $tolerance } {
      continue
    }
    # about 25 ps a buffer in the score; after the first round, half the gap at a time
    set count [expr {max(1, int($deficit / ($round == 1 ? 28.0 : 50.0)))}]
    set inst [$block findInst $head]
    lassign [$inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for { set i 0 } { $i < $count } { incr i } {
      incr pads
      insert_buffer -buffer_cell $pad_master -load_pins [get_pins $head/A] -location $location \
        -buffer_name $prefix$pads -net_name ${prefix}net_$pads
      [[$inst findITerm A] getNet] setSigType CLOCK
    }
    incr added $count
  }
  if { $routed } {
    if { $added > 0 } {
      detailed_placement -max_displacement {2000 400}
    }
    global_route -end_incremental -allow_congestion {*}$::balance_route_args
  }
  if { $added == 0 } {
    break
  }
}
set means [::balance_measure]
::balance_report $means final
foreach corner $::env(CORNERS) {
  set latest 0.0
  set earliest 1e9
  dict for {head corners} $means {
    set latest [expr {max($latest, [dict get $corners $corner])}]
    set earliest [expr {min($earliest, [dict get $corners $corner])}]
  }
  utl::info FLW 766 [format "clk balance on $::balance_parasitics parasitics: %d delay buffers, heads at %s within %.1f ps (%.1f to %.1f)" \
    $pads $corner [expr {$latest - $earliest}] $earliest $latest]
}
