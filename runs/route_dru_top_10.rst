Top B0 on run 13: drivers sized up before buffering (trial)
============================================================

The top's B0 on run 13 (``runs/route_dru_top_9.rst``) added 767 cells, about 5.2% of its
14,752 against B0's 3%, and its route of the whole level held 2 markers from pass 23 to
pass 30.

Cause
-----

Read on run 13's finish with the B0 SDC and its SPEF (scratch session, both partitions'
B0 views of commit e35ccbf): 408 pins over 120 ps on 149 nets and 2,510 pins over the
repairs' 96 ps (20% margin) on 647 nets. The drivers of the 149 nets are mostly
``BUFx2`` to ``BUFx5`` (85 nets) and ``INVx4`` (28) on wires of 60 to 230 um between the
spine and the partitions, nine of the pins are the ring clock's leaf inputs behind
``clknet_1_0_0_ring_clk_regs`` (140.8 ps, the frozen tree), and the rest are AO21 and
scan flops' outputs. ``repair_design`` met the 96 ps with 759 buffers in 601 nets and
resized 95 cells; B0 bounds the cells added but not the cells resized.

Changes (commit 96a5bd4 and after)
----------------------------------

- ``eco/upsize.tcl``: before ``repair_design``, the drivers of the pins over the
  repairs' limit go one size up in their own function and flavour, round after round,
  each into the free sites beside it on its own row, at most 12 sites from A0's place;
  a driver with no such room keeps its size and ``repair_design`` buffers its net.
- ``flow/eco_rounds.tcl``: the whole reroute ends at ``ECO_ALL_END_ITER`` (24 on the
  top), and marker rounds take what it leaves.
- ``eco/b0_fix.tcl``: a second round on the routed extraction for the transition and
  hold misses left (``eco/README.rst``).
- ``eco/dru_top.func.sdc`` and ``.shift.sdc``: B0's 120 ps on the clocks' data paths,
  since the frozen ring-clock tree has the nine pins above at up to 140.8 ps; they meet
  A0's 160 ps.

Trial (scratch, four threads, run 13 with the slice's A0 views and the front end's B0 views of commit e35ccbf)
-----------------------------------------------------------------------------------------------------------

The slice's B0 views of its third try were gone when the trial started (its B0 folder
is emptied by each B0 run), so the slice's A0 views stood in; the timing at the top's
slice ports differs from the final B0 by what the slice's B0 changed at its ports.

::

   ECO (eco/eco.tcl, ECO_UPSIZE = 1)   498 drivers up in 11 rounds (973 steps; 930 steps found no
                                       room); repair_design then found 216 pins over 96 ps and
                                       inserted 276 buffers in 213 nets; 2 setup and 6 hold buffers;
                                       284 cells added, 504 resized (9 resizes undone for want of
                                       room, 0 A0 cells gave way)
   after the repairs (estimate)        setup +6.64 ps at SS, hold +5.13 ps at FF
   route of the whole level            markers after each pass:
                                       9499 2097 1879 374 179 143 87 43 35 35 17 16 16 1 1 1 0
   its own extraction                  setup +1.38 ps at SS, hold +2.63 ps at FF, 49 pins over
                                       120 ps (9 of them the ring clock's leaf inputs)
   b0_check on that database           284 added (1.93%), 495 resized, hold buffers 6, 0.44 um2
                                       (0.02%), largest move 0.864 um (_09093_), SLVT 17.5%: PASS

Read with the same session as above, 11 data nets stay over 120 ps after the route, at
120.3 to 151.5 ps, among them ``slice_coef_data[46]`` (``INVx4``, 227.7 um, 151.5 ps),
``net11160`` (``BUFx2``, 51.4 um, 149.3 ps), ``net6470`` (``BUFx2``, fanout 22, 138.4 ps)
and ``net11689`` (``BUFx16f``, fanout 26, 120.9 ps). A second round on this database with
the first version of ``eco/b0_fix.tcl`` (one site of room for a resize) sized up 9
drivers and found no room for 30 steps; its route of the 18 changed nets read 416
markers after the first pass and was stopped to free memory. The second round now sizes
within 12 sites and 0.95 um of A0's place and buffers what no size meets.

Not done: the top's B0 on the partitions' final B0 views, its second round and its
sign-off (pending row ``b0_dru_top``).
