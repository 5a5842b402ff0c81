Top run 10: the top on the partitions of commit 667513a, routed and signed off
==============================================================================

Run 10 built the top by ``make final-dru_top`` in ``build/flow`` at eight threads, on the
partition views that ``make`` wrote from the slice and the front end of commit 667513a
(``runs/route_partitions_5.rst``). The flow files are those of commit 8dbfeec; the run
started at commit 73c763e and was restarted twice at the floorplan, as below. Then
``make signoff-dru_top`` (``signoff run signoff/dru_top.toml -j 6 --record``),
``make own-checks-dru_top`` and ``make flat-timing``.

Global routing: what failed on the way
--------------------------------------

1. Commit a67321a (a last hold-only round after global routing, ``dru_top/grt_post.tcl``).
   The first global route ended with 18 tracks of overflow after 30 rounds (11 on M6),
   one track in each of a row of gcells at y = 107.73 to 108.30 um from x = 15 to 138 um,
   and stopped the stage (``GRT-0116``). That row holds one of the M6 strap pairs of
   ``dru_top/pdn.tcl``, which leaves 3 tracks of M6 in a gcell over the front end,
   where the top has only M6 and M7, and along it run the clock trunks, whose nets keep
   a double-spacing rule. The router proposed less adjustment (``GRT-0704``).
2. The same with the layer adjustment at 15% (``FLOW_LAYER_ADJUSTMENT``): 48 tracks over
   (40 on M6) after 60 rounds; the router lifted the rule from
   ``clknet_0_clk_tap_spine_west_net`` (``GRT-0273``) and stopped again.
3. Commit 8dbfeec: M6 and M7 without derating (``dru_top/grt_pre.tcl``), M2 to M5 at
   18% as before. No overflow; M6 at 10.6% and M2 at 28.5% of their tracks.

Stages of the run that went through
-----------------------------------

::

   floorplan to clock tree                 3 minutes
   clock balance (placement parasitics)    83 delay buffers, heads within 23.1 ps at SS and
                                           37.8 ps at FF
   output ports buffered at their pin      63 (FLW-0741)
   first repair (placement parasitics)     setup +24.8 ps, hold -3.0 ps
   global-routing stage                    10 min 43 s; first route no overflow
   clock balance (global routes)           5 more buffers, heads within 33.2 ps at SS, 29.4 ps at FF
   repairs after it (grt_post.tcl)         477 buffers in 225 nets for transitions; 3 buffers
                                           and 80 resized for setup; 70 hold buffers for 76
                                           endpoints; setup +18.1 ps, hold +11.1 ps
   hold-only round (margin 10 ps)          nothing left to repair
   detailed route                          45 min 20 s, 0 violations, 11.1 GB
   cells                                   15,759 placed (sign-off), SLVT 13.2%

The input hold misses of run 9 (``fill_tvalid`` into ``u_query_in.fill_count``, -10.8 ps)
did not come back: the repair after global routing left hold at +11.1 ps on the routes'
estimate, so the hold-only round had nothing to do.

Sign-off
--------

``SIGNOFF FAIL dru_top (not signed off): 24 passed; failed: clocks; open: ir, slack,
electrical, levels``. The one failure is the pending row ``dru_top:clocks``, under which
nothing failed any more: port skew 33.6 ps at SS (45.5 ps allowed; 324.8 ps in run 6) and
clock-pin slew 21.8 ps. The row is removed.

::

   slack        setup -94.7 ps at SS in func over 363 of 5,881 endpoints,
                u_slice2/fill_ready into u_fill_router.u_skid.out_data[71];
                +120.4 ps at TT, +183.1 ps at FF; hold -5.8 ps at FF over 10 endpoints
                (result_tready into u_result_merge.u_skid.out_data[77]), +21.8 ps at SS
                (run 6: setup -267.8 ps, hold -22.4 ps at FF and -13.6 ps at SS)
   electrical   87 pins over 160 ps at SS, 53 at TT, 54 at FF, both modes, worst
                port_buffer_7043/A at 202 ps (run 6: 102, worst scan_out[3] at 605 ps)
   ir           VDD 2.14%, VSS 2.46% against 2%, fed at the parent's M8 crossings
                (1,254 and 1,140 points; run 6: 3.94% and 3.62%)
   levels       open: the slice reads SIGNOFF OPEN
   drc, lvs, routing, macros, crossings, equiv, rtl, gatesim, bench, mutants: pass

The feed points were regenerated from run 10's grid (``scripts/power_sources.py``), since
the committed list was run 6's and ``make power-sources-check`` failed on it: the grid of
commit d26b711 has M7 at 3.6 um over the slice columns.

The worst setup path, read from ``timing/func/SS/setup.rpt``: the clock reaches
``u_slice2``'s pin at 386.5 ps and its registers 332 ps later (the slice's view), and the
capture register hangs on ``clkbuf_leaf_10_clk_tap_column_net`` at 622.5 ps. The balance
judged ``clk_tap_column`` by the mean of its 410 registers (693.2 ps at SS on the global
routes' estimate, 673.6 ps once routed), so the early leaf of that tap and the slice's
latest registers meet 96 ps apart, which is the miss. The path's data run crosses the
spine from the east slice through three wire buffers.

Own checks on the same database
-------------------------------

::

   scan shift (make scan-shift-dru_top)    PASS, six chains, 9,559 / 7,009 x4 / 1,235 shifts
   SLVT share                              13.2% of 15,735 cells: pass
   floorplan check (3_place.odb)           pass, 19.8% of the 10,465 um2 placeable
   scan-chain check                        2,065 flops in two chains, 0 misses (after the
                                           fix below; 1,597 misses before it)
   flat timing (make flat-timing)          func setup -99.1 ps at SS over 495 endpoints,
                                           all boundary paths; hold -8.0 ps at SS (1),
                                           -0.9 ps at TT (2), -3.2 ps at FF (8); shift
                                           hold -2.0 ps at FF (2)

``scripts/check_chains.tcl`` traced each flop's clock back to a port through at most 32
stages. On this top the clock passes the trunk, the shared padding in front of
``clk_regs_head``, a tap's padding and the tree, 43 stages, so 1,597 flops read as
clocked from nothing. The bound only guards against a loop and is now 1,024; the check's
bad input (``tests/cases/check_chains_broken.sh``) still fails it.

The sign-off ECO on run 10
--------------------------

In a scratch folder (``/var/cache``), on a copy of run 10's routed database, with
``flow/eco.tcl`` as committed after this run and ``ECO_REROUTE = all``. It is not
installed: ``FLOW_ECO_LEVELS`` stays empty.

1. First try: the heads balanced again on the extracted parasitics (``clock_balance.tcl``
   in its new ``routed`` mode) took 11 delay buffers and moved the worst setup from
   -94.7 ps to -77.3 ps; the setup repair then reached +1.3 ps and stopped with
   ``GRT-0703`` (no routing segment at a pin's position), once two pins had been swapped.
2. Without pin swaps: the same stop, earlier. With the incremental global route open, the
   resizer takes the parasitics of the nets it changes from the global router.
3. The repairs with no global route open, then a fresh global route: repaired to setup
   +5.7 ps at SS and hold +11.1 ps at FF on the estimate, 0 transitions, 284 cells added
   and 40 resized. The global router kept every net that still had wires (0.6% of the
   demand routed), so the run was stopped.
4. Every wire destroyed before the fresh global route: 0 overflow at 10.1% usage; the
   detailed route ended clean. The script's own extraction after it::

      eco before     setup -94.7 ps at SS, hold -14.6 ps at FF, 87 transitions
                     (its own timing on run 10's SPEF with both corners loaded)
      eco balanced   11 delay buffers, heads within 32.6 ps at SS and 29.2 ps at FF;
                     setup -77.3 ps, hold -4.6 ps
      eco repaired   setup +5.7 ps at SS, hold +11.1 ps at FF, no transition over, on
                     the SPEF and the estimate; 284 cells added, 40 resized
      eco after      setup -56.7 ps at SS, hold -6.0 ps at FF, 59 transitions

   The fresh route lays every wire again, the trunk's and the tree's too, so the routed
   figures move by tens of picoseconds from what the repairs saw: 62 ps of setup here.
   No sign-off run was made on this trial, and it is not installed.
