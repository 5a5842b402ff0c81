# Slice macro row: eight mirrored pairs along the north edge, one parity to a quarter
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set macro_width 8.36
set macro_height 42.0
set channel 4.5
set pair_width [expr {2 * $macro_width + $channel}]

# centre the row, and put its pins on the M4 tracks (0.048 um pitch)
set core_width [expr {double([$core dx]) / $dbu}]
set x0 [expr {double([$core xMin]) / $dbu + ($core_width - 8 * $pair_width) / 2}]
set y [expr {floor((double([$core yMax]) / $dbu - $macro_height) / 0.048) * 0.048}]

# Macro m = 4*level + parity; the pairs hold levels 0 and 1, then 2 and 3, of each parity.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "fakeram7_256x32" } {
    continue
  }
  if { ![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> m] } {
    utl::error FLW 710 "Cannot tell the bank of [$inst getName]."
  }
  set level [expr {$m / 4}]
  set parity [expr {$m % 4}]
  set pair [expr {2 * $parity + $level / 2}]
  set x [expr {$x0 + $pair * $pair_width}]
  if { $level % 2 == 0 } {
    set orientation MY
  } else {
    set x [expr {$x + $macro_width + $channel}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# The strips between the macro row and the core's east and west edges have rows, but what
# the placer put there reaches its SRAM pins only across a macro: on the slice of commit
# b9623bb, u_banks.g_macro[0].u_sram.rdata[28] crossed macro 0 at y = 94 um where no track
# is free (15 of the first route's 31 overflowing gcells), and on that of commit 7f3df7d a
# BUFx2 there drove an SRAM pin 58 um away at 270 ps. Soft blockages keep the global
# placer out of both strips; the legalizer may still use them.
set row_left [expr {round($x0 * $dbu) - round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set row_right [expr {round(($x0 + 8 * $pair_width - $channel) * $dbu) + round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set row_bottom [expr {round($y * $dbu) - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach {x1 x2} [list [$core xMin] $row_left $row_right [$core xMax]] {
  if { $x2 > $x1 } {
    set strip [odb::dbBlockage_create $block $x1 $row_bottom $x2 [$core yMax]]
    $strip setSoft
  }
}
utl::info FLW 712 [format "Soft blockages beside the macro row, west of %.2f um and east of %.2f um, above %.2f um." \
  [expr {double($row_left) / $dbu}] [expr {double($row_right) / $dbu}] [expr {double($row_bottom) / $dbu}]]
