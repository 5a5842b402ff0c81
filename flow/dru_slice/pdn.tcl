# Slice power grid: M1 and M2 rails, M5 straps over the macro columns and the logic beyond the
# macro row's ends, and none in a pin channel
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Four VDD and VSS pairs cross each macro's M4 stripes and run on down through the logic.
set block [ord::get_db_block]
set core_x [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_256x32" } {
    set offset [ord::dbu_to_microns [expr {[[$inst getBBox] xMin] - $core_x}]]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 2.0 \
      -offset [expr {$offset + 0.66}] -number_of_straps 4
  }
}

# The logic beyond either end of the macro row gets straps at the front end's 2.7 um pitch.
set core [$block getCoreArea]
set row_left [$core xMax]
set row_right [$core xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_256x32" } {
    set row_left [expr {min($row_left, [[$inst getBBox] xMin])}]
    set row_right [expr {max($row_right, [[$inst getBBox] xMax])}]
  }
}
foreach span [list [list [$core xMin] $row_left] [list $row_right [$core xMax]]] {
  lassign $span left right
  set width [ord::dbu_to_microns [expr {$right - $left}]]
  set count [expr {int(($width - 1.2 - 0.336) / 2.7) + 1}]
  if { $count > 0 } {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 2.7 \
      -offset [expr {[ord::dbu_to_microns [expr {$left - $core_x}]] + 0.6}] -number_of_straps $count
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM pins
define_pdn_grid -name sram -macro -cells fakeram7_256x32 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
