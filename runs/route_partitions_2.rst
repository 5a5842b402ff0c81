Partitions rebuilt by make, with the sign-off ECO
==================================================

The slice and the front end had been routed before later changes to the shared hooks
(``scan_stitch.tcl``, ``resize_pre.tcl``, ``resize_post.tcl``, ``cts_pre.tcl``,
``grt_pre.tcl``) and at thread counts that were not fixed (seven to placement, eight to
routing), so a clean rebuild would not have repeated them. Both were rebuilt in
``build/flow`` by ``make abstract-LEVEL signoff-LEVEL`` at four threads each, side by
side with the top's run 5 (``runs/route_dru_top_4.rst``), from placement on: synthesis and
the floorplan's digests were unchanged for the front end, and the slice's floorplan ran
again for its new pin gaps (commit cac64b7). The ECO stage of both ran at commit 97a4616;
the first front-end ECO, begun before that commit, had stopped with RSZ-0089 like the
top's, and make ran it again.

Flow results
------------

::

   stage                          slice                       front end
   global placement               3.2 minutes                 2.6 minutes
   global-routing stage           31 minutes, 38.3% usage,    13.5 minutes, 28.8% usage,
                                  no overflow                 no overflow
   detailed routing               3 h 17 min, 0 violations    1 h 52 min, 0 violations
   flow's finish (ORFS SPEF)      SS setup -68.0 ps           SS setup +0.9 ps
                                  FF hold +5.6 ps             FF hold +6.4 ps
                                  230 transitions over        1 transition over

The front end's ECO (``flow/eco.tcl``)::

   repaired   SS setup +5.2 ps, FF hold +11.1 ps, 1 transition (54 cells added, 27 resized)
   routed     189 nets rerouted; the router stopped after its three passes with 9
              violations, none of them on a rerouted net by the markers' names
   after      SS setup +4.4 ps, FF hold +10.2 ps, 1 transition

The slice's ECO freed the 542 SRAM nets that the repair after global routing holds and
repaired to SS setup +5.1 ps, FF hold +11.0 ps and 19 transitions (431 cells added, 314
resized, 1,401 nets to reroute). Its detailed route counted 19,289 violations after the
first pass, as the top's had (25,884), and was still running when this record was
written, so the slice has no sign-off run at this commit.

Front end sign-off
------------------

``signoff run signoff/dru_frontend.toml -D views=build/flow/results/asap7 --record`` on the
installed ECO::

   FAIL  lvs          fail shorts: 2 shorts: _27186_ to net6623 on M3 at 40.437 151.569 um,
                      VSS to clknet_0_u_slots.g_slot[7].g_level[3].coord_clk on M4 at 20.580 147.420 um
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst coef_data[31] 0.16 ns (at most 0.16)
   FAIL  routing      the same two shorts (rules/Short/M3, rules/Short/M4)
   PASS  slack, drc, ir, equiv, clocks, bench, gatesim, mutants and the rest
   SIGNOFF FAIL dru_frontend (not signed off): 23 passed; failed: routing, lvs, electrical

``coef_data[31]`` is the output whose driver the first ECO sized up by hand; the
ECO's ``repair_design`` left it at the limit, since the flow's own figure for it lay
under its 120 ps target.

The two shorts are among the router's nine remaining violations: the base route had none,
and three passes were not enough for the ECO's. The front end signed off before
(``runs/eco_dru_frontend_1.rst``, commit d34bd28) stays the one on record; the rebuilt
one is not signed off.

Next: the ECO's detailed route to run until it is clean, and the slice's sign-off.
