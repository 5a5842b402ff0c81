Top B0 on the partitions' final B0 views (run 13), first round
==============================================================

``make b0-eco-dru_top`` at eight threads with the B0 scripts of commit 88bcf39, on top run
13 (A0 of record) with the front end's B0 views (B0 scripts of commit 06cd06b) and the
slice's (fifth try, commit f88f7e3, ``runs/route_partitions_11.rst``). The trial of
``runs/route_dru_top_10.rst`` had the slice's A0 views in their place.

First round (``eco/eco.tcl``)
-----------------------------

::

   before                   setup -2.75 ps at SS, hold +2.06 ps at FF (estimate, B0 SDC),
                            406 transition violations; 301 clock-tree cells held
   sizing                   501 drivers up in 978 steps over 10 rounds (938 steps found
                            no room within 12 sites on the row)
   after the repairs        setup +6.64 ps at SS, hold +5.13 ps at FF, 9 transition
                            violations (estimate)
   cells                    285 added, 507 resized; 9 resizes found no room within the
                            bound and were undone
   route of the whole level markers after each pass (ECO_ALL_END_ITER = 24):
                            9502 2340 2065 398 184 116 69 50 50 14 14 10 7 7 3 3 2 2 2 2
                            2 2 2 2
   marker round 1           the 2 nets on the markers (flow/eco_rounds.tcl): 72 5 4 4 ...
                            markers, 4 after its 20 passes
   marker round 2           the 3 nets on those: 8, 12, 12 ... markers after its first
                            passes; stopped as not converging

The markers stand in one place, in the channel between the slices at x = 122.5 um,
y = 106.6 to 107.2 um: M4 spacing between ``VDD`` and ``fill_data[0]`` and
``fill_data[234]``, and after round 1 an M2 short between ``fill_data[0]`` and
``fill_data[62]``. The A0 route of run 13 has no ``VDD`` wire on M4 within 1.5 um of that
place (read on A0's ``6_final.odb``), so the ``VDD`` shape there is not a stripe of the
top's own grid; it was not identified further, and whether the cells added or resized
near it cause the markers was not read. The earlier final attempt at commit e35ccbf
(``runs/route_dru_top_9.rst``, 767 cells added) also held 2 markers from pass 23 to pass
30; their place was not recorded. The trial with the slice's A0 views routed clean in 17
passes.

The run was stopped in marker round 2, so the top's B0 has no layout of record, no second
round and no sign-off run.
