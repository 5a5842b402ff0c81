Top clock tree, run 1
=====================

The top was built from the partitions' views: the front end's from its final database,
the slice's from its global-routing database (``ABSTRACT_STAGE=grt``), because the slice
was still in detailed routing. Its stages were run by hand in the order of
``flow/flow.mk`` (``make final-dru_top`` would first have rebuilt both partitions, whose
stamps the later changes to ``flow/grt_pre.tcl`` had made stale).

The first floorplan failed on the outline::

   [ERROR MPL-0034] Cannot place u_frontend at (8.08, 0.975) (56.48, 210.975), outside of the core (1.08, 1.08) (466.29, 210.87).

The rows left 209.8 um of core for the 210 um front end, so the die is now 467.35 x
212.5 um (2.20:1, with the east channel at 11.96 um).

The first tree then stopped global routing in its hold repair::

   [INFO RSZ-0046] Found 2100 endpoints with hold violations.
       final |       0 |    4014 |            0 |    +0.3% | -101.300 | -18595.801 | u_query_in.u_skid.spare_data[97]$_DFFE_PP_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Read in a session of our own (placement parasitics, clock wires on M5), the clock arrivals
at FF, in 50 ps bins, were::

   u_fill_router 400: 55, 450: 518, 500: 235      u_query_in 450: 347, 550: 10
   u_coef_bus    400: 10, 450: 107, 500: 109      u_status   400: 107, 450: 92
   u_result_merge 400: 106, 450: 163              clock pins: u_frontend 250, u_slice0 150,
                                                  u_slice1 200, u_slice2 500, u_slice3 500

The tree builder put ten delay buffers (140 ps at FF) at the root of the register tree to
balance it against the partitions and their insertion delay, which is what the views ask
for. But the east slices' clock pins arrive some 300 ps after the west ones, and on the
first run 368 ps of that was one wire from the macro tree's leaf to ``u_slice3/clk``, on a
net that also carries a wire buffer feeding a register leaf. Whether that buffer came from
the placement repair or from the tree builder's own ``-repair_clock_nets`` was not
settled. The hold misses follow from those two spreads: 2,100 endpoints, the worst at an input
register (``query_tdata`` into ``u_query_in.u_skid``, -178 ps), whose input delay counts
from the mean arrival while the register is clocked 220 ps later.

Changed since, without a measured effect yet: the placement repair leaves the clock nets
alone (``resize_pre.tcl``), the register clusters are at most 16 sinks and 20 um across,
and each partition's pin has a leaf of its own. The clock arrivals read the same after
these changes, and the port net still carries the wire buffers that the tree builder's
own ``-repair_clock_nets`` adds. The next step is a tree of our own for the partitions'
pins, as the slice has for its SRAMs, balanced against the views' insertion delays.

Until then the top repairs setup only (``FLOW_REPAIR_HOLD = 0``), so that it can be routed
and signed off with its hold misses measured.
