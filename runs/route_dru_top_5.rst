Top to GDS, run 6
=================

Run 6 is the first top built by ``make`` in ``build/flow`` on the partitions of the same
build: ``make eco-dru_top`` at commit 2830f8e, eight threads, from synthesis to the GDS,
then ``make SIGNOFF_JOBS=8 signoff-dru_top``. The partitions are the flow finishes of
``runs/route_partitions_3.rst`` (no sign-off ECO at any level), and their views were
written from them in the same make run.

Changes against run 5
---------------------

* New partition views: the slice of commit 97a4616 (clock tree paths 131.9 to 399.5 ps at
  SS, against 119.9 to 337.9 in run 5), the front end's flow finish.
* ``clock_balance.tcl`` counts the front end at the middle of its window
  (``FLOW_CLOCK_BALANCE_POINT``), the slice at its max as before.
* ``flow/dru_top/pdn.tcl`` places the spine straps in the slice's south-edge pin gaps:
  23 a column, against run 5's fixed list of 16.

Run
---

::

   stage                               run 5                       run 6
   synthesis to detailed placement     2 minutes                   3 minutes
   balance on placement parasitics     134 delay buffers           142, heads within 57.5 ps SS, 67.1 ps FF
   pre-route repair (placement RC)     2,339 hold buffers;         3,902 hold buffers (result_tdata
                                       setup -175.4 ps             outputs, fill port skid); setup
                                       (u_slice2/scan_in[0])       -270.8 ps (u_slice2/scan_in[0])
   global route                        (in the stage)              31 minutes, 12.4% usage, no overflow
   balance on routed parasitics        7 more pads                 11 more, heads within 66.0 ps SS
   repair_design after routing         808 buffers, 333 nets       1,130 buffers, 429 nets (38 minutes)
   repair_timing after routing         setup -58.5 ps, hold +6.1   setup -304.8 ps (u_result_merge.u_skid),
                                                                   343 hold buffers (19 minutes)
   global-routing stage                62 minutes                  102 minutes
   detailed routing                    65 minutes, 0 violations    92 minutes, 0 violations after 35 passes

The detailed route held one marker from its 16th pass to its 34th; in the report of the
30th it is an M4 spacing between VDD and ``fill_data[238]`` at (96.5, 104.5), at the
spine's west end where the new straps stand.

Why the balance failed
----------------------

The balance's heads list shows ``clk_tap_spine_east`` with no measured sinks in any
round, and sign-off's ``clocks`` check found the result merge's port registers under it
325 ps ahead of the mean at SS. ``clock_balance.tcl`` looked each register up in the
database by the timer's pin name, which has the bus brackets unescaped
(``u_result_merge.u_skid.out_data[113]$_SDFFE_PP0P_/CLK``) where the database escapes them;
``findITerm`` found none of them. A session of our own on run 6's database, with the
top's SDC and views, counted 1,877 register clock pins on ``clk``, 1,862 of them with
brackets: the balance had measured 15 of the top's registers and the partitions' pins,
in this run and in every earlier one. In run 5 some of the east tap's registers had no
brackets; in run 6 none had. The lookup now takes the database pin from the timer's pin
(``sta::sta_to_db_pin``), which found all 1,877 in the same session. That change is in
the commit after run 6 and has not been run through the flow.

Sign-off
--------

``make SIGNOFF_JOBS=8 signoff-dru_top`` (``signoff run signoff/dru_top.toml -j 8 -D
views=build/flow/results/asap7 --record``) on the flow's finish::

   check        run 5                                   run 6
   slack        setup -79.2 ps (88 endpoints),          setup -267.8 ps (342 of 5,881 endpoints,
                hold -8.6 ps (12 endpoints, FF)         u_result_merge.turn[0] into u_result_merge.u_skid);
                                                        recovery -110.4 ps (rst_n into the reset
                                                        synchronizer); hold -22.4 ps at FF (75,
                                                        fill_tdata into the port skid), -13.6 ps at SS
   electrical   61 pins at SS, worst 239.4 ps           102 pins at SS, worst scan_out[3] at 605 ps;
                                                        89 at TT, 94 at FF
   clocks       pass                                    port skew 324.8 ps at SS (791 of 1,100 port
                                                        registers), 227.5 at TT, 169.1 at FF
   ir           3.7% VDD, 4.1% VSS                      2.46% VDD, 2.41% VSS (at u_slice2, 358.1, 161.7)
   drc, lvs, routing, equiv, macros, bench, gatesim, mutants   pass               pass

   SIGNOFF FAIL dru_top (not signed off): 24 passed; failed: clocks;
   open: ir, slack, electrical, levels

``clocks`` failed because it had no pending row when the run was made; it has one now.
``levels`` is open because both partitions read OPEN. drc took 2,671 s of the run.

The spine straps of ``pdn.tcl`` took the worst IR drop off the spine's west end: it now
lies inside ``u_slice2``'s outline, at 2.46%.

Our own scripts on run 6::

   flat timing (make flat-timing, build/measure/flat)
     func   slow  setup -267.8 ps (750 endpoints)   hold -102.1 ps (841), boundary -16.8 / -91.1 ps
     func   typ   setup  +20.1 ps                   hold  -71.6 ps (823), boundary +75.3 / -51.7 ps
     func   fast  setup  +90.7 ps                   hold  -55.6 ps (772), boundary +115.3 / -27.8 ps
     shift  slow, typ, fast: setup met; hold -106.9, -74.3 and -56.6 ps
   scan shift (scripts/scan_shift.py, the top with both partitions)   SCAN SHIFT dru_top: PASS
   B0 (make b0-dru_top, build/measure/dru_top)
     259 cells added (1.34% of 19,380), hold buffers 13.0 um2 (0.47%), largest move 7.99 um,
     setup -267.8 ps after, 15 pins over 120 ps at SS (worst 605 ps) and 11 at FF after
   SLVT share (scripts/check_slvt.tcl on 6_final)   23.2% of 19,351 cells

Flat timing's worst hold paths are ``fill_tdata`` into ``u_fill_router.u_skid.out_data`` at
every corner, as in run 5, where sign-off reads -22.4 ps at FF; the two drive the port
differently.

Conclusions
-----------

* The balance must see every register: with the lookup fixed, the next top run measures
  all 1,877, and the result merge's tap gets its pads. That run also shows whether the
  pre-route hold buffers (3,902) came from the same skew.
* The spine straps pay: the top's IR drop fell from 3.7% to 2.46%.
* The reset recovery path and the scan outputs' transitions (``scan_out[3]`` at 605 ps)
  were not among run 5's misses and have not been looked into.
