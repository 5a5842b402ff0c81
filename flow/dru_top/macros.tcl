# Top blocks: the front-end strip, then the slices in two columns about the spine
set block [ord::get_db_block]
set core [$block getCoreArea]
set west_channel 7.0
set column_channel 7.0
set spine 12.0

proc block_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [block_size u_frontend] frontend_width frontend_height
lassign [block_size u_slice0] slice_width slice_height

set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [ord::dbu_to_microns [$core dy]]
set spine_y [expr {$core_y + ($core_height - $spine) / 2}]

set frontend_x [expr {$core_x + $west_channel}]
set frontend_y [expr {$core_y + ($core_height - $frontend_height) / 2}]
place_macro -macro_name u_frontend -location [list $frontend_x $frontend_y] -orientation R0

set west_x [expr {$frontend_x + $frontend_width + $column_channel}]
set east_x [expr {$west_x + $slice_width + $column_channel}]
set north_y [expr {$spine_y + $spine}]
set south_y [expr {$spine_y - $slice_height}]
# The south slices are mirrored, so every slice's pins face the spine.
place_macro -macro_name u_slice0 -location [list $west_x $north_y] -orientation R0
place_macro -macro_name u_slice1 -location [list $west_x $south_y] -orientation MX
place_macro -macro_name u_slice2 -location [list $east_x $north_y] -orientation R0
place_macro -macro_name u_slice3 -location [list $east_x $south_y] -orientation MX
