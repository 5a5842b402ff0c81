Top run 13: global placement run to an overflow of 0.15, on slice run 7
=======================================================================

Run 12 (``runs/route_dru_top_8.rst``) stalled in detailed routing in one box of the
spine's west end, x = 88 to 102 um, which held 86% cell area after global routing; a
trial with fewer repair buffers stalled at 71 markers in the same box.

Cause
-----

Read on run 12's placement (scratch session on ``3_5_place_dp.odb``): in the spine
(y = 100.25 to 112.25 um) from x = 60 to 120 um the fill router's registers take 165.5 um2
(454 ``SDFHx1``), the skids' and bus register's logic 145.2 um2, the west spine tap's 36
leaf buffers 15.7 um2, and the placement stage's repair buffers 71 um2, while the spine
from x = 160 to 400 um holds under 25%. The top's standard cells cover 1,382 um2 of
movable area against about 11,500 um2 of channels. Global placement was stopped at an
overflow of 0.3 (``GLOBAL_PLACEMENT_ARGS``), so 30% of that area stood in overfull bins
when the legalizer took over, and the legalizer packed it into the nearest free rows,
which for the fill router is the spine's west end: the bus register's loads, the four
slices' fill pins, are at x = 75 to 147 um and 274 to 346 um, so any place between them
gives the same wire length, and only the density force moves the registers east, which
the early stop cut off.

Placement trial (scratch, four threads, run 12's floorplan and views)
---------------------------------------------------------------------

Global placement, resize and legalization (``do-3_3_place_gp`` to ``do-3_5_place_dp``)
again from run 12's ``3_2_place_iop.odb``, each read with ``flow/place_report.tcl`` and a
density reading of the spine in 10 um strips and its fullest 14 x 12 um window:

::

   global placement          iterations  cells    setup (placement)  hold (FF)  fullest window
   overflow 0.3 (run 12)     259         19,722   -43.1 ps           -7.3 ps    x = 92-106 um, 70%
   overflow 0.15             309         18,355   +44.0 ps           -5.4 ps    x = 58-72 um, 51%
   overflow 0.10             324         18,824   +19.4 ps           -5.6 ps    x = 96-110 um, 51%
   overflow 0.3, density 0.3 275         20,400   -50.7 ps           -6.4 ps    x = 204-218 um, 53%

The first row reproduces run 12's placement exactly (same strips, same window). At 0.15
the spine's strips from x = 60 to 180 um hold 36 to 50% instead of 32 to 71%; at 0.10
the placement converged as well, the wire length rising 2.8% in its last iterations, and
gave less setup with more cells. A lower target density spread the cells as far but cost
setup. The note in ``flow/dru_top/floorplan.mk`` that global placement diverges past
0.2 came from earlier floorplans and no longer holds.

Change for run 13
-----------------

``flow/dru_top/floorplan.mk``: ``GLOBAL_PLACEMENT_ARGS = -overflow 0.15``.

Run 13 (``make eco-dru_top``, eight threads, flow files of commit ee8b0b8, on slice run 7)
-----------------------------------------------------------------------------------------

::

   global placement                        308 iterations, overflow 0.146
   repair at placement                     378 buffers in 58 nets
   clock tree                              taps: column 407 registers, spine west 834, spine east 271;
                                           one delay buffer moved onto the cell it drives
   repair, placement parasitics            327 hold buffers (run 12: 2)
   clock balance, global routes            5 delay buffers, heads within 29.2 ps at SS, 30.4 ps at FF
   repair_design (platform figures)        343 buffers in 182 nets (run 12: 1,027 on the scaled figures)
   hold branch (20 ps)                     415 buffers over three rounds; 599 endpoints left with
                                           no pin that had room
   after global routing (scaled estimate)  setup +0.16 ps, hold +11.01 ps (run 12: -6.79, +11.03)
   global-routing stage                    9 min
   detailed route                          30 min 22 s, 0 violations after 6 passes
   sign-off ECO (flavour swaps)            2 swaps for transitions, none for setup or hold

Detailed route, markers after each pass:

::

   pass     0      1     2     3     4     5     6
   run 13   8028   1314  959   39    15    15    0
   run 12   17041  7440  6830  3581  2786  2219  1840   (stopped after pass 17 at 2,143)

The first whole ``signoff run`` (``make signoff-dru_top``, four jobs) gave ``SIGNOFF FAIL
dru_top`` with 25 checks passed and four failed, each only because nothing failed any
more under its pending row (``dru_top:slack``, ``dru_top:electrical``, ``dru_top:ir``,
``dru_top:levels``). Its figures:

::

   setup at SS, func                 +8.1 ps (fill_tvalid to u_query_in.fill_count[31]); run 10 -94.7 ps
   hold at FF                        +1.5 ps (fill_tdata[135] into u_fill_router.u_skid); run 10 -5.8 ps
   hold at SS                        +17.4 ps
   recovery at SS                    +649.8 ps (rst_n into u_resets.u_core_reset_sync)
   transitions                       none over 160 ps; worst place6990/A 157.4 ps at SS; run 10 87 pins
   port skew at the port registers   18.6 / 21.2 / 23.7 ps at SS / TT / FF against 45.45 ps
   clock-pin slew at TT              22.2 ps against 60 ps
   IR drop                           VDD 1.45% at u_slice0 (159.2, 161.7), VSS 1.51% at u_slice1
                                     (158.9, 50.8), against 2%; run 10 2.14% and 2.46%
   levels                            dru_slice (run 7) and dru_frontend read PASS
   cell area                         1,989.3 um2 (run 10: 2,170.5 um2)

The IR drop's worst point moved off the spine's west tap, where run 10's placement had
packed the fill router and the tap's leaf buffers. The four rows were removed from
``signoff/pending``, and the run was made again (below).

Own checks on run 13
--------------------

::

   make own-checks-dru_top     scan shift through all six chains: PASS; SLVT 17.4% of 14,728
                               cells (limit 32%): PASS; floorplan at placement (18,368 cells,
                               utilization 17.8% of 10,465 um2 placeable): PASS; chains:
                               2,065 scan flops, all in chains: PASS
   make flat-timing            first with the SDC's at_mean_arrival read on the flat
                               netlist: func hold -19.9 ps at SS (16 endpoints) and -8.1 ps
                               at TT, every miss on a top input; the budgets counted from a
                               pin 629.0 ps into the tree at SS, where the top's own
                               session counts from 760.0 ps (u_fill_router.fill_data[101]).
                               With the top's own reference pins (scripts/flat_timing.tcl,
                               commit b5cc4b6): PASS, no violation in func or shift at SS,
                               TT or FF; func setup +3.2 ps at SS, hold +10.0 / +8.0 /
                               +4.8 ps at SS / TT / FF; shift hold +4.8 ps at FF

Sign-off of run 13
------------------

The second whole ``signoff run`` (``make signoff-dru_top``, four jobs, the same databases,
pending rows as in commit e8941ac) gave ``SIGNOFF PASS dru_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``, with the figures of the first run
above (setup +8.1 ps at SS, hold +1.5 ps at FF, IR 1.45% and 1.51%, 14,752 placed
cells, 1,989.3 um2 of cells, 438.5 mW of which 430.5 mW is the SRAM model's estimate).
``levels`` read ``build/signoff/dru_slice/report.json`` (slice run 7) and
``build/signoff/dru_frontend/report.json`` as PASS.

B0 of run 13 (``make b0-eco-dru_top``, eight threads, B0 scripts of commit e35ccbf, stopped)
--------------------------------------------------------------------------------------------

The ECO read run 13's finish with the partitions' B0 views (the front end's signed-off B0
and the slice's third try):

::

   before (ECO's session, B0 SDC)    setup -2.75 ps at SS, hold +2.06 ps at FF,
                                     408 pins over 120 ps
   repairs                           759 buffers in 601 nets for transitions, 6 hold buffers,
                                     no hold-branch buffer; 767 cells added, 95 resized
   after the repairs (estimate)      setup +6.64 ps, hold +5.13 ps, 9 pins over 120 ps
   route of the whole level          markers after each pass:
                                     10600 2786 2777 887 541 496 401 356 255 234 129 62 62
                                     23 23 23 19 19 7 6 6 12 2 2 2 2 2 2 2 2

The route held 2 markers from its 23rd to its 30th pass, at 4 to 8 minutes a pass on one
thread, and was stopped after 2 h; it has no extraction, check or sign-off. Its size
misses B0's budget besides: 767 cells added is about 5.2% of the top's 14,752 placed
cells against 3%. Most of it is the transition repair: run 13's design repair after
global routing reads the platform's figures (``flow/dru_top/grt_post.tcl``) and left 408
pins between 120 and 160 ps on the routed top, each of which B0's 120 ps limit then
buffers. The plan's answer (review row R10) is an A0 that already meets 120 ps; the top's
A0 repair aims at 120 ps (``SLEW_MARGIN`` 25) but on the estimate, which the routed top
exceeds.

The three A0 levels were then signed off again at commit 1665995, one whole run after
another, on the databases that ``make`` holds there (none rebuilt): ``SIGNOFF PASS
dru_slice: 28 passed`` (six jobs), ``SIGNOFF PASS dru_frontend: 27 passed`` (five jobs)
and ``SIGNOFF PASS dru_top: 29 passed`` (twelve jobs), with the same figures as before.
