Release build 1: every level from a clean checkout of commit 956f382
=====================================================================

A clean clone of commit 956f382, with ``build/`` a link to an empty folder under
/var/cache, on a machine whose earlier build folders were gone. The targets that
``make signoff`` depends on were run as chains beside one another at the committed thread
counts (slice and top eight, front end four), then the A0 and B0 sign-off runs and the
project's own A0 checks. ``make signoff`` itself was not run as one command, and the run
did not reach the top's B0.

::

   05:39  make eco-dru_frontend, make eco-dru_slice (synthesis to the sign-off ECO)
   07:16  slice A0 done; its views (make abstract-dru_slice); make b0-eco-dru_slice
   07:21  front end A0 done; its views; make b0-eco-dru_frontend
   07:22  make eco-dru_top; its detailed route was stopped at pass 1 at 07:54, with the
          three routes side by side at 41 of 47 GB, and run again from the stage at 08:42
   08:42  front end B0 done
   09:18  top A0 done
   09:58  slice B0 second round stopped with 1 route marker (below)

Sign-off (signoff 1.6d, ``make signoff-LEVEL`` and ``make signoff-b0-dru_frontend``)
--------------------------------------------------------------------------------------

::

   SIGNOFF PASS dru_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dru_frontend: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dru_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS dru_frontend-b0: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

Each run wrote its figures to ``runs/signoff.csv`` with ``--record``, and the file was
unchanged afterwards: every recorded figure of ``dru_slice``, ``dru_frontend``,
``dru_top`` and ``dru_frontend-b0`` (setup, hold, cell area, wire length, power and the
bench figures among them) came out the same as the committed one. The slice's detailed
route repeated run 7's violation counts pass for pass (20,172 in the first).

Own checks on the A0 databases (``make own-checks-LEVEL flat-timing sram-lead``)
--------------------------------------------------------------------------------

``SCAN SHIFT`` PASS at every level; ``check_chains`` 0 misses (front end 8,105 scan
flops, slice 7,165, top 2,065); ``check_slvt`` PASS (front end 10.9%, slice 5.1%, top
17.4% SLVT); ``check_floorplan`` PASS (utilization: front end 59.3%, slice 55.8%, top
17.8%); flat timing in func setup +3.2 ps at SS, hold +10.0 / +8.0 / +4.8 ps at SS / TT /
FF, in shift hold +4.8 ps at FF; SRAM lead 70.4 ps at FF and 151.6 ps at SS. These are
the figures of ``runs/route_dru_top_9.rst`` and ``runs/route_partitions_7.rst``.

Slice B0 (``make b0-eco-dru_slice``): the second round kept one marker
-----------------------------------------------------------------------

The first round added 537 cells and resized 578, the counts of the fourth try
(``runs/route_partitions_10.rst``), but its route of the whole level read 22,227 markers
after the first pass against that try's 22,168, and ended clean after 8 passes
(22227 5579 4033 399 78 31 31 0) against its 12. After the flavour swaps its own
estimate read setup +5.02 ps at SS and hold -2.07 ps at FF (the fourth try: +5.05 ps and
-3.77 ps on the flow's extraction). The fifth try of record (``runs/route_partitions_11.rst``)
ran its second round on the fourth try's first round, kept from commit 06cd06b, so the
first round that a clean build gives had not been run before. Why its route differs from
the pass-0 count on was not read; the scripts of the slice's first round have not changed
since commit 06cd06b except for a ``write_db`` of the placed round (commit 5610805).

The second round therefore had other inputs than the fifth try's::

   repair_design            2 buffers (the fifth try: none)
   load splitting           4 nets over 118.8 ps, 4 split (net7975, net8630, net14282,
                            net14301; the fifth try: net7975 and net14282)
   hold                     7 endpoints under 2 ps at FF in func; 11 of the buffers tried
                            taken out again
   cells                    13 added, 0 resized; 37 nets routed
   route                    1 marker through 20 passes and through the rounds over 0, 1
                            and 2 um (29, 112 and 216 nets)

The marker is an M2 short between ``net13479`` (``load_slew13480`` to ``_52734_/A1`` and
``place8908/A``, a held net) and ``b0fix_2_net14816``, the output of the split buffer
``b0fix_214817`` (``BUFx12f``, 126.630 to 127.602 um in the row at y = 39.69 um), at
(127.399 to 127.463, 39.726 to 39.744) um, inside the buffer's outline near its output
pin: the buffer's net reaches the lower bar of its ``Y`` pin (M1, y = 39.717 to 39.735 um in
the mirrored cell) with a VIA12 and VIA23 stack at (127.413, 39.735) um, and the short is
that stack's M2 pad against ``net13479`` (read on ``b0_fix_failed.odb``). The row is dense
XNOR, OA22 and MAJ logic; the buffer has 5 free sites on its left
and 1 on its right. ``eco/b0_fix.tcl`` wrote ``b0_fix_failed.odb`` and stopped, so the
slice has no B0 of this build and its ``tool:`` row (``dru_slice-b0:electrical``) was not
tried again.

A scratch trial ran one window round (``eco/window_rounds.tcl``, the top's, at 1 um: 129
nets, their guides widened to M2 to M6 in the box) on that failed database at eight
threads. The held nets took their guides from the first round's database, since the
second round clears them before it writes its databases, so the nets that the second
round changed and that its marker rounds had routed carried guides from before their
change. The route read 1982, 626, 610, 589 and then 587 markers in three passes running,
and the trial was stopped after 40 minutes. It does not tell whether window rounds inside
``eco/b0_fix.tcl``, which holds the current guides of every net, would clear the short, and
no change was made to the second round. The next step is to read why the router leaves
the short at the buffer's output pin (its pin access and the held wire on that M2 track)
before another second round is run.
