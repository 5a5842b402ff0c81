# The top before its first global route: flow/grt_pre.tcl, then M6 and M7 without derating
#
# On the partitions of commit 667513a the first route ended with overflow in every run:
# 18 tracks at the 18% adjustment of grt_pre.tcl (11 on M6), 48 at 15% (40 on M6), one
# track in each of a row of gcells at y = 107.7 um from x = 15 to 138 um. That row holds
# one of the M6 strap pairs of pdn.tcl, which leaves 3 tracks of M6 in a gcell over the
# front end, where the top has only M6 and M7, and along it run the clock trunks, whose
# nets keep a double-spacing rule (the router lifted it on clknet_0_clk_tap_spine_west_net,
# GRT-0273). M6 and M7 carry 11% and 8% of their tracks overall, so the derating that
# keeps room for pin access on the lower layers is lifted there.
source $::env(FLOW_DIR)/grt_pre.tcl
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0
