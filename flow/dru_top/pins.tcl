# Top pins: streams in from the west, results out east, the rest north
set_io_pin_constraint -region left:* -pin_names {
  query_tdata[*] query_tvalid query_tlast query_tready
  fill_tdata[*] fill_tuser[*] fill_tvalid fill_tready
}
set_io_pin_constraint -region right:* -pin_names {
  result_tdata[*] result_tuser[*] result_tvalid result_tlast result_tready
}

# The blocks leave no M5 above them, so the north pins stand over the channels either side
# of the front end.
set_io_pin_constraint -region top:1.5-7.5 -pin_names {clk ring_clk rst_n ring_rst_n scan_en}
set_io_pin_constraint -region top:57-63 -pin_names {
  scan_in[*] scan_out[*]
  ring_in_data[*] ring_in_valid ring_in_last ring_in_ready
  ring_out_data[*] ring_out_valid ring_out_last ring_out_ready
}
