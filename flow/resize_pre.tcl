# Before the placement repair: scan_en joins it
#
# The SDC holds scan_en at 0, and the resizer leaves a constant net alone, which left the
# slice's scan_en as one unbuffered net of 7,080 SE pins (54 ns of transition at FF).
# Lifting the case analysis for this step lets repair_design build its buffer tree;
# resize_post.tcl sets it again.
unset_case_analysis [get_ports scan_en]

# The clock nets are the tree builder's. Left to this repair, the top's clk net got four
# wire buffers at the port and one at each slice's clock pin, which the tree then hung
# registers behind, 368 ps after the root.
set_dont_touch [get_nets {clk ring_clk}]
