# After the placement repair: scan_en is held at 0 again, the clock nets are free for the
# tree, and new cells get their supplies
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch [get_nets {clk ring_clk}]
global_connect
