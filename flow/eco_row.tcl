# Sign-off ECO step of the slice ahead of its flavour swaps (FLOW_ECO_ROW, flow/flow.mk)
#
# cts_post.tcl builds the SRAM clock row as one BUFx24 (sram_clk_trunk) under the middle
# of the macro row, driving the sixteen macro buffers at the channel mouths on one net
# (sram_clk_row) that spans 150 um. On the routed slice of commit 582e81f the buffers at
# the row's ends, 75 um of M4 from the driver, read up to 162.8 ps at FF against 160 ps
# (runs/route_partitions_14.rst). Here each half of the row gets a BUFx24 of its own at
# the middle of its macro buffers, fed from the clk port as the trunk was, and the trunk
# goes. The SRAM branch keeps its one stage, so the SRAMs still clock ahead of the bank
# registers. Fed from the trunk instead, as a second stage, the left half's net kept two
# M3 spacing markers against the bottom edges of macros 4 and 8 through 20 passes and
# three marker rounds.
#
# ECO_ROW_UPSIZE lists pairs of an instance and a master that it takes, for drivers whose
# loads no flavour swap brings under the limit.
#
# The step reads the flow's routed finish (base/6_0_routed), legalizes only the new and
# resized cells, and routes only their nets, every other net holding its wires. It writes
# the variant's 6_1_fill, from which the report step gives the swaps their base.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base_dir [file dirname $::env(RESULTS_DIR)]/base
read_db $base_dir/6_0_routed.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

remove_fillers
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
global_route -start_incremental

# the row split in two halves at the trunk, each with a driver on the clk port
set trunk [$block findInst sram_clk_trunk]
set row [$block findNet sram_clk_row]
if { $trunk eq "NULL" || $row eq "NULL" } {
  utl::error FLW 801 "eco_row: no SRAM clock row (sram_clk_trunk, sram_clk_row) in the database."
}
lassign [$trunk getLocation] trunk_x mouth_y
set halves [dict create left {} right {}]
foreach iterm [$row getITerms] {
  if { [$iterm getInst] eq $trunk } {
    continue
  }
  set side [expr {[lindex [[$iterm getInst] getLocation] 0] < $trunk_x ? "left" : "right"}]
  dict lappend halves $side $iterm
}
set new_cells {}
set port_net [[$trunk findITerm A] getNet]
set changed_nets [list $port_net]
dict for {side iterms} $halves {
  if { [llength $iterms] == 0 } {
    utl::error FLW 802 "eco_row: no macro buffer on the $side of the trunk."
  }
  set xs {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - $dbu / 2}]
  set driver [odb::dbInst_create $block [$trunk getMaster] sram_clk_half_$side]
  set net [odb::dbNet_create $block sram_clk_half_$side]
  $net setSigType CLOCK
  [$driver findITerm A] connect $port_net
  [$driver findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $driver setLocation $x $mouth_y
  $driver setPlacementStatus PLACED
  lappend new_cells $driver
  lappend changed_nets $net
  utl::info FLW 803 [format "eco_row: sram_clk_half_%s at x = %.2f um drives %d macro buffers" \
    $side [ord::dbu_to_microns $x] [llength $iterms]]
}

odb::dbInst_destroy $trunk
odb::dbNet_destroy $row

# the named drivers sized up
set upsize {}
if { [info exists ::env(ECO_ROW_UPSIZE)] } {
  set upsize $::env(ECO_ROW_UPSIZE)
}
foreach {name master_name} $upsize {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 804 "eco_row: ECO_ROW_UPSIZE names $name or $master_name, which is not found."
  }
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend changed_nets $net
    }
  }
  utl::info FLW 805 "eco_row: $name from $old to $master_name"
}

# Only the new and resized cells move: the rest are locked for the legalization.
set places [dict create]
foreach inst $new_cells {
  dict set places [$inst getName] [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if { $move > [ord::microns_to_dbu 5] } {
    utl::error FLW 806 [format "eco_row: %s moved %.2f um in the legalization." [$inst getName] [ord::dbu_to_microns $move]]
  }
  utl::info FLW 807 [format "eco_row: %s placed at (%.3f, %.3f) um, %.3f um from its target" [$inst getName] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $move]]
}
check_placement

# the changed nets lose their wires and get new guides; every other net keeps its wires and
# loses its guides, which are kept for a net that DRT-1231 below adds
set rerouted {}
foreach net [lsort -unique $changed_nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  dict set rerouted [string map {\\ {}} [$net getName]] 1
}
global_route -end_incremental
set kept_guides {}
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if { [dict exists $rerouted $name] } {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  if { [llength $guides] } {
    dict set kept_guides $name $guides
    $net clearGuides
  }
}
# the clock nets' non-default rule is lifted for the route and set again after it, as in
# eco/eco.tcl
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" } {
    lappend ndr_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 808 "eco_row: routing [dict size $rerouted] nets"

# On DRT-1231 at a pin of a held net, that net's wire is destroyed too, its guides come
# back, and the router runs again (eco/eco.tcl). On the slice of commit 582e81f every
# incremental route met it at u_fill.g_entry[0].data[168]$_DFF_P_/SE.
set drc_report $::env(REPORTS_DIR)/eco_row_drc.rpt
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
    error "eco_row: DRT-1231 again on $pin_name, whose net [$net getName] has no wire left"
  }
  puts "eco_row: DRT-1231 on $pin_name, rerouting [$net getName]"
  set name [string map {\\ {}} [$net getName]]
  if { [dict exists $kept_guides $name] } {
    foreach guide [dict get $kept_guides $name] {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    dict unset kept_guides $name
  }
  odb::dbWire_destroy $wire
  dict set rerouted $name 1
}
# Rounds for the markers that stay, as flow/eco_rounds.tcl runs them, except that this
# step's own clock nets may be rerouted too: in the first trial sram_clk_half_left kept
# two M3 spacing markers against macro 4's edge through 20 passes, and the rounds of
# eco_rounds.tcl, which hold every clock net, took its guides. From the second round the
# signal nets of the cells within ECO_ROW_HALO_UM (1 um) of a marker are routed again too.
source $::env(FLOW_DIR)/eco_rounds.tcl
set own $rerouted
set halo [ord::microns_to_dbu [expr {[info exists ::env(ECO_ROW_HALO_UM)] ? $::env(ECO_ROW_HALO_UM) : 1.0}]]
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
  puts "eco_row: [drt::detailed_route_num_drvs] violations left; round $round reroutes the [dict size $marker_nets] nets on them[expr {$round > 1 ? " and around them" : ""}]"
  detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
}
foreach pair $ndr_nets {
  lassign $pair net rule
  $net setNonDefaultRule $rule
}
# The held nets get their guides back. Without them the slice's B0 ECO, which routes the
# whole level again from its guides (eco/eco.tcl), routed only the nets that it had
# changed, and stopped with nets left unrouted (runs/route_partitions_15.rst).
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if { [dict exists $kept_guides $name] } {
    foreach guide [dict get $kept_guides $name] {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    dict unset kept_guides $name
  }
}
set drvs [drt::detailed_route_num_drvs]
if { $drvs > 0 } {
  write_db $::env(OBJECTS_DIR)/eco_row_failed.odb
  error "eco_row: the route ended with $drvs violations ($drc_report)"
}
if { ![design_is_routed -verbose] } {
  write_db $::env(OBJECTS_DIR)/eco_row_failed.odb
  error "eco_row: nets left unrouted"
}

# Each half's net is routed under its driver's name, the route of record
# (runs/route_partitions_14.rst), and takes a name of its own before the database is
# written: a net named as an instance is read as that instance in the Verilog netlist
# (yosys stops) and in the SPEF (the timer drops the net's parasitics).
foreach side { left right } {
  [$block findNet sram_clk_half_$side] rename sram_clk_row_$side
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 809 "eco_row: written, [llength $new_cells] cells added or resized, [dict size $rerouted] nets routed again"
