Slice B0: the second round's buffer kept off its neighbours
===========================================================

The second B0 round (``eco/b0_fix.tcl``) now legalizes the buffers of ``repair_design``
with a free site on either side (``runs/route_dru_top_16.rst`` gives the top's shorts
that led to it). That script is an input of the slice's second round too, so
``make b0-eco-dru_top`` (eight threads, with the change of commit 70af072) ran the slice's
second round again on its first round of record (``6_0_round1`` of
``runs/route_partitions_15.rst``) and wrote the slice's B0 views again::

   before                  setup +4.99 ps at SS, hold +3.41 ps at FF (B0 SDC)
   repair_design           1 buffer, 0 resized cells
   splits                  b0fix_114392 on net14097 (20 of 40 loads), b0fix_214393 on
                           net13589 (1 of 2 loads), both met
   hold                    0 endpoints under 2 ps in either mode, both passes
   route                   3 cells added, 6 nets; DRT-1231 at
                           u_fill.g_entry[0].data[168]$_DFF_P_/SE, whose net11691 was
                           routed again; the route ended clean

The round differs from that of ``runs/route_partitions_15.rst`` only in the place of its
one ``repair_design`` buffer.

Our own checks: ``make b0-check-dru_slice`` PASS (406 cells added, 1.01% of 40,139;
335 resized; no A0 cell removed; 31 hold buffers, 0.03% of cell area; largest move 0.918
um at ``_55591_``; SLVT 5.7%), ``make b0-slew-dru_slice`` PASS (clock pins at most 117.3 ps
at ``clkbuf_leaf_14_clk/A``).

Sign-off
--------

``make signoff-b0-dru_slice`` (six jobs, alongside the top's B0 round at eight threads)::

   PASS  mutants      3 of 3 items passed, 2101 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dru_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are those of the run before: setup +9.3 ps at SS, hold +3.1 ps at FF, IR drop
0.48%, power 106.9 mW, 40,545 placed cells.

The B0 hand-offs of the slice and of the front end (``make handoff-dru_slice
HANDOFF_VARIANT=b0 HANDOFF_CONSTRAINTS=eco``, and the same for ``dru_frontend``, two threads
a session) built every file into ``build/handoff/b0/LEVEL``, once ``flow/handoff.mk`` passed
the constraints folder as an absolute path and took the base flow's chain lists (commit
b96e72a). Their contents were not compared with the base hand-off beyond that.
