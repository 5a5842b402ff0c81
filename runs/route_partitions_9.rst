B0 of the partitions, third try: hold repairs that keep setup room
==================================================================

The second B0 of the slice on run 7 (``runs/route_partitions_8.rst``) read setup +3.1 ps
at SS after the ECO's repairs and -30.8 ps on the extraction of its route of the whole
level, which was put down to the route.

Cause
-----

Read in scratch sessions on that try's routed database (``6_0_rerouted`` of the variant
``b0``, its own SDC and SPEF) and on A0's finish of run 7: A0 meets setup at +5.2 ps at
SS, and the B0 route fails only on the ``u_schedule.incoming`` registers, worst
``incoming[77]`` at -30.8 ps, through ``coef_valid``:

::

   stage on coef_valid -> incoming[77]      A0 (SPEF)   B0 route (SPEF)   B0 route (placement estimate)
   input108/Y  BUFx12f, fanout 28           27.7 ps     25.9 ps           29.2 ps
   place10618/Y BUFx5, fanout 26            55.0 ps     54.6 ps           59.9 ps
   _41029_/Y   NOR2x1                       38.6 ps     57.4 ps           36.1 ps
   hold15362/Y BUFx2 (added by B0)          -           42.1 ps           38.7 ps
   _41030_/Y   AO21x1                       39.1 ps     35.5 ps           34.9 ps
   slack at SS                              +24.5 ps    -30.8 ps

The wires of A0's cells on the path did not change with the route; the loss is the hold
buffer that the ECO's functional hold repair put after ``_41029_``, legalized 4.6 um from
it (rows at y = 1.08 and 5.67 um). The repair ran with ``-setup_margin 0`` on the
session's placement estimate for the nets it changes, which read 74.8 ps for the NOR2 and
the buffer where the routed extraction reads 99.5 ps.

Change
------

``eco/eco.tcl``: the hold repairs (func and shift) keep ``ECO_HOLD_SETUP_MARGIN`` of
setup; ``eco/eco.mk`` sets 25 ps for the slice and leaves the other levels at 0 as
before. What the repair then leaves goes to the hold branch, which counts its buffers'
delay at SS against the setup through each pin.

Front end (``make b0-eco-dru_frontend``, four threads, B0 scripts of commit e35ccbf)
------------------------------------------------------------------------------------

Built again because the B0 scripts changed after its last B0 (hold branch, SRAM drivers,
B0's limit as the design's); its hold repairs keep no setup room, as before.

::

   ECO on A0's extraction      502 cells added, 47 resized; no pin over 120 ps after the repairs
   route of the whole level    setup +1.98 ps at SS, hold +3.78 ps at FF on its extraction
   flavour swaps               setup +5.27 ps, hold +3.78 ps, no pin over 120 ps
   b0-check                    502 added (1.42%), 49 resized, hold buffers 1.46 um2 (0.02%),
                               largest move 0.918 um (_40342_), SLVT 10.9%: PASS
   b0-slew                     data pins at most 110.8 ps (_48149_/B), clock pins at most
                               92.1 ps: PASS
   sign-off                    SIGNOFF PASS dru_frontend-b0: 28 passed; setup +6.6 ps at SS,
                               hold +3.8 ps at FF, worst transition 110.8 ps at SS

Slice, third B0 on run 7 (``make b0-eco-dru_slice``, eight threads, commit e35ccbf)
-----------------------------------------------------------------------------------

::

   ECO on A0's extraction      hold branch: 86 buffers over three rounds (67, 62 and 49
                               endpoints under 5 ps; 10 to 42 with no pin that had room);
                               after the repairs: setup +5.19 ps at SS, hold -2.95 ps at FF,
                               5 pins over 120 ps; 1,213 cells added, 111 resized
   route of the whole level    22,453 markers after the first pass, 0 after the ninth
   its own extraction          setup -16.17 ps at SS (88 endpoints, all u_schedule.incoming),
                               hold -1.84 ps at FF, 12 pins over 120 ps
   flavour swaps               62 (52 for setup, 5 for transitions, 5 for hold):
                               setup +5.05 ps, hold -3.10 ps, 5 pins over 120 ps

The margin did its part: the worst setup after the route went from -30.8 to -16.2 ps.
What is left is again the ``coef_valid`` paths into ``u_schedule.incoming``, now through
the hold branch's buffers: on ``incoming[22]`` the branch put two buffers after
``input108`` (the port buffer, fanout 28) in front of ``_41150_``, and the first of them
reads 79.5 ps at SS with its wire from ``input108`` on the route's extraction, against
the 30 ps or so that the branch counts for a buffer. The swaps then won setup back by
speeding ``input108`` and ``place10618``, which the same endpoints' hold paths share, and
hold at FF went from -1.84 to -3.10 ps (``incoming[84]``, ``[88]`` and ``[82]``); the
hold swaps that would have slowed them back were refused for setup (13.2 ps short through
``place10618``). The coef_valid window is narrow on these registers: A0 leaves
+24.5 ps of setup at SS on ``incoming[77]``, and B0's 5 ps more hold uncertainty at FF has
to be bought with delay that costs about 2.5 times as much at SS, so the delay has to go
on each register's own branch, placed and routed as estimated. Not signed off; no
sign-off run of it was made.

::

   b0-check                    1,213 cells added (2.98% of instances), 142 resized, hold
                               buffers 122, 8.89 um2 (0.13% of cell area), largest move
                               0.648 um (_40196_), SLVT 5.3%: PASS
   b0-slew                     one data pin over 120 ps (_42231_/B at 125.7 ps); clock pins at
                               most 131.4 ps (clkbuf_leaf_3_clk/A) against 160 ps: FAIL

Sign-off of the slice's third B0 (``make signoff-b0-dru_slice``, four jobs)
---------------------------------------------------------------------------

Made to read how the sign-off counts the frozen tree's pins. ``slack`` failed on hold at
FF, -3.2 ps over 3 of 15,059 endpoints (``coef_valid`` into ``u_schedule.incoming[84]``),
in both modes. ``electrical`` failed on 5 pins at SS and 4 at TT and FF: the clock pins
``clkbuf_leaf_3_clk/A`` (129.6 ps at SS, 131.4 ps at FF), ``clkbuf_leaf_5_clk/A`` and
``u_banks.g_macro[4].u_sram.u_macro/clk`` (129.0 ps at SS), held to the SDC's 120 ps on
the clocks' data paths, and at SS our own data pin ``_42231_/B``. Both are pending rows
(``dru_slice-b0:slack``, ``dru_slice-b0:electrical``); the second names the tool's part.
