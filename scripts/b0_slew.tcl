# B0 transitions: every data pin within B0's limit, every clock-tree pin within A0's
#
# The specification limits data transitions to 120 ps in B0 (160 ps in A0) and freezes the
# clock tree from A0. The B0 SDC sets the limit on the data paths of every clock
# (set_max_transition -data_path), but with the clocks propagated the timer holds the
# clock tree's pins to that limit as well, even with a clock-path limit of 160 ps set
# beside it (seen on the slice's B0 of run 7: four leaf and SRAM clock pins at up to
# 128.7 ps read against 120 ps), and pins on no clock's path, such as the scan enable's
# tree under case analysis, only to the SDC's design limit of 160 ps. This check reads
# every pin itself: a pin of the clock network (sta::is_clock) against CHECK_CLOCK_PS
# (160), any other against CHECK_DATA_PS (120), at the worst of the corners loaded.
#
# It reads CHECK_ODB with CHECK_SDC and CHECK_SPEF (read for each corner), prints the worst
# pin of each kind and every pin over its limit, and fails when one is over, when a file
# is missing, or when it finds no pin of either kind.
# Run inside ORFS (make ... run RUN_SCRIPT=scripts/b0_slew.tcl), which loads the corners.
source $::env(SCRIPTS_DIR)/util.tcl
foreach name { CHECK_ODB CHECK_SDC CHECK_SPEF } {
  if { ![info exists ::env($name)] || ![file isfile $::env($name)] } {
    puts "B0 SLEW: FAIL (no file in $name)"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CHECK_SPEF)
}
set data_limit [expr { [info exists ::env(CHECK_DATA_PS)] ? $::env(CHECK_DATA_PS) : 120.0 }]
set clock_limit [expr { [info exists ::env(CHECK_CLOCK_PS)] ? $::env(CHECK_CLOCK_PS) : 160.0 }]

set counted [dict create data 0 clock 0]
set worst [dict create data {0.0 none} clock {0.0 none}]
set over {}
# the clocks' source ports count as clock pins
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set objects [lmap pin [get_pins -hierarchical *] { list pin $pin }]
lappend objects {*}[lmap port [get_ports *] { list port $port }]
foreach object $objects {
  lassign $object type pin
  set slew [get_property $pin slew_max]
  if { $slew eq "" } {
    continue
  }
  if { $type eq "port" } {
    set kind [expr { [get_full_name $pin] in $clock_ports ? "clock" : "data" }]
  } else {
    set kind [expr { [sta::is_clock $pin] ? "clock" : "data" }]
  }
  set limit [expr { $kind eq "clock" ? $clock_limit : $data_limit }]
  dict incr counted $kind
  if { $slew > [lindex [dict get $worst $kind] 0] } {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
  if { $slew > $limit } {
    lappend over [format "B0 SLEW over: %s pin %s %.1f ps against %.1f ps" $kind [get_full_name $pin] $slew $limit]
  }
}
foreach kind { data clock } {
  lassign [dict get $worst $kind] slew name
  puts [format "B0 SLEW %s pins: %d, worst %.1f ps at %s (limit %.1f ps) at the worst of %s" $kind \
    [dict get $counted $kind] $slew $name [expr { $kind eq "clock" ? $clock_limit : $data_limit }] $::env(CORNERS)]
}
foreach line $over {
  puts $line
}
if { [dict get $counted data] == 0 || [dict get $counted clock] == 0 } {
  puts "B0 SLEW: FAIL (found [dict get $counted data] data and [dict get $counted clock] clock pins with a transition)"
  exit 1
}
if { [llength $over] > 0 } {
  puts "B0 SLEW: FAIL ([llength $over] pins over their limit)"
  exit 1
}
puts "B0 SLEW: PASS"
