Top B0 on the top of record (route_dru_top_15)
==============================================

``make b0-eco-dru_top`` at eight threads (commit b96e72a), on the A0 top of
``runs/route_dru_top_15.rst`` (``SIGNOFF PASS dru_top``) with the partitions' B0 views
and layouts of record (``runs/route_partitions_13.rst`` for the front end,
``runs/route_partitions_15.rst`` for the slice). make first wrote both partitions' B0 views
again, since their rule now reruns on a digest of its inputs (commit b96e72a).

First round (``eco/eco.tcl``)
-----------------------------

::

   before                   setup +14.96 ps at SS, hold +0.33 ps at FF (estimate, B0 SDC),
                            391 transition violations; 337 clock-tree cells held
   sizing                   489 drivers up in 910 steps over 10 rounds (847 steps found
                            no room within 12 sites on the row)
   after the repairs        setup +14.96 ps at SS, hold +5.13 ps at FF, no transition
                            violation (estimate); 15 hold buffers
   cells                    373 added, 499 resized; 15 resizes found no room within the
                            bound and were undone
   route of the whole level markers after each pass (ECO_ALL_END_ITER = 24):
                            10088 1877 1382 75 26 12 12 0
   after the route          setup +14.82 ps at SS, hold +3.89 ps at FF, 17 transition
                            violations (flow's extraction)
   flavour swaps            9 swaps for transitions, 5 transition violations left

The whole route ended clean after eight passes, so neither the marker rounds nor the
window rounds (``ECO_WINDOW_ROUNDS_dru_top``) ran. The markers that earlier tops kept in
the channel between the slices (``runs/route_dru_top_11.rst``) did not come back.

Second round (``eco/b0_fix.tcl``), first try
--------------------------------------------

repair_design added 7 buffers for the 5 pins over the limit, the split found nothing to
do (2 nets still over 118.8 ps, 0 split), and hold needed nothing (0 endpoints under 2 ps
in either mode). The route of the 12 changed nets kept 2 M2 shorts through its 20 passes::

   Short  net8494 / net12549   (115.303, 111.006) on M2
   Short  net8396 / net12548   (224.923, 110.196) on M2

Both are at the output pins of repair_design's buffers, which the legalization had put
against other cells: ``wire12550`` (BUFx16f) abutting ``place8495`` (the driver of
net8494) on its left, and ``wire12549`` (BUFx4f) abutting ``place8397`` (the driver of
net8396). The marker rounds at 0 um (57 nets) and 1 um (236 nets) kept both markers
through 20 passes each, and the run was stopped during the 2 um round. The split buffers of
this round already keep a free site on either side for the same short on the slice; the
buffers of repair_design now do too (``set_placement_padding``, eco/b0_fix.tcl).

That change is an input of the slice's second round as well, so make ran the slice's
second round again and then the top's first round, since the slice's B0 GDS was written
again.

Second try
----------

With the slice's second round run again (``runs/route_partitions_16.rst``) and its views
written again, make ran the top's first round again (the padding of commit 70af072,
eight threads). Its repairs gave the same figures (489 drivers up, 373 cells added,
499 resized), but its whole route (16,081 nets) ended with one marker after 24 passes::

   Metal Spacing  u_slice1 / slice_coef_data[89]  (63.491, 89.712) - (63.504, 89.730) on M2

That is 13 nm of M2 between a wire of the top and the left edge of ``u_slice1``
(x = 63.504 um), in the 0.65 um between the end of the rows (x = 62.856 um) and the block,
in the channel between the front end and the slice. The three marker rounds (the one net
on it) and the window rounds at 1, 2 and 4 um (602, 679 and 836 nets, up to 290 boxes
opened to five layers) all kept it, and eco/eco.tcl stopped: "the route ended with 1
violations". No cell stands in that gap (the B0 placement, ``b0_placed.odb``, has its
nearest cells at x = 62.856 um), so the marker is of the router's wiring alone. The first
try's route of the same round, with the slice's earlier views, ended clean.

The top therefore has no B0 database at this commit. Not tried, for want of time: a
routing blockage on M2 over that gap, or the window rounds with the block's edge held.
