# Front end pins: queries from the west, coefficients and credits out east at mid-height
set_io_pin_constraint -region left:* -pin_names {
  query_data[*] query_valid query_last query_ready query_fill_count[*]
  query_hold query_started query_waiting cfg_valid
}
set_io_pin_constraint -region right:84-126 -pin_names {coef_valid[*] coef_data[*] coef_credit[*]}
set_io_pin_constraint -region top:* -pin_names {
  clk ring_clk core_reset ring_reset core_reset_ring ring_reset_core
  scan_en scan_in[*] scan_out[*]
  ring_in_data[*] ring_in_valid ring_in_last ring_in_ready
  ring_out_data[*] ring_out_valid ring_out_last ring_out_ready
}
