B0 of the partitions, fourth try: sizing before buffering and a second round on the routed extraction
======================================================================================================

The slice's third B0 on run 7 (``runs/route_partitions_9.rst``) added 1,213 cells (2.98%)
and left hold at -3.10 ps at FF on the ``coef_valid`` paths into ``u_schedule.incoming``
after the route and the flavour swaps, where the hold branch's buffers had cost setup on
the routed extraction.

Cause, read on the slice's A0 finish with B0's SDC and its SPEF (scratch session)
-------------------------------------------------------------------------------------

The worst of those registers, ``incoming[84]``, has two paths from ``coef_valid``
through the same port buffer (``input108``, fanout 28) and ``place10618`` (fanout 26)
into one ``AO21x1``: the hold path at FF through a ``NOR2x1`` into the gate's B input
(-3.7 ps with B0's uncertainty), and the setup path at SS through A0's hold-branch buffer
into its A input (+10.9 ps). A delay on the register's D pin or on the shared buffers
costs both; one on the B input alone costs only the paths through that pin.

Changes (commit 96a5bd4 and after)
----------------------------------

- ``eco/upsize.tcl``: drivers sized up before ``repair_design`` buffers
  (``runs/route_dru_top_10.rst``).
- ``eco/b0_fix.tcl`` (``ECO_FIX``), a second round on the first round's routed and
  extracted result: sizing and ``repair_design`` for the data pins left over 116.4 ps,
  and a ``BUFx2`` in front of one load pin of each remaining hold path, from the
  endpoint back, kept where the setup through that pin keeps 5 ps at SS; the changed
  nets alone are routed again. It is a stage of its own in ``eco/eco.mk``.
- The slice leaves the first round's hold branch out (``ECO_HOLD_BRANCH = 0``).

Scratch tries of the second round, on the slice's A0 finish (1 ps margin) and on a first
round of these scripts (2 ps margin), each at three or four threads: on A0's finish 9 of
11 endpoints under 1 ps took one buffer each on the B input of their ``AO21`` (setup
through it +7.4 to +16.9 ps at SS, where the D pin would have left -22.4 to -5.7 ps);
its route of 270 nets kept 22 markers for three passes and was killed for memory. On the
first round, a first version left 7 endpoints fixed, others on the same net at -2.3 ps
on the estimate, and its route left a net without a wire, which the incremental global
route had taken from a net whose pins a tried buffer changed and gave back; the second
round now routes such nets too and runs its hold pass twice.

Front end (``make b0-eco-dru_frontend``, four threads)
------------------------------------------------------

Built again because the B0 scripts changed; it uses neither the sizing nor the second
round, and gave the same result as the third try: route of the whole level setup
+1.98 ps at SS, hold +3.78 ps at FF on its extraction; ``b0-check`` 502 added (1.42%),
49 resized, hold buffers 20, 1.46 um2 (0.02%), largest move 0.918 um (``_40342_``),
SLVT 10.9%: PASS; ``b0-slew`` PASS in both modes. ``make signoff-b0-dru_frontend``
(five jobs): ``SIGNOFF PASS dru_frontend-b0: 28 passed; not applicable: macros,
antenna, rebuilt, levels, faults, record``, setup +6.6 ps at SS, hold +3.8 ps at FF,
1.4191% added.

Slice, fourth B0 on run 7 (``make b0-eco-dru_slice``, eight threads)
--------------------------------------------------------------------

::

   first round, repairs     560 drivers up in 10 rounds (1,018 steps; 1,774 steps found no
                            room); repair_design then found 370 pins over 96 ps and inserted
                            502 buffers in 357 nets; no hold branch; 537 cells added, 578
                            resized (10 without room, some undone)
   after the repairs        setup +5.09 ps at SS, hold -6.19 ps at FF (estimate)
   route of the whole level markers after each pass:
                            22168 5693 4262 458 91 42 39 31 31 1 1 0
   its own extraction       setup +0.46 ps at SS, hold -3.79 ps at FF, 15 pins over 120 ps
                            (clock pins among them)
   flavour swaps            15 (3 for transitions, 3 for hold): setup +5.05 ps, hold
                            -3.77 ps, 10 pins over 120 ps
   second round             1 driver up (4 steps without room); repair_design found 5
                            pins over 116.4 ps and buffered none; hold: 6 endpoints under
                            2 ps at FF in func, none in shift, 6 buffers, each on the B input
                            of the register's AO21 (setup through it +10.2 to +16.2 ps),
                            hold +2.07 ps at FF on the estimate; 22 nets routed again
   its route                31 nets (the changed ones and those that the incremental global
                            route left without a wire): 204 13 8 4 4 ... markers, 4 after 20
                            passes; the rounds that routed again the 207, then 518 signal nets
                            of the cells within 1 and 2 um of the markers kept 4, among them
                            one M2 short between net9113 and net8029 at (134.6, 15.4) um, in a
                            row of datapath scan flops and OA22 gates; the round over the
                            1,456 nets within 4 um was stopped before it ended

The same short stood in an earlier attempt of this second round (before the load
splitting), whose route kept it through 20 passes and two rounds of
``flow/eco_rounds.tcl``. Both attempts sized up one driver in that round, and the place
of the short has not been matched to it or to a new buffer. The fourth try therefore has
no layout of record and no sign-off; the slice's last sign-off is the third try's.
The first round, the flavour swaps and the last attempt of the second round ran at eight
threads with the scripts of commit 06cd06b; the earlier attempt of the second round ran
with an uncommitted version of ``eco/b0_fix.tcl`` without the load splitting and the
wider marker rounds.
