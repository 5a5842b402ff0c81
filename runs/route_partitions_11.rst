Slice B0, fifth try: the second round routed clean
===================================================

The fourth try (``runs/route_partitions_10.rst``) left the slice's second round with 4
route markers. This try keeps its first round (``b0.done`` of commit 06cd06b: 537 cells
added, routed clean, setup +5.05 ps at SS and hold -3.77 ps at FF after the flavour
swaps) and runs the second round again (``make b0-eco-dru_slice``, eight threads).

Cause of the fourth try's markers, read on its first round's database and the second
round's placed database (scratch sessions)
------------------------------------------------------------------------------------

- The M2 short between ``net9113`` and ``net8029`` at (134.6, 15.4) um lies at the left
  edge of ``wire14283`` (a ``BUFx16f`` at x = 135.0 um whose input is ``net8029``), the one
  driver that the second round sized up; a grown cell moves left within its row.
- Three of the other markers were shorts against the output nets of three of the five
  split buffers, and those three nets had pins within 3% of the limit, not over it.

Attempts of the second round (scripts of the commits named)
------------------------------------------------------------

::

   commit 3849729   no sizing in the second round (ECO_FIX_UPSIZE_SITES = 0), nets
                    split only above 118.8 ps (ECO_FIX_SLEW_MARGIN = 1): 2 nets split
                    (net7975 and net14282), 6 hold buffers kept (8 taken out again),
                    8 cells added, 24 nets routed; 1 marker left through 20 passes, an
                    M2 short between net14285 and the output of net7975's split buffer
                    at (133.12, 26.41) um, kept through a marker round that rerouted
                    the marker's own nets and those of the cells within 1 um (42 nets);
                    stopped in the 2 um round
   commit 2856dfc   marker rounds also reroute the held nets whose guides cross the
                    marker's box: the same marker through the round on the box itself
                    (14 nets); stopped in the 1 um round (79 nets)
   commit f88f7e3   the split buffer keeps a free site on either side: route of the 24
                    nets 102 then 0 markers; written

In the last two attempts the buffer had been placed at (132.786, 26.190) um, abutting on
its left a ``BUFx6f`` (``load_slew10968``) whose output bar lies 36 nm from the buffer's
input bar; the short stood at the buffer's own output bar. The placed database of each
attempt is saved as ``objects/.../b0/b0_fix_placed.odb`` before its route.

The second round of record (commit f88f7e3)
-------------------------------------------

::

   before (first round)     setup +5.05 ps at SS, hold -3.77 ps at FF (flow's extraction)
   sizing                   none (ECO_FIX_UPSIZE_SITES = 0)
   repair_design            0 buffers, 0 resized
   load splitting           net7975 (BUFx24, 13 of 26 loads) and net14282 (8 of 16), a
                            BUFx12f each; setup through the moved loads 60.7 to 79.4 ps
                            and 20.8 to 15.0 ps at SS
   hold                     6 endpoints under 2 ps at FF in func, none in shift; 6 BUFx2
                            (SL) on the B inputs of the coef_valid registers' AO21 gates
                            (setup through each +10.2 ps or more at SS on the estimate)
   on the estimate          setup +5.05 ps at SS, hold +2.07 ps at FF
   route                    24 nets: 102, then 0 markers

Figures of the slice's B0 (``make b0-check-dru_slice``, ``make b0-slew-dru_slice``,
``make b0-measure-dru_slice``), against A0's run 7::

   cells added              545, 1.34% of 40,667 instances (< 3%)
   cells resized            579
   hold buffers             41, 2.99 um2, 0.04% of cell area (< 10%)
   largest move             0.810 um (place7951) (<= 1 um)
   SLVT share               5.1%
   setup, func, SS          WNS +1.7 ps before, +1.0 ps after; TNS 0 both
   hold, func, FF           WNS -1.1 ps (4 endpoints) before, +4.0 ps after
   hold, shift, FF          WNS -0.2 ps (1) before, +4.2 ps after
   hold, func and shift, SS WNS +22.6 ps before, +20.1 ps after
   pins over 120 ps, SS     751 before (worst 157 ps), 4 after (128 ps)
   pins over 120 ps, FF     198 before (worst 142 ps), 4 after (129 ps)
   b0_slew                  data pins at most 118.4 ps (place8630/A, limit 120), clock
                            pins at most 129.0 ps (clkbuf_leaf_3_clk/A, limit 160): PASS

"Before" is A0's finish timed with B0's SDC (hold uncertainty 10 ps, 120 ps limit). The 4
pins left over 120 ps are the frozen clock tree's (b0_measure counts every pin; b0_slew
reads data and clock pins apart).

Sign-off (signoff 1.6d, ``make signoff-b0-dru_slice``, six jobs)
----------------------------------------------------------------

First run: ``SIGNOFF FAIL dru_slice-b0``: 27 passed; failed: slack, only because the
pending row ``dru_slice-b0:slack`` had nothing under it any more; open: electrical, the
4 clock pins (``clkbuf_leaf_3_clk/A`` 129.0 ps at FF, ``u_banks.g_macro[4].u_sram.u_macro/clk``
128.2 ps at SS) held to the data-path limit. Its slack items: setup +0.96 ps at SS
(``u_scale.follow`` to ``u_scale.ones_input[39]``), hold +3.97 ps at FF (``coef_valid`` to
``u_schedule.incoming[90]``), +11.5 ps at TT, +20.1 ps at SS. The slack row was removed
and the electrical row made a ``tool:`` row (``signoff/pending``); the second whole run is
in ``runs/signoff.csv``.

Second run, after the pending rows were changed: ``SIGNOFF OPEN dru_slice-b0 (not signed
off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults,
record``. The open item is the ``tool:`` row above, for which ``make b0-slew-dru_slice``
stands in (PASS).
