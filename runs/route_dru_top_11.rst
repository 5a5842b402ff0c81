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

Reading of the markers' place (after the run)
---------------------------------------------

The first round up to its route was run again with the scripts of commit 88bcf39 (the
same inputs, so the same 783 changed cells: 285 added, 498 resized after the 9 undone),
and its placed database saved with the incremental global route ended; the routed state
of the run above was not kept. Read on that database and on A0's ``6_final.odb``:

- The markers stand on the strap pair of the top's M5 grid that crosses the spine at
  x = 122.28 to 122.40 um (``VSS``) and 122.496 to 122.616 um (``VDD``). Each strap has a
  via stack down to every rail of its net, and the stacks' M4 pads (24 nm tall) sit at
  y = 106.11, 106.65, 107.19 um (``VDD``) and 105.84, 106.38, 106.92 um (``VSS``). A pad
  leaves the M4 tracks on either side of it too close, so of the 12 M4 tracks in a gcell
  row (0.57 um) about 7 pass both straps.
- In A0's route 28 M4 wires cross x = 122.55 um between y = 105.85 and 107.63 um, on 38
  tracks of which the ``VDD`` pads close about 6; in the gcell row y = 106.59 to 107.16 um,
  A0's guides put 8 M4 wires across the strap pair and its route has 8 there.
- The first round's guides put 12 across it in that row: ``fill_data[0]`` and
  ``fill_data[62]``, whose drivers the round sized up or split, come through on M4 from
  x = 111.7 to 137.4 um and 114.0 to 147.1 um, where A0 had them in other rows, with the
  nets of two new buffers. Over the spine's 92 strap columns and their gcell rows, 215
  places have 10 or more M4 guides across a strap pair in A0 and 334 in the first round.
- Trials at that stage, each read on the guides alone: a region adjustment of 45% on M4
  and 30% on M2 over the 138 strap pieces in the spine before the incremental route took
  the row from 12 to 10 and left 248 places at 10 or more; a second global route after the
  incremental one routed only 1,521 nets. Neither was taken.

The fix tried next (commit 5610805, ``ECO_WINDOW_ROUNDS_dru_top``, ``eco/window_rounds.tcl``)
works on the route instead: when the whole route and its marker rounds leave markers,
every signal net on, in or across each marker's box (grown by 1, 2, then 4 um) loses its
wire, gets its guides from before the route back, with every layer from M2 to M6 open to
it within the box, and is routed again with every other net held. On the saved database
the three windows take in 184, 385 and 789 nets.
