Slice: guides kept by the row ECO; B0 on the slice of record
============================================================

The first B0 round of the slice of commit e8fb6bb (``make b0-eco-dru_slice``) stopped with
``b0: nets left unrouted``: its whole reroute from the guides routed 10,180 um of wire in
all. ``flow/eco_row.tcl`` clears the guides of every net that it holds while it routes its
own nets, and wrote the database without them, so the B0 step, which destroys every wire
and routes the level again from its guides, found guides only on the nets that it had
changed itself.

``flow/eco_row.tcl`` now gives the held nets their guides back before it writes the
database. The slice's ECO stage ran again (``make eco-dru_slice``, eight threads): its DEF,
SPEF and netlist are the same, byte for byte, as those of the run that was signed off
(``SIGNOFF PASS dru_slice``, ``runs/route_partitions_14.rst``); only the database's guides
differ.

A first try of this ECO stage ran twice at once, since ``make eco-dru_top`` also builds the
slice's ECO stage, and its report step stopped on a SPEF that the other run was writing
(STA-1670). It was stopped and run again alone.

B0 of the slice of record
-------------------------

``make b0-eco-dru_slice`` (eight threads) on that slice, on the flow's extraction:

::

   step                          figure
   first round, before           setup +5.44 ps at SS, hold +0.22 ps at FF (B0's 10 ps
                                 uncertainty), 290 data pins over 120 ps
   upsizing                      312 drivers one size up in 435 steps; 10 resizes
                                 undone, since they found no room within 12 sites and a row
   repair                        403 cells added, 328 resized
   whole reroute                 routed from the guides; the swaps (21 cells) then left
                                 setup +4.99 ps, hold +3.41 ps, 6 pins over 120 ps
   second round                  2 nets split (net14097, 20 of 40 loads; net13589, 1 of 2),
                                 one more buffer, no hold buffer; 6 nets routed with the
                                 rest held, DRT-1231 at u_fill.g_entry[0].data[168]'s SE pin
                                 rerouted net11691 (the retry of commit 4d78061), and the
                                 route ended clean after six passes (96, 6, 3, 2, 2, 0)

Our own B0 checks on it: ``make b0-check-dru_slice`` PASS (406 cells added, 1.01% of
instances; 31 hold buffers, 0.03% of cell area; largest move 0.918 um; SLVT 5.7%) and
``make b0-slew-dru_slice`` PASS (data pins at most 118.3 ps against 120 ps, clock pins at
most 117.3 ps, ``clkbuf_leaf_14_clk/A``). With every clock pin under 120 ps, the pending row
``dru_slice-b0:electrical`` (the tool holding the frozen tree's pins to the data limit) has
nothing under it and goes.

Sign-off
--------

Whole runs at commit 0e5c97b: ``make signoff-dru_slice`` (six jobs), ``SIGNOFF PASS
dru_slice``, 28 passed, with the figures of ``runs/route_partitions_14.rst`` (setup +11.4 ps
at SS, hold +5.2 ps at FF); ``make signoff-b0-dru_slice`` (five jobs), ``SIGNOFF PASS
dru_slice-b0``, 29 passed, with setup +9.3 ps at SS, hold +3.1 ps at FF and 1.01% of cells
added. The electrical check passed on the B0 with no pending row.
