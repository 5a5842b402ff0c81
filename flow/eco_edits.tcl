# Sign-off ECO step of a level ahead of its flavour swaps: named edits (FLOW_ECO_EDITS, flow/flow.mk)
#
# The edits are given by name, since each answers a pin that sign-off read on the level's
# routed finish (the record of the run names them):
#   ECO_EDIT_REHANG  pairs of a clock buffer and another clock buffer: the first one's sinks
#                    move to the second one's output net, and the first buffer and its
#                    net go.
#   ECO_EDIT_UPSIZE  pairs of an instance and the master that it takes.
#   ECO_EDIT_TO_PORT triples of an instance, a master and a port: the instance takes the
#                    master and moves beside the port's pin, at the nearest row.
# The step reads the flow's routed finish (base/6_0_routed), legalizes only the edited
# cells, every other cell locked, and routes only the nets of the edited cells, every other
# net holding its wires (flow/eco_held_route.tcl). It writes the variant's 6_1_fill, from
# which the report step gives the swaps their base. It stops when a name is not found,
# when a cell moves more than 5 um from its target in the legalization, or when the route
# leaves markers.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_held_route.tcl

set base_dir [file dirname $::env(RESULTS_DIR)]/base
read_db $base_dir/6_0_routed.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc ::eco_edit_env { name width } {
  set items {}
  if { [info exists ::env($name)] } {
    set items $::env($name)
  }
  if { [llength $items] % $width != 0 } {
    utl::error FLW 831 "eco_edits: $name takes groups of $width names, not '$items'."
  }
  return $items
}
proc ::eco_edit_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 832 "eco_edits: no instance $name."
  }
  return $inst
}
proc ::eco_edit_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 833 "eco_edits: no master $name."
  }
  return $master
}
proc ::eco_edit_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      lappend nets $net
    }
  }
  return $nets
}

remove_fillers
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.18
if { [info exists ::env(ECO_LAYER_ADJUSTMENTS)] } {
  foreach {layer value} $::env(ECO_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $value
  }
}
global_route -start_incremental

set edited {}
set targets [dict create]
set changed_nets {}

foreach {name target_name} [::eco_edit_env ECO_EDIT_REHANG 2] {
  set inst [::eco_edit_inst $name]
  set target [::eco_edit_inst $target_name]
  set net [[$inst findITerm Y] getNet]
  set feed [[$inst findITerm A] getNet]
  set target_net [[$target findITerm Y] getNet]
  set moved 0
  foreach iterm [$net getITerms] {
    if { [$iterm getInst] eq $inst } {
      continue
    }
    $iterm disconnect
    $iterm connect $target_net
    incr moved
  }
  lappend changed_nets $feed $target_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  utl::info FLW 834 "eco_edits: the $moved sinks of $name go to $target_name's net [$target_net getName]; $name goes"
}

foreach {name master_name} [::eco_edit_env ECO_EDIT_UPSIZE 2] {
  set inst [::eco_edit_inst $name]
  set master [::eco_edit_master $master_name]
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  lappend edited $inst
  dict set targets $name [$inst getLocation]
  lappend changed_nets {*}[::eco_edit_nets $inst]
  utl::info FLW 835 "eco_edits: $name from $old to $master_name"
}

set core [$block getCoreArea]
foreach {name master_name port_name} [::eco_edit_env ECO_EDIT_TO_PORT 3] {
  set inst [::eco_edit_inst $name]
  set master [::eco_edit_master $master_name]
  set bterm [$block findBTerm $port_name]
  if { $bterm eq "NULL" } {
    utl::error FLW 836 "eco_edits: no port $port_name."
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {min(max($px - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($py - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  set old [[$inst getMaster] getName]
  lassign [$inst getLocation] old_x old_y
  $inst swapMaster $master
  $inst setLocation $x $y
  lappend edited $inst
  dict set targets $name [list $x $y]
  lappend changed_nets {*}[::eco_edit_nets $inst]
  utl::info FLW 837 [format "eco_edits: %s from %s at (%.2f, %.2f) to %s beside port %s" $name $old \
    [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] $master_name $port_name]
}
if { [llength $changed_nets] == 0 } {
  utl::error FLW 838 "eco_edits: no edit given (ECO_EDIT_REHANG, ECO_EDIT_UPSIZE, ECO_EDIT_TO_PORT)."
}

# Only the edited cells move: the rest are locked for the legalization.
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $edited $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $edited {
  lassign [dict get $targets [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if { $move > [ord::microns_to_dbu 5] } {
    utl::error FLW 839 [format "eco_edits: %s moved %.2f um in the legalization." [$inst getName] [ord::dbu_to_microns $move]]
  }
  utl::info FLW 840 [format "eco_edits: %s placed at (%.3f, %.3f) um, %.3f um from its target" [$inst getName] \
    [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $move]]
}
check_placement

set rerouted [::eco_held_route $changed_nets $::env(REPORTS_DIR)/eco_edits_drc.rpt eco_edits]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 841 "eco_edits: written, [llength $edited] cells resized or moved, [llength $rerouted] nets routed again"
