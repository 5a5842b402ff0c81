# Sign-off ECO by threshold-voltage swaps alone, on a routed level (FLOW_ECO_MODE = vt,
# flow/flow.mk), written as the variant eco beside base
#
# A swap between the R, L and SL flavours of an ASAP7 cell keeps its footprint and its
# pins, so the routed wires and the extracted parasitics stay valid and no net is routed
# again. The swaps are chosen here and applied to the base database by eco_vt_apply.py. The routed ECOs of flow/eco.tcl lost 24 ps (slice) and 62 ps (top) of setup to
# the new routes (runs/route_partitions_6.rst, runs/route_dru_top_6.rst). On the routed
# slice of commit 667513a, the setup repair below took setup from -23.1 ps to +5.0 ps at SS
# on its own extraction with 204 swaps (runs/route_partitions_7.rst).
#
# The steps, each timed on the base's extracted parasitics (its .spef):
#   1. setup: repair_timing with VT swaps only (-sequence vt_swap -match_cell_footprint)
#      to ECO_VT_SETUP_MARGIN;
#   2. transitions: the driver of each pin over ECO_VT_SLEW_LIMIT (ps) to its fastest
#      flavour, where that lowers the pin's transition;
#   3. hold: each cell of a failing hold path, from the endpoint back, to a slower flavour
#      where that raises the endpoint's hold slack and leaves setup through the cell at
#      ECO_VT_SETUP_MARGIN or more.
# The stage fails if a swap changed a footprint, if any cell was added or removed, or if a
# swap was not between flavours of one cell.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set setup_margin [expr { [info exists ::env(ECO_VT_SETUP_MARGIN)] ? $::env(ECO_VT_SETUP_MARGIN) : 5 }]
set hold_margin [expr { [info exists ::env(ECO_VT_HOLD_MARGIN)] ? $::env(ECO_VT_HOLD_MARGIN) : 2 }]

# The routed database that the swaps start from, by its stem: A0's flow finish
# (base/6_0_routed), or ECO_VT_BASE, which the B0 ECO sets to its own finish
# (eco/eco.mk), with its constraints in ECO_VT_SDC in place of FLOW_SDC.
set base_stem [file dirname $::env(RESULTS_DIR)]/base/6_0_routed
if { [info exists ::env(ECO_VT_BASE)] } {
  set base_stem $::env(ECO_VT_BASE)
}
set sdc_file $::env(FLOW_SDC)
if { [info exists ::env(ECO_VT_SDC)] } {
  set sdc_file $::env(ECO_VT_SDC)
}
read_db $base_stem.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# The global router's database callbacks on a master swap need its grid (without a global
# route, repair_timing stopped with a segmentation fault in GlobalRouter::addDirtyNet). The
# route is only opened; no wire of the database changes.
global_route -allow_congestion
proc ::eco_vt_read_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::base_stem.spef
  }
}
::eco_vt_read_parasitics

proc ::eco_vt_figures { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco_vt %s: %s setup %.2f ps, hold %.2f ps" $label $corner \
      [expr { [sta::worst_slack_scene $scene max] * 1e12 }] \
      [expr { [sta::worst_slack_scene $scene min] * 1e12 }]]
  }
  puts "eco_vt $label: [sta::max_slew_violation_count] transition, [sta::max_capacitance_violation_count] capacitance violations"
}

# the flavours of a master, fastest first: {} if it has none
proc ::eco_vt_flavours { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour] } {
    return {}
  }
  set found {}
  foreach f {SL L R} {
    if { [[ord::get_db] findMaster $stem$f] != "NULL" } {
      lappend found $stem$f
    }
  }
  return $found
}

proc ::eco_vt_swappable { inst } {
  set master [[$inst getMaster] getName]
  if { [llength [::eco_vt_flavours $master]] < 2 } {
    return 0
  }
  # registers, clock gates and the clock tree keep their cells: the clock tree is frozen
  # for B0 as well, and a register's flavour moves its clock-to-output in every path
  if { [[$inst getMaster] isSequential] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      return 0
    }
  }
  return 1
}

# the database instance of a timer pin: by name, the database's escaped brackets miss
# every register of a bus
proc ::eco_vt_db_inst { pin } {
  return [sta::sta_to_db_inst [lindex [get_cells -of_objects $pin] 0]]
}

proc ::eco_vt_swap { inst master } {
  # one library cell a corner: the first stands for all
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

# the worst setup slack through any output of a cell (ps: the timer's user unit here,
# from the libraries)
proc ::eco_vt_setup_through { inst } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
eco_vt_figures before

# 1. setup. Hold buffers may change flavour too: holding them (set_dont_touch) left the
# routed slice of commit 667513a at -7.5 ps on its fill_data input paths, against +3.9 ps
# with them free and no hold lost; step 3 takes back what hold needs.
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -match_cell_footprint \
  -skip_pin_swap -verbose
# -match_cell_footprint still let the resizer size one cell up on the slice (RSZ-0051,
# "1 up"): a change that is not between flavours of one cell is undone
set undone 0
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [[$inst getMaster] getName]
  if { $old ne $new && [lsearch -exact [::eco_vt_flavours $old] $new] < 0 } {
    ::eco_vt_swap $inst $old
    utl::info FLW 793 "eco_vt: [$inst getName] back from $new to $old, no flavour of it"
    incr undone
  }
}
# the resizer re-estimated the nets of the cells it swapped; their wires are unchanged
::eco_vt_read_parasitics
eco_vt_figures "after setup"

# 2. transitions
set slew_limit [expr { [info exists ::env(ECO_VT_SLEW_LIMIT)] ? $::env(ECO_VT_SLEW_LIMIT) : 160 }]
set slew_pins {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  set slew [get_property $pin slew_max]
  if { $slew ne "" && $slew > $slew_limit } {
    lappend slew_pins $pin
  }
}
set slew_swaps 0
foreach pin $slew_pins {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if { [llength $driver] != 1 } {
    continue
  }
  set inst [::eco_vt_db_inst $driver]
  if { $inst == "NULL" || ![::eco_vt_swappable $inst] } {
    continue
  }
  set old [[$inst getMaster] getName]
  set faster [lindex [::eco_vt_flavours $old] 0]
  if { $faster eq $old } {
    continue
  }
  set before [get_property $pin slew_max]
  ::eco_vt_swap $inst $faster
  set after [get_property $pin slew_max]
  if { $after < $before } {
    incr slew_swaps
    utl::info FLW 790 "eco_vt: [$inst getName] $old to $faster, [get_full_name $pin] [format %.1f $before] to [format %.1f $after] ps"
  } else {
    ::eco_vt_swap $inst $old
  }
}
eco_vt_figures "after transitions ($slew_swaps swaps)"

# 3. hold
set hold_swaps 0
for { set round 1 } { $round <= 3 } { incr round } {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  if { [llength $ends] == 0 } {
    break
  }
  # the paths' pins first: a swap retimes the design and frees the path ends (reading one
  # afterwards stopped the slice's run in Properties::getProperty), while the pins stay
  set paths {}
  foreach end $ends {
    set pins {}
    foreach point [get_property $end points] {
      lappend pins [get_property $point pin]
    }
    lappend paths [list [get_property $end endpoint] [lreverse $pins]]
  }
  set swapped 0
  foreach path $paths {
    lassign $path end_pin pins
    # the data cells of the path, from the endpoint back
    set cells {}
    # the capturing register first: its flavour sets its hold time, and its setup time
    # and clock-to-output are checked below like any cell's
    set end_inst [::eco_vt_db_inst $end_pin]
    if { $end_inst != "NULL" && [llength [::eco_vt_flavours [[$end_inst getMaster] getName]]] > 1 } {
      lappend cells $end_inst
    }
    foreach pin $pins {
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [::eco_vt_db_inst $pin]
      if { $inst != "NULL" && [lsearch -exact $cells $inst] < 0 && [::eco_vt_swappable $inst] } {
        lappend cells $inst
      }
    }
    foreach inst $cells {
      set hold [get_property $end_pin slack_min]
      if { $hold >= $hold_margin } {
        break
      }
      set old [[$inst getMaster] getName]
      set flavours [::eco_vt_flavours $old]
      foreach slower [lrange $flavours [expr { [lsearch -exact $flavours $old] + 1 }] end] {
        ::eco_vt_swap $inst $slower
        set new_hold [get_property $end_pin slack_min]
        set setup [::eco_vt_setup_through $inst]
        if { $inst == $end_inst } {
          set setup [expr { min($setup, [get_property $end_pin slack_max]) }]
        }
        if { $new_hold > $hold && $setup >= $setup_margin } {
          incr hold_swaps
          incr swapped
          utl::info FLW 791 "eco_vt: [$inst getName] $old to $slower, hold at [get_full_name $end_pin] [format %.2f $hold] to [format %.2f $new_hold] ps, setup through it [format %.2f $setup] ps"
          set old $slower
          set hold $new_hold
        } else {
          utl::info FLW 794 "eco_vt: [$inst getName] $old to $slower not taken: hold at [get_full_name $end_pin] [format %.2f $hold] to [format %.2f $new_hold] ps, setup through it [format %.2f $setup] ps"
          ::eco_vt_swap $inst $old
          break
        }
      }
    }
  }
  if { $swapped == 0 } {
    break
  }
}
eco_vt_figures "after hold ($hold_swaps swaps)"

# what changed: flavours of one cell only, on the same footprint
set changed 0
set slvt_before 0
set slvt_after 0
set swaps_file [open $::env(RESULTS_DIR)/eco_vt_swaps.txt w]
puts $swaps_file "# generated by flow/eco_vt.tcl: instance, A0 master, ECO master"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    error "eco_vt: $name was added"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  incr slvt_before [string match *_ASAP7_75t_SL $old]
  incr slvt_after [string match *_ASAP7_75t_SL $new]
  if { $old eq $new } {
    continue
  }
  set old_master [[ord::get_db] findMaster $old]
  if { [lsearch -exact [::eco_vt_flavours $old] $new] < 0 } {
    error "eco_vt: $name went from $old to $new, which is no flavour of it"
  }
  if { [$old_master getWidth] != [[$inst getMaster] getWidth] || \
       [$old_master getHeight] != [[$inst getMaster] getHeight] } {
    error "eco_vt: $name went from $old to $new, another footprint"
  }
  puts $swaps_file "$name $old $new"
  incr changed
}
close $swaps_file
if { [dict size $masters] != [llength [$block getInsts]] } {
  error "eco_vt: [expr {[dict size $masters] - [llength [$block getInsts]]}] cells were removed"
}
utl::info FLW 792 "eco_vt: $changed cells swapped ($slew_swaps for transitions, $hold_swaps for hold), SLVT cells $slvt_before to $slvt_after"
eco_vt_figures after

# The swaps go onto the base database in a session of its own (eco_vt_apply.py): in this
# one the global router's callbacks dropped the wires of every net on a swapped cell.
set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : [info nameofexecutable] }]
puts [exec $openroad -python -no_splash -exit $::env(FLOW_DIR)/eco_vt_apply.py \
  $base_stem.odb $::env(RESULTS_DIR)/eco_vt_swaps.txt $::env(RESULTS_DIR)/6_1_fill.odb 2>@1]
file copy -force $base_stem.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
